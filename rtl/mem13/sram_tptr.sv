// Tile pointer memory, 32-bit macro
module sram_tptr (
  input   logic           clk,
  input   logic           rst,
  input   logic           scan_en,
  input   logic           rd_en,
  input   logic [7:0]     rd_addr,
  input   logic           wr_en,
  input   logic [7:0]     wr_addr,
  input   logic [33:0]    wr_data,
  output  logic [33:0]    rd_data
);

  logic           ce_q;
  logic           we_q;
  logic           macro_clk;
  logic [7:0]     addr_q;
  logic [31:0]    wd_q;
  logic [31:0]    macro_rd_data;

  // Register the request, reads first
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= rd_en | wr_en;
      we_q <= wr_en & ~rd_en;
    end
  end

  // Store the low 32 bits
  // The writer ties pointer bits 33:24 to zero, so bits 33:32 are not stored and read back as zero.
  always_ff @(posedge clk) begin
    addr_q <= rd_en ? rd_addr : wr_addr;
    wd_q <= wr_data[31:0];
  end

  // Clock the macro only in cycles with an access
  // The macro's view charges its clock pin on every edge, whatever the chip enable, so the clock is gated by
  // the same registered enable.
  clock_gate u_macro_gate (
    .clk(clk),
    .enable(ce_q),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  // Macro
  fakeram7_256x32 u_macro (
    .clk(macro_clk),
    .ce_in(ce_q),
    .we_in(we_q),
    .addr_in(addr_q),
    .wd_in(wd_q),
    .rd_out(macro_rd_data)
  );

  assign rd_data = {2'b00, macro_rd_data};

endmodule
