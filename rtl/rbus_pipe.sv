// Reduction bus stages
module rbus_pipe #(
  parameter int WIDTH = 512
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] rbus_in,
  output logic [WIDTH-1:0] rbus_out
);

  logic [WIDTH-1:0] rbus_stage1_q;
  logic [WIDTH-1:0] rbus_stage2_q;

  // Carry other engines' data, so never reset
  always_ff @(posedge clk) begin
    rbus_stage1_q <= rbus_in;
    rbus_stage2_q <= rbus_stage1_q;
  end

  assign rbus_out = rbus_stage2_q;

endmodule
