// SpGEMM engine package
package spgemm_pkg;

  // Datapath size
  localparam int LANES = 8;

  // Ring message operations
  localparam logic [1:0] RING_OP_WRITE = 2'd0;
  localparam logic [1:0] RING_OP_WRITE_DONE = 2'd2;
  localparam logic [1:0] RING_OP_READ_DONE = 2'd3;

  // Register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_SCRATCH = 8'h02;
  localparam logic [7:0] REG_CONFIG_ACTIVE = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_PRODUCTS = 8'h10;
  localparam logic [7:0] REG_C_TILES = 8'h11;
  localparam logic [7:0] REG_A_ROWS = 8'h12;
  localparam logic [7:0] REG_ERRORS = 8'h13;

  // Register values
  localparam logic [31:0] ID_VALUE = {16'h5347, 8'h02, 8'(LANES)};
  localparam int CONTROL_BITS = 2;
  localparam logic [CONTROL_BITS-1:0] CONTROL_RESET = 2'b11;
  localparam int CONTROL_STREAM_EN = 0;
  localparam int CONTROL_COUNT_EN = 1;
  localparam int STATUS_BITS = 2;

  // Tile selection
  function automatic logic [63:0] any_below64(input logic [63:0] bits);
    logic [63:0] below;
    below = {bits[62:0], 1'b0};
    for (int step = 1; step < 64; step = step * 2) begin
      below = below | (below << step);
    end
    return below;
  endfunction

  function automatic logic [5:0] encode64(input logic [63:0] onehot);
    logic [5:0] index;
    index = 6'd0;
    for (int b = 0; b < 64; b++) begin
      if (onehot[b]) begin
        index = index | b[5:0];
      end
    end
    return index;
  endfunction

endpackage
