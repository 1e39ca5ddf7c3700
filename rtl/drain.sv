// C tile drain
module drain (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,
  input  logic         beat_token,
  input  logic [2:0]   beat_cslot,
  input  logic [32:0]  beat_info,
  input  logic         token_done,
  output logic         drain_request,
  output logic         drain_bank,
  output logic [2:0]   drain_slot,
  output logic [3:0]   drain_row,
  input  logic         drain_grant,
  input  logic         drain_rvalid,
  input  logic [255:0] drain_rdata,
  output logic [255:0] m_axis_c_tdata,
  output logic [32:0]  m_axis_c_tuser,
  output logic         m_axis_c_tvalid,
  output logic         m_axis_c_tlast,
  input  logic         m_axis_c_tready,
  output logic         slot_free,
  output logic [2:0]   slot_free_id,
  output logic         ev_c_tile
);

  localparam int BUFFER_DEPTH = 4;

  // Queue tokens in arrival order, each becomes ready at the write stage
  logic [2:0]  queue_slot [8];
  logic [32:0] queue_info [8];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_ready;
  logic        start;

  always_ff @(posedge clk) begin
    if (beat_token) begin
      queue_slot[queue_write] <= beat_cslot;
      queue_info[queue_write] <= beat_info;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_ready <= 4'd0;
    end else begin
      if (beat_token) begin
        queue_write <= queue_write + 3'd1;
      end
      if (start) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_ready <= queue_ready + {3'd0, token_done} - {3'd0, start};
    end
  end

  // Read state of the slot being drained
  logic        active;
  logic [2:0]  slot;
  logic [32:0] info;
  logic [4:0]  beat;
  logic [2:0]  in_flight;
  logic        last_read;
  logic        pop;

  assign start = !active && (queue_ready != 4'd0);
  assign last_read = drain_grant && (beat == 5'd31);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      beat <= 5'd0;
    end else if (start) begin
      active <= 1'b1;
      beat <= 5'd0;
    end else if (drain_grant) begin
      active <= !last_read;
      beat <= beat + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot <= queue_slot[queue_read];
      info <= queue_info[queue_read];
    end
  end

  // Request a beat while the buffer has room for every read in flight
  assign drain_request = active && (in_flight < 3'(BUFFER_DEPTH));
  assign drain_bank = beat[0];
  assign drain_row = beat[4:1];
  assign drain_slot = slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 3'd0;
    end else begin
      in_flight <= in_flight + {2'd0, drain_grant} - {2'd0, pop};
    end
  end

  // Free the slot after its last read
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free <= 1'b0;
    end else begin
      slot_free <= last_read;
    end
  end

  always_ff @(posedge clk) begin
    if (last_read) begin
      slot_free_id <= slot;
    end
  end

  // Carry tile information alongside the read
  logic [33:0] read_tag [3];

  always_ff @(posedge clk) begin
    read_tag[0] <= {beat == 5'd31, info};
    read_tag[1] <= read_tag[0];
    read_tag[2] <= read_tag[1];
  end

  // Buffer the returning beats
  logic [2:0]   buffer_write;
  logic [2:0]   buffer_read;
  logic         buffer_filled;
  logic [255:0] buffer_data [BUFFER_DEPTH];
  logic [33:0]  buffer_tag [BUFFER_DEPTH];

  for (genvar n = 0; n < BUFFER_DEPTH; n++) begin : g_buffer
    logic entry_clk;

    clock_gate u_gate_entry (
      .clk(clk),
      .enable(drain_rvalid && (buffer_write[1:0] == 2'(n))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [255:0] entry_data;
    logic [33:0]  entry_tag;

    always_ff @(posedge entry_clk) begin
      entry_data <= drain_rdata;
      entry_tag <= read_tag[2];
    end

    assign buffer_data[n] = entry_data;
    assign buffer_tag[n] = entry_tag;
  end

  assign buffer_filled = (buffer_write != buffer_read);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write <= 3'd0;
      buffer_read <= 3'd0;
    end else begin
      if (drain_rvalid) begin
        buffer_write <= buffer_write + 3'd1;
      end
      if (pop) begin
        buffer_read <= buffer_read + 3'd1;
      end
    end
  end

  // Load the output register straight from tready
  logic output_load;
  logic output_clk;

  assign output_load = !m_axis_c_tvalid || m_axis_c_tready;
  assign pop = output_load && buffer_filled;

  clock_gate u_gate_output (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_c_tdata <= buffer_data[buffer_read[1:0]];
  end

  // Reset the tag with tvalid so that no control output starts unknown
  always_ff @(posedge clk) begin
    if (rst_early) begin
      m_axis_c_tlast <= 1'b0;
      m_axis_c_tuser <= '0;
    end else if (pop) begin
      m_axis_c_tlast <= buffer_tag[buffer_read[1:0]][33];
      m_axis_c_tuser <= buffer_tag[buffer_read[1:0]][32:0];
    end
  end

  // Drop tvalid one edge before the logic enters reset
  always_ff @(posedge clk) begin
    if (rst_early) begin
      m_axis_c_tvalid <= 1'b0;
    end else if (output_load) begin
      m_axis_c_tvalid <= buffer_filled;
    end
  end

  // Count a tile when its last beat is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_c_tile <= 1'b0;
    end else begin
      ev_c_tile <= m_axis_c_tvalid && m_axis_c_tready && m_axis_c_tlast;
    end
  end

endmodule
