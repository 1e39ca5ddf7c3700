// Accumulator control
module acc_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_token,
  input  logic         beat_half,
  input  logic [3:0]   beat_row,
  input  logic [2:0]   beat_cslot,
  input  logic [255:0] sum_data,
  output logic [255:0] acc_rdata_0,
  output logic [255:0] acc_rdata_1,
  output logic [4:0]   addend_select,
  output logic         sum_select,
  output logic         token_done,
  input  logic         drain_request,
  input  logic         drain_bank,
  input  logic [2:0]   drain_slot,
  input  logic [3:0]   drain_row,
  output logic         drain_grant,
  output logic         drain_rvalid,
  output logic [255:0] drain_rdata,
  input  logic         slot_free,
  input  logic [2:0]   slot_free_id
);

  // Half-row key {half, slot, row}
  logic [7:0] beat_key;
  logic [7:0] drain_key;

  assign beat_key = {beat_half, beat_cslot, beat_row};
  assign drain_key = {drain_bank, drain_slot, drain_row};

  // Carry valid, token and key from I to I+4
  logic [4:0] stage_valid;
  logic [5:0] stage_token;
  logic [7:0] stage_key [5];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 5'd0;
      stage_token <= 6'd0;
    end else begin
      stage_valid <= {stage_valid[3:0], beat_valid};
      stage_token <= {stage_token[4:0], beat_token};
    end
  end

  always_ff @(posedge clk) begin
    stage_key[0] <= beat_key;
    for (int k = 1; k < 5; k++) begin
      stage_key[k] <= stage_key[k-1];
    end
  end

  assign token_done = stage_token[5];

  // Written bits, one per half-row of every slot. A bit is set when the write is registered at I+4,
  // a cycle ahead of the macro write, so that a lookup at I-1 sees the write that lands in I-1.
  logic [255:0] written;
  logic         beat_written;
  logic         drain_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= 256'd0;
    end else begin
      for (int n = 0; n < 256; n++) begin
        if (slot_free && (n[6:4] == slot_free_id)) begin
          written[n] <= 1'b0;
        end else if (stage_valid[4] && (n[7:0] == stage_key[4])) begin
          written[n] <= 1'b1;
        end
      end
    end
  end

  assign beat_written = written[beat_key];
  assign drain_written = written[drain_key];

  // Compare with the beats issued two to five cycles earlier, youngest first
  logic [3:0] match;
  logic [4:0] select_next;

  for (genvar d = 0; d < 4; d++) begin : g_match
    assign match[d] = stage_valid[d+1] && (stage_key[d+1] == beat_key);
  end

  always_comb begin
    select_next = 5'd0;
    if (match[0]) begin
      select_next = 5'd0;
    end else if (match[1]) begin
      select_next[2] = 1'b1;
    end else if (match[2]) begin
      select_next[3] = 1'b1;
    end else if (match[3]) begin
      select_next[4] = 1'b1;
    end else if (beat_written && beat_half) begin
      select_next[1] = 1'b1;
    end else if (beat_written) begin
      select_next[0] = 1'b1;
    end
  end

  // Carry the selects to I+1
  logic [4:0] select_stage;
  logic       sum_select_stage;

  always_ff @(posedge clk) begin
    select_stage <= select_next;
    sum_select_stage <= match[0];
    addend_select <= select_stage;
    sum_select <= sum_select_stage;
  end

  // Share the read ports, a beat owns its bank
  logic [1:0] beat_read;
  logic [1:0] drain_read;

  assign beat_read[0] = beat_valid && !beat_half;
  assign beat_read[1] = beat_valid && beat_half;
  assign drain_grant = drain_request && !beat_read[drain_bank];
  assign drain_read[0] = drain_grant && !drain_bank;
  assign drain_read[1] = drain_grant && drain_bank;

  // Read the bank only where its data is taken
  // A beat takes the bank data only when no younger sum is forwarded and the half-row was written, and the drain
  // only for a written half-row. The beat still owns its bank in the grant, so the drain keeps its cycles.
  logic       beat_needs_bank;
  logic [1:0] read_enable;
  logic [6:0] read_address [2];

  assign beat_needs_bank = beat_written && (match == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 2'd0;
    end else begin
      read_enable <= (beat_read & {2{beat_needs_bank}}) | (drain_read & {2{drain_written}});
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_read_address
    always_ff @(posedge clk) begin
      read_address[h] <= beat_read[h] ? beat_key[6:0] : drain_key[6:0];
    end
  end

  // Register the write port inputs at I+4, skipping a sum that a younger beat replaces
  // A beat of the same half-row issued two to five cycles later writes the same address after this one, and every
  // read between the two writes forwards from the pipeline, so this write is never read. Beats one cycle apart are
  // the two halves and never share a key. The written bit is still set at I+4.
  logic       write_replaced;
  logic [1:0] write_enable;
  logic [6:0] write_address;

  assign write_replaced = (stage_valid[2] && (stage_key[2] == stage_key[4]))
                       || (stage_valid[1] && (stage_key[1] == stage_key[4]))
                       || (stage_valid[0] && (stage_key[0] == stage_key[4]))
                       || (beat_valid && (beat_key == stage_key[4]));

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 2'd0;
    end else begin
      write_enable[0] <= stage_valid[4] && !stage_key[4][7] && !write_replaced;
      write_enable[1] <= stage_valid[4] && stage_key[4][7] && !write_replaced;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= stage_key[4][6:0];
  end

  // Accumulator macros, bank h macro m holds columns 8h+2m and 8h+2m+1
  logic [255:0] macro_rdata [2];

  rf_acc u_acc_rf_0_0 (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(write_enable[0]),
    .write_address(write_address),
    .write_data(sum_data[63:0]),
    .read_enable(read_enable[0]),
    .read_address(read_address[0]),
    .read_data(macro_rdata[0][63:0])
  );

  rf_acc u_acc_rf_0_1 (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(write_enable[0]),
    .write_address(write_address),
    .write_data(sum_data[127:64]),
    .read_enable(read_enable[0]),
    .read_address(read_address[0]),
    .read_data(macro_rdata[0][127:64])
  );

  rf_acc u_acc_rf_0_2 (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(write_enable[0]),
    .write_address(write_address),
    .write_data(sum_data[191:128]),
    .read_enable(read_enable[0]),
    .read_address(read_address[0]),
    .read_data(macro_rdata[0][191:128])
  );

  rf_acc u_acc_rf_0_3 (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(write_enable[0]),
    .write_address(write_address),
    .write_data(sum_data[255:192]),
    .read_enable(read_enable[0]),
    .read_address(read_address[0]),
    .read_data(macro_rdata[0][255:192])
  );

  rf_acc u_acc_rf_1_0 (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(write_enable[1]),
    .write_address(write_address),
    .write_data(sum_data[63:0]),
    .read_enable(read_enable[1]),
    .read_address(read_address[1]),
    .read_data(macro_rdata[1][63:0])
  );

  rf_acc u_acc_rf_1_1 (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(write_enable[1]),
    .write_address(write_address),
    .write_data(sum_data[127:64]),
    .read_enable(read_enable[1]),
    .read_address(read_address[1]),
    .read_data(macro_rdata[1][127:64])
  );

  rf_acc u_acc_rf_1_2 (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(write_enable[1]),
    .write_address(write_address),
    .write_data(sum_data[191:128]),
    .read_enable(read_enable[1]),
    .read_address(read_address[1]),
    .read_data(macro_rdata[1][191:128])
  );

  rf_acc u_acc_rf_1_3 (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(write_enable[1]),
    .write_address(write_address),
    .write_data(sum_data[255:192]),
    .read_enable(read_enable[1]),
    .read_address(read_address[1]),
    .read_data(macro_rdata[1][255:192])
  );

  // Register the macro outputs the cycle after a read
  logic [1:0]   read_pending;
  logic [1:0]   rdata_clk;
  logic [255:0] rdata [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 2'd0;
    end else begin
      read_pending <= read_enable;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_rdata
    clock_gate u_gate_rdata (
      .clk(clk),
      .enable(read_pending[h]),
      .test_enable(scan_en),
      .gated_clk(rdata_clk[h])
    );

    logic [255:0] bank_rdata;

    always_ff @(posedge rdata_clk[h]) begin
      bank_rdata <= macro_rdata[h];
    end

    assign rdata[h] = bank_rdata;
  end

  assign acc_rdata_0 = rdata[0];
  assign acc_rdata_1 = rdata[1];

  // Carry drain reads to I+2
  logic [2:0] drain_valid;
  logic [2:0] drain_bank_stage;
  logic [2:0] drain_written_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 3'd0;
    end else begin
      drain_valid <= {drain_valid[1:0], drain_grant};
    end
  end

  always_ff @(posedge clk) begin
    drain_bank_stage <= {drain_bank_stage[1:0], drain_bank};
    drain_written_stage <= {drain_written_stage[1:0], drain_written};
  end

  // Send +0.0 for a half-row never written
  assign drain_rvalid = drain_valid[2];
  assign drain_rdata = drain_written_stage[2] ? rdata[drain_bank_stage[2]] : 256'd0;

endmodule
