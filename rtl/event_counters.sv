// Event counters
module event_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        count_en,
  input  logic        ev_products_beat,
  input  logic        ev_c_tile,
  input  logic        ev_a_row,
  input  logic        ev_error,
  output logic [31:0] products,
  output logic [31:0] c_tiles,
  output logic [31:0] a_rows,
  output logic [31:0] errors
);

  localparam logic [31:0] PRODUCTS_PER_BEAT = 32'(spgemm_pkg::LANES);

  always_ff @(posedge clk) begin
    if (rst) begin
      products <= '0;
      c_tiles <= '0;
      a_rows <= '0;
      errors <= '0;
    end else if (count_en) begin
      if (ev_products_beat) begin
        products <= products + PRODUCTS_PER_BEAT;
      end
      if (ev_c_tile) begin
        c_tiles <= c_tiles + 32'd1;
      end
      if (ev_a_row) begin
        a_rows <= a_rows + 32'd1;
      end
      if (ev_error) begin
        errors <= errors + 32'd1;
      end
    end
  end

endmodule
