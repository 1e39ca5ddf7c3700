// Nonzero issue
module nz_issue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         iq_valid,
  input  logic         iq_token,
  input  logic [5:0]   iq_k,
  input  logic [1:0]   iq_rowbuf,
  input  logic [3:0]   iq_bslot,
  input  logic [2:0]   iq_cslot,
  input  logic [32:0]  iq_info,
  output logic         iq_ready,
  output logic         tptr_rd_en,
  output logic [7:0]   tptr_rd_addr,
  input  logic [33:0]  tptr_rd_data,
  output logic         abmp_rd_en,
  output logic [5:0]   abmp_rd_addr,
  input  logic [255:0] abmp_rd_data,
  output logic         aval_rd_en,
  output logic [7:0]   aval_rd_addr,
  input  logic [255:0] aval_rd_data,
  output logic         beat_valid,
  output logic         beat_token,
  output logic         beat_half,
  output logic [3:0]   beat_row,
  output logic [2:0]   beat_cslot,
  output logic [15:0]  beat_aval,
  output logic [32:0]  beat_info,
  output logic         bden_rd_en_0,
  output logic         bden_rd_en_1,
  output logic [7:0]   bden_rd_addr,
  output logic         bslot_free,
  output logic [3:0]   bslot_free_id,
  output logic         ev_products_beat
);

  function automatic logic [3:0] lowest16(input logic [15:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int b = 15; b >= 0; b--) begin
      if (bits[b]) begin
        index = b[3:0];
      end
    end
    return index;
  endfunction

  function automatic logic [15:0] row_flags(input logic [255:0] bitmap);
    logic [15:0] flags;
    for (int r = 0; r < 16; r++) begin
      flags[r] = bitmap[16*r +: 16] != 16'd0;
    end
    return flags;
  endfunction

  // Pair queue
  logic [2:0]   queue_write_q;
  logic [2:0]   queue_read_q;
  logic [2:0]   queue_bitmap_q;
  logic [2:0]   queue_line_q;
  logic [1:0]   head;
  logic [1:0]   bitmap_entry;
  logic [1:0]   line_entry;
  logic [3:0]   entry_token_q;
  logic [3:0]   entry_ready_q;
  logic [3:0]   entry_empty_q;
  logic [3:0]   entry_bslot_q [4];
  logic [2:0]   entry_cslot_q [4];
  logic [32:0]  entry_info_q [4];
  logic [5:0]   entry_bitmap_slot_q [4];
  logic [7:0]   entry_first_line_q [4];
  logic [7:0]   entry_last_index_q [4];
  logic         queue_take;
  logic         head_present;
  logic         head_fetched;
  logic         head_pair;

  // Pointer read
  logic [33:0]  pointer_q;
  logic [3:0]   pointer_pipe_valid_q;
  logic [1:0]   pointer_pipe_entry_q [4];

  // Bitmap fetch
  logic         bitmap_present;
  logic         bitmap_skip;
  logic         bitmap_request;
  logic         bitmap_fetch_buffer_q;
  logic [1:0]   bitmap_busy_q;
  logic [1:0]   bitmap_full_q;
  logic [1:0]   bitmap_release;
  logic [2:0]   bitmap_pipe_valid_q;
  logic [2:0]   bitmap_pipe_buffer_q;
  logic [1:0]   bitmap_clk;
  logic [255:0] bitmap_buffer_0_q;
  logic [255:0] bitmap_buffer_1_q;

  // Line fetch
  logic         line_present;
  logic         line_skip;
  logic         line_request;
  logic         line_fetch_buffer_q;
  logic [3:0]   line_count_q;
  logic [1:0]   line_busy_q;
  logic [1:0]   line_full_q;
  logic [1:0]   line_release;
  logic [2:0]   line_pipe_valid_q;
  logic [2:0]   line_pipe_buffer_q;
  logic [1:0]   line_clk;
  logic [255:0] line_buffer_0_q;
  logic [255:0] line_buffer_1_q;

  // Scan
  logic         active_q;
  logic         phase_q;
  logic         last_beat_q;
  logic         scan_buffer_q;
  logic         line_use_q;
  logic [7:0]   value_index_q;
  logic [15:0]  rows_left_q;
  logic [15:0]  row_bits_q;
  logic [3:0]   row_q;
  logic [3:0]   next_row_q;
  logic [15:0]  next_bits_q;
  logic         next_valid_q;
  logic [15:0]  rows_0;
  logic [15:0]  rows_1;
  logic [3:0]   first_row_0;
  logic [3:0]   first_row_1;
  logic [1:0]   bitmap_settled_q;
  logic [15:0]  prepare_rest_q [2];
  logic [3:0]   prepare_row_q [2];
  logic [15:0]  prepare_bits_q [2];
  logic [3:0]   refill_row_q;
  logic [15:0]  refill_bits_q;
  logic [255:0] use_line;
  logic [7:0]   buffer_last_q [2];
  logic [3:0]   buffer_bslot_q [2];
  logic [2:0]   buffer_cslot_q [2];
  logic [7:0]   pair_last_q;
  logic [3:0]   pair_bslot_q;
  logic [2:0]   pair_cslot_q;
  logic         pair_end_q;
  logic         line_end_q;
  logic [7:0]   value_index_inc;
  logic         emit_first;
  logic         emit_second;
  logic         emit_token;
  logic         skip_empty;
  logic         pop_head;
  logic         use_next;
  logic [15:0]  pick_bits;
  logic [3:0]   pick_row;
  logic [3:0]   pick_column;
  logic         line_end;
  logic         pair_end;
  logic         refill;
  logic [3:0]   refill_row;
  logic [15:0]  refill_bits;
  logic         prepare;

  // Beat registers
  logic [3:0]   beat_bslot_q;
  logic [3:0]   beat_column_q;

  assign head = queue_read_q[1:0];
  assign bitmap_entry = queue_bitmap_q[1:0];
  assign line_entry = queue_line_q[1:0];

  // Take an entry and read its tile pointer
  assign iq_ready = (queue_write_q - queue_read_q) != 3'd4;
  assign queue_take = iq_valid & iq_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      tptr_rd_en <= 1'b0;
      pointer_pipe_valid_q <= 4'd0;
    end else begin
      tptr_rd_en <= queue_take & ~iq_token;
      pointer_pipe_valid_q <= {pointer_pipe_valid_q[2:0], queue_take & ~iq_token};
    end
  end

  always_ff @(posedge clk) begin
    tptr_rd_addr <= {iq_rowbuf, iq_k};
    pointer_pipe_entry_q[0] <= queue_write_q[1:0];
    pointer_pipe_entry_q[1] <= pointer_pipe_entry_q[0];
    pointer_pipe_entry_q[2] <= pointer_pipe_entry_q[1];
    pointer_pipe_entry_q[3] <= pointer_pipe_entry_q[2];
    pointer_q <= tptr_rd_data;
  end

  // Gate each entry's fields, loaded at the take and when the pointer arrives
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic         take_clk;
    logic         pointer_clk;
    logic [3:0]   bslot_q;
    logic [2:0]   cslot_q;
    logic [32:0]  info_q;
    logic [5:0]   bitmap_slot_q;
    logic [7:0]   first_line_q;
    logic [7:0]   last_index_q;

    clock_gate u_take_gate (
      .clk(clk),
      .enable(queue_take & (queue_write_q[1:0] == 2'(e))),
      .test_enable(scan_en),
      .gated_clk(take_clk)
    );

    always_ff @(posedge take_clk) begin
      bslot_q <= iq_bslot;
      cslot_q <= iq_cslot;
      info_q <= iq_info;
    end

    clock_gate u_pointer_gate (
      .clk(clk),
      .enable(pointer_pipe_valid_q[3] & (pointer_pipe_entry_q[3] == 2'(e))),
      .test_enable(scan_en),
      .gated_clk(pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
      bitmap_slot_q <= pointer_q[22:17];
      first_line_q <= pointer_q[16:9];
      last_index_q <= 8'(pointer_q[8:0] - 9'd1);
    end

    assign entry_bslot_q[e] = bslot_q;
    assign entry_cslot_q[e] = cslot_q;
    assign entry_info_q[e] = info_q;
    assign entry_bitmap_slot_q[e] = bitmap_slot_q;
    assign entry_first_line_q[e] = first_line_q;
    assign entry_last_index_q[e] = last_index_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_token_q <= 4'd0;
      entry_ready_q <= 4'd0;
      entry_empty_q <= 4'd0;
    end else begin
      if (queue_take) begin
        entry_token_q[queue_write_q[1:0]] <= iq_token;
        entry_ready_q[queue_write_q[1:0]] <= iq_token;
        entry_empty_q[queue_write_q[1:0]] <= 1'b0;
      end
      if (pointer_pipe_valid_q[3]) begin
        entry_ready_q[pointer_pipe_entry_q[3]] <= 1'b1;
        entry_empty_q[pointer_pipe_entry_q[3]] <= ~pointer_q[23] | (pointer_q[8:0] == 9'd0);
      end
    end
  end

  // Fetch each pair's occupancy bitmap into the free buffer
  assign bitmap_present = (queue_bitmap_q != queue_write_q) & entry_ready_q[bitmap_entry];
  assign bitmap_skip = bitmap_present & (entry_token_q[bitmap_entry] | entry_empty_q[bitmap_entry]);
  assign bitmap_request = bitmap_present & ~bitmap_skip
                        & (~bitmap_busy_q[bitmap_fetch_buffer_q] | bitmap_release[bitmap_fetch_buffer_q]);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_bitmap_q <= 3'd0;
      bitmap_fetch_buffer_q <= 1'b0;
      bitmap_busy_q <= 2'd0;
      bitmap_full_q <= 2'd0;
      bitmap_pipe_valid_q <= 3'd0;
      abmp_rd_en <= 1'b0;
    end else begin
      if (bitmap_skip | bitmap_request) begin
        queue_bitmap_q <= queue_bitmap_q + 3'd1;
      end
      if (bitmap_request) begin
        bitmap_fetch_buffer_q <= ~bitmap_fetch_buffer_q;
      end
      for (int b = 0; b < 2; b++) begin
        if (bitmap_request & (bitmap_fetch_buffer_q == b[0])) begin
          bitmap_busy_q[b] <= 1'b1;
        end else if (bitmap_release[b]) begin
          bitmap_busy_q[b] <= 1'b0;
        end
        if (bitmap_pipe_valid_q[2] & (bitmap_pipe_buffer_q[2] == b[0])) begin
          bitmap_full_q[b] <= 1'b1;
        end else if (bitmap_release[b]) begin
          bitmap_full_q[b] <= 1'b0;
        end
      end
      bitmap_pipe_valid_q <= {bitmap_pipe_valid_q[1:0], bitmap_request};
      abmp_rd_en <= bitmap_request;
    end
  end

  // Keep the pair's fields with its bitmap buffer
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (bitmap_request & (bitmap_fetch_buffer_q == b[0])) begin
        buffer_last_q[b] <= entry_last_index_q[bitmap_entry];
        buffer_bslot_q[b] <= entry_bslot_q[bitmap_entry];
        buffer_cslot_q[b] <= entry_cslot_q[bitmap_entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    abmp_rd_addr <= entry_bitmap_slot_q[bitmap_entry];
    bitmap_pipe_buffer_q <= {bitmap_pipe_buffer_q[1:0], bitmap_fetch_buffer_q};
  end

  clock_gate u_bitmap_gate_0 (
    .clk(clk),
    .enable(bitmap_pipe_valid_q[2] & (bitmap_pipe_buffer_q[2] == 1'b0)),
    .test_enable(scan_en),
    .gated_clk(bitmap_clk[0])
  );

  always_ff @(posedge bitmap_clk[0]) begin
    bitmap_buffer_0_q <= abmp_rd_data;
  end

  clock_gate u_bitmap_gate_1 (
    .clk(clk),
    .enable(bitmap_pipe_valid_q[2] & (bitmap_pipe_buffer_q[2] == 1'b1)),
    .test_enable(scan_en),
    .gated_clk(bitmap_clk[1])
  );

  always_ff @(posedge bitmap_clk[1]) begin
    bitmap_buffer_1_q <= abmp_rd_data;
  end

  // Fetch value lines in issue order into the free buffer
  assign line_present = (queue_line_q != queue_write_q) & entry_ready_q[line_entry];
  assign line_skip = line_present & (entry_token_q[line_entry] | entry_empty_q[line_entry]);
  assign line_request = line_present & ~line_skip
                      & (~line_busy_q[line_fetch_buffer_q] | line_release[line_fetch_buffer_q]);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_line_q <= 3'd0;
      line_count_q <= 4'd0;
      line_fetch_buffer_q <= 1'b0;
      line_busy_q <= 2'd0;
      line_full_q <= 2'd0;
      line_pipe_valid_q <= 3'd0;
      aval_rd_en <= 1'b0;
    end else begin
      if (line_skip) begin
        queue_line_q <= queue_line_q + 3'd1;
      end
      if (line_request) begin
        line_fetch_buffer_q <= ~line_fetch_buffer_q;
        if (line_count_q == entry_last_index_q[line_entry][7:4]) begin
          queue_line_q <= queue_line_q + 3'd1;
          line_count_q <= 4'd0;
        end else begin
          line_count_q <= line_count_q + 4'd1;
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (line_request & (line_fetch_buffer_q == b[0])) begin
          line_busy_q[b] <= 1'b1;
        end else if (line_release[b]) begin
          line_busy_q[b] <= 1'b0;
        end
        if (line_pipe_valid_q[2] & (line_pipe_buffer_q[2] == b[0])) begin
          line_full_q[b] <= 1'b1;
        end else if (line_release[b]) begin
          line_full_q[b] <= 1'b0;
        end
      end
      line_pipe_valid_q <= {line_pipe_valid_q[1:0], line_request};
      aval_rd_en <= line_request;
    end
  end

  always_ff @(posedge clk) begin
    aval_rd_addr <= entry_first_line_q[line_entry] + {4'd0, line_count_q};
    line_pipe_buffer_q <= {line_pipe_buffer_q[1:0], line_fetch_buffer_q};
  end

  clock_gate u_line_gate_0 (
    .clk(clk),
    .enable(line_pipe_valid_q[2] & (line_pipe_buffer_q[2] == 1'b0)),
    .test_enable(scan_en),
    .gated_clk(line_clk[0])
  );

  always_ff @(posedge line_clk[0]) begin
    line_buffer_0_q <= aval_rd_data;
  end

  clock_gate u_line_gate_1 (
    .clk(clk),
    .enable(line_pipe_valid_q[2] & (line_pipe_buffer_q[2] == 1'b1)),
    .test_enable(scan_en),
    .gated_clk(line_clk[1])
  );

  always_ff @(posedge line_clk[1]) begin
    line_buffer_1_q <= aval_rd_data;
  end

  // Scan the active pair, one nonzero every two beats
  assign use_line = line_use_q ? line_buffer_1_q : line_buffer_0_q;
  assign use_next = row_bits_q == 16'd0;
  assign pick_bits = use_next ? next_bits_q : row_bits_q;
  assign pick_row = use_next ? next_row_q : row_q;
  assign pick_column = lowest16(pick_bits);
  assign emit_first = active_q & ~phase_q & line_full_q[line_use_q];
  assign emit_second = phase_q;
  assign line_end = line_end_q;
  assign pair_end = pair_end_q;

  // Release buffers as their last value or nonzero is taken
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      line_release[b] = emit_first & line_end & (line_use_q == b[0]);
      bitmap_release[b] = emit_first & pair_end & (scan_buffer_q == b[0]);
    end
  end

  // Find the next nonempty row ahead of its use
  // Search every cycle and register the result, because rows_left_q never changes in the cycle before a refill.
  assign refill = active_q & ~next_valid_q & (rows_left_q != 16'd0);
  assign refill_row = lowest16(rows_left_q);
  assign refill_bits = scan_buffer_q ? bitmap_buffer_1_q[16*refill_row +: 16] : bitmap_buffer_0_q[16*refill_row +: 16];

  always_ff @(posedge clk) begin
    refill_row_q <= refill_row;
    refill_bits_q <= refill_bits;
  end

  // Pass tokens and empty pairs at the head of the queue
  assign head_present = (queue_read_q != queue_write_q) & entry_ready_q[head];
  assign head_fetched = (queue_bitmap_q != queue_read_q) & (queue_line_q != queue_read_q);
  assign emit_token = ~phase_q & head_present & head_fetched & entry_token_q[head];
  assign skip_empty = ~phase_q & head_present & head_fetched & ~entry_token_q[head] & entry_empty_q[head];
  assign pop_head = (emit_first & pair_end) | emit_token | skip_empty;

  // Search each bitmap buffer for its first row in the cycle after it fills
  assign rows_0 = row_flags(bitmap_buffer_0_q);
  assign rows_1 = row_flags(bitmap_buffer_1_q);
  assign first_row_0 = lowest16(rows_0);
  assign first_row_1 = lowest16(rows_1);

  always_ff @(posedge clk) begin
    prepare_rest_q[0] <= rows_0 & ~(16'd1 << first_row_0);
    prepare_rest_q[1] <= rows_1 & ~(16'd1 << first_row_1);
    prepare_row_q[0] <= first_row_0;
    prepare_row_q[1] <= first_row_1;
    prepare_bits_q[0] <= bitmap_buffer_0_q[16*first_row_0 +: 16];
    prepare_bits_q[1] <= bitmap_buffer_1_q[16*first_row_1 +: 16];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bitmap_settled_q <= 2'd0;
    end else begin
      bitmap_settled_q <= bitmap_full_q & ~bitmap_release;
    end
  end

  // Prepare the next pair once its bitmap has settled and it leads the queue
  assign head_pair = head_present & ~entry_token_q[head] & ~entry_empty_q[head];
  assign prepare = ~active_q & bitmap_settled_q[scan_buffer_q] & head_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_q <= 3'd0;
      queue_read_q <= 3'd0;
      active_q <= 1'b0;
      phase_q <= 1'b0;
      last_beat_q <= 1'b0;
      scan_buffer_q <= 1'b0;
      line_use_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else begin
      if (queue_take) begin
        queue_write_q <= queue_write_q + 3'd1;
      end
      if (pop_head) begin
        queue_read_q <= queue_read_q + 3'd1;
      end
      phase_q <= emit_first;
      last_beat_q <= emit_first & pair_end;
      if (emit_first & line_end) begin
        line_use_q <= ~line_use_q;
      end
      if (emit_first & pair_end) begin
        scan_buffer_q <= ~scan_buffer_q;
      end
      active_q <= ~(emit_first & pair_end) & (active_q | prepare);
      if (prepare) begin
        next_valid_q <= 1'b1;
      end else if (refill) begin
        next_valid_q <= 1'b1;
      end else if (emit_first & use_next) begin
        next_valid_q <= 1'b0;
      end
    end
  end

  // Flag the pair's last value and each line's last value one nonzero ahead
  assign value_index_inc = value_index_q + 8'd1;

  always_ff @(posedge clk) begin
    if (prepare) begin
      pair_last_q <= buffer_last_q[scan_buffer_q];
      pair_bslot_q <= buffer_bslot_q[scan_buffer_q];
      pair_cslot_q <= buffer_cslot_q[scan_buffer_q];
    end
    // Enable first and choose second, because an if chain with exclusive arms leaves the equivalence reference an
    // unknown default
    if (prepare | emit_first) begin
      if (prepare) begin
        pair_end_q <= buffer_last_q[scan_buffer_q] == 8'd0;
        line_end_q <= buffer_last_q[scan_buffer_q] == 8'd0;
      end else begin
        pair_end_q <= value_index_inc == pair_last_q;
        line_end_q <= (value_index_inc[3:0] == 4'd15) | (value_index_inc == pair_last_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      rows_left_q <= prepare_rest_q[scan_buffer_q];
      next_row_q <= prepare_row_q[scan_buffer_q];
      next_bits_q <= prepare_bits_q[scan_buffer_q];
      row_bits_q <= 16'd0;
      value_index_q <= 8'd0;
    end else begin
      if (refill) begin
        rows_left_q <= rows_left_q & ~(16'd1 << refill_row_q);
        next_row_q <= refill_row_q;
        next_bits_q <= refill_bits_q;
      end
      if (emit_first) begin
        row_bits_q <= pick_bits & ~(16'd1 << pick_column);
        row_q <= pick_row;
        value_index_q <= value_index_inc;
      end
    end
  end

  // Register the beat at I-1
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_token <= 1'b0;
      beat_half <= 1'b0;
      bslot_free <= 1'b0;
    end else begin
      beat_valid <= emit_first | emit_second;
      beat_token <= emit_token;
      beat_half <= emit_second;
      bslot_free <= (emit_second & last_beat_q) | skip_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_first) begin
      beat_row <= pick_row;
      beat_column_q <= pick_column;
      beat_aval <= use_line[16*value_index_q[3:0] +: 16];
      beat_bslot_q <= pair_bslot_q;
    end
    if (emit_first) begin
      beat_cslot <= pair_cslot_q;
    end else if (emit_token) begin
      beat_cslot <= entry_cslot_q[head];
    end
    if (emit_token) begin
      beat_info <= entry_info_q[head];
    end
    if (skip_empty | (emit_second & last_beat_q)) begin
      if (skip_empty) begin
        bslot_free_id <= entry_bslot_q[head];
      end else begin
        bslot_free_id <= beat_bslot_q;
      end
    end
  end

  // Read dense B half h at {B slot, kk} in stage I
  assign bden_rd_en_0 = beat_valid & ~beat_half;
  assign bden_rd_en_1 = beat_valid & beat_half;
  assign bden_rd_addr = {beat_bslot_q, beat_column_q};
  assign ev_products_beat = beat_valid;

  // A pair's bitmap and nonzero count agree, so a row is always found ahead of its use
  assert property (@(posedge clk) disable iff (rst) emit_first & use_next |-> next_valid_q);

endmodule
