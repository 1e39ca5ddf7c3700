// Register ring node
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_early,
  input  logic        ring_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_ready,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [7:0]  ring_out_data,
  input  logic        ring_in_ready,

  input  logic [31:0] products,
  input  logic [31:0] c_tiles,
  input  logic [31:0] a_rows,
  input  logic [31:0] errors,
  input  logic        a_closed,
  input  logic        b_closed,
  output logic        cfg_stream_en,
  output logic        cfg_count_en,
  output logic        cfg_landed
);

  import spgemm_pkg::*;

  localparam int SNAPSHOT_WIDTH = STATUS_BITS + CONTROL_BITS + 128;

  typedef enum logic [1:0] {
    COLLECT,
    EXECUTE,
    SEND
  } node_state_t;

  node_state_t       state_q;
  node_state_t       state_next;
  logic [2:0]        byte_count_q;
  logic [47:0]       message_q;
  logic [2:0]        send_index_q;
  logic              accept;
  logic              complete;
  logic              transfer_out;

  logic [1:0]        message_op;
  logic [5:0]        message_hop;
  logic [7:0]        message_address;
  logic [31:0]       message_data;
  logic              execute_here;
  logic              write_here;
  logic [31:0]       read_value;
  logic [47:0]       message_out;

  logic [CONTROL_BITS-1:0] control_q;
  logic [31:0]       scratch_q;
  logic              control_written;

  logic [CONTROL_BITS-1:0]   core_config;
  logic [SNAPSHOT_WIDTH-1:0] core_snapshot;
  logic [SNAPSHOT_WIDTH-1:0] ring_snapshot;
  logic              ring_snapshot_valid;
  logic [STATUS_BITS-1:0]    snapshot_status;
  logic [CONTROL_BITS-1:0]   snapshot_config;
  logic [31:0]       snapshot_products;
  logic [31:0]       snapshot_c_tiles;
  logic [31:0]       snapshot_a_rows;
  logic [31:0]       snapshot_errors;

  // Collect a message
  assign accept = ring_out_ready & ring_in_valid;
  assign complete = accept & ~ring_in_first & (byte_count_q == 3'd5);
  assign transfer_out = ring_out_valid & ring_in_ready;

  // Shift bytes in from the top, so the last six bytes are the message
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      message_q <= {ring_in_data, message_q[47:8]};
    end else if (state_q == EXECUTE) begin
      message_q <= {8'd0, message_out[47:8]};
    end else if (transfer_out) begin
      message_q <= {8'd0, message_q[47:8]};
    end
  end

  // Decode and execute
  assign message_op = message_q[7:6];
  assign message_hop = message_q[5:0];
  assign message_address = message_q[15:8];
  assign message_data = message_q[47:16];
  assign execute_here = ~message_op[1] & (message_hop == 6'd0);
  assign write_here = (state_q == EXECUTE) & execute_here & (message_op == RING_OP_WRITE);
  assign control_written = write_here & (message_address == REG_CONTROL);

  // Split the latest snapshot
  assign snapshot_status = ring_snapshot[SNAPSHOT_WIDTH-1 -: STATUS_BITS];
  assign snapshot_config = ring_snapshot[128 +: CONTROL_BITS];
  assign snapshot_products = ring_snapshot[127:96];
  assign snapshot_c_tiles = ring_snapshot[95:64];
  assign snapshot_a_rows = ring_snapshot[63:32];
  assign snapshot_errors = ring_snapshot[31:0];

  // Select the register read
  always_comb begin
    read_value = 32'd0;
    case (message_address)
      REG_ID: read_value = ID_VALUE;
      REG_CONTROL: read_value = 32'(control_q);
      REG_SCRATCH: read_value = scratch_q;
      REG_CONFIG_ACTIVE: read_value = ring_snapshot_valid ? 32'(snapshot_config) : 32'd0;
      REG_STATUS: read_value = ring_snapshot_valid ? 32'(snapshot_status) : 32'd0;
      REG_PRODUCTS: read_value = ring_snapshot_valid ? snapshot_products : 32'd0;
      REG_C_TILES: read_value = ring_snapshot_valid ? snapshot_c_tiles : 32'd0;
      REG_A_ROWS: read_value = ring_snapshot_valid ? snapshot_a_rows : 32'd0;
      REG_ERRORS: read_value = ring_snapshot_valid ? snapshot_errors : 32'd0;
      default: read_value = 32'd0;
    endcase
  end

  // Rewrite the header for the next node
  always_comb begin
    message_out = message_q;
    if (~message_op[1]) begin
      if (message_hop != 6'd0) begin
        message_out[5:0] = message_hop - 6'd1;
      end else if (message_op == RING_OP_WRITE) begin
        message_out[7:6] = RING_OP_WRITE_DONE;
      end else begin
        message_out[7:6] = RING_OP_READ_DONE;
        message_out[47:16] = read_value;
      end
    end
  end

  // Write registers
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      control_q <= CONTROL_RESET;
      scratch_q <= 32'd0;
    end else if (write_here) begin
      if (message_address == REG_CONTROL) begin
        control_q <= message_data[CONTROL_BITS-1:0];
      end
      if (message_address == REG_SCRATCH) begin
        scratch_q <= message_data;
      end
    end
  end

  // Sequence collect, execute and send
  always_comb begin
    state_next = state_q;
    case (state_q)
      COLLECT: begin
        if (complete) begin
          state_next = EXECUTE;
        end
      end
      EXECUTE: begin
        state_next = SEND;
      end
      SEND: begin
        if (transfer_out & (send_index_q == 3'd6)) begin
          state_next = COLLECT;
        end
      end
      default: begin
        state_next = COLLECT;
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state_q <= COLLECT;
      byte_count_q <= 3'd0;
      send_index_q <= 3'd0;
    end else begin
      state_q <= state_next;
      if (accept) begin
        if (ring_in_first) begin
          byte_count_q <= 3'd1;
        end else if (complete) begin
          byte_count_q <= 3'd0;
        end else if (byte_count_q != 3'd0) begin
          byte_count_q <= byte_count_q + 3'd1;
        end
      end
      if (state_q == EXECUTE) begin
        send_index_q <= 3'd1;
      end else if (transfer_out & (send_index_q != 3'd6)) begin
        send_index_q <= send_index_q + 3'd1;
      end
    end
  end

  // Hold the handshake registers low from one edge before the node enters reset to one edge after it leaves
  always_ff @(posedge ring_clk) begin
    if (ring_rst_early) begin
      ring_out_ready <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_ready <= ~ring_rst & (state_next == COLLECT);
      if (state_q == EXECUTE) begin
        ring_out_valid <= 1'b1;
      end else if (transfer_out & (send_index_q == 3'd6)) begin
        ring_out_valid <= 1'b0;
      end
    end
  end

  // Send the message bytes
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_first <= 1'b0;
    end else if (state_q == EXECUTE) begin
      ring_out_first <= 1'b1;
    end else if (transfer_out) begin
      ring_out_first <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state_q == EXECUTE) begin
      ring_out_data <= message_out[7:0];
    end else if (transfer_out) begin
      ring_out_data <= message_q[7:0];
    end
  end

  // Cross the configuration into the core
  config_crossing #(
    .WIDTH(CONTROL_BITS)
  ) u_config_crossing (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .master_config(control_q),
    .master_written(control_written),
    .clk(clk),
    .rst(rst),
    .core_config(core_config),
    .core_landed(cfg_landed)
  );

  assign cfg_stream_en = core_config[CONTROL_STREAM_EN];
  assign cfg_count_en = core_config[CONTROL_COUNT_EN];

  // Cross the counters out to the ring
  assign core_snapshot = {b_closed, a_closed, core_config, products, c_tiles, a_rows, errors};

  snapshot_crossing #(
    .WIDTH(SNAPSHOT_WIDTH)
  ) u_snapshot_crossing (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_snapshot(core_snapshot),
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .ring_snapshot(ring_snapshot),
    .ring_snapshot_valid(ring_snapshot_valid)
  );

endmodule
