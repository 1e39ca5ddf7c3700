// Window datapath
module window_dp
  import spgemm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 beat_valid,
  input  logic                 beat_half,
  input  logic [15:0]          beat_aval,
  input  logic [LANES*16-1:0]  bden_rdata_0,
  input  logic [LANES*16-1:0]  bden_rdata_1,
  input  logic [LANES*32-1:0]  acc_rdata_0,
  input  logic [LANES*32-1:0]  acc_rdata_1,
  input  logic [4:0]           addend_select,
  input  logic                 sum_select,
  output logic [LANES*32-1:0]  sum_data
);

  // Track valid beats from I to I+6
  logic [6:0] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 7'd0;
    end else begin
      valid <= {valid[5:0], beat_valid};
    end
  end

  // Carry the half and the A value to I+2
  logic [1:0]  half;
  logic [15:0] a_stage [3];

  always_ff @(posedge clk) begin
    half <= {half[0], beat_half};
    a_stage[0] <= beat_aval;
    a_stage[1] <= a_stage[0];
    a_stage[2] <= a_stage[1];
  end

  // Register the dense B macro outputs at I+1
  logic                bden_clk_0;
  logic                bden_clk_1;
  logic [LANES*16-1:0] bden_0;
  logic [LANES*16-1:0] bden_1;

  clock_gate u_gate_bden_0 (
    .clk(clk),
    .enable(valid[1] && !half[1]),
    .test_enable(scan_en),
    .gated_clk(bden_clk_0)
  );

  clock_gate u_gate_bden_1 (
    .clk(clk),
    .enable(valid[1] && half[1]),
    .test_enable(scan_en),
    .gated_clk(bden_clk_1)
  );

  always_ff @(posedge bden_clk_0) begin
    bden_0 <= bden_rdata_0;
  end

  always_ff @(posedge bden_clk_1) begin
    bden_1 <= bden_rdata_1;
  end

  // Lanes
  for (genvar e = 0; e < LANES; e++) begin : g_lane
    logic        lane_half;
    logic [15:0] b_value;

    // Select the half read by this beat, with a select register per lane to keep the fan-out low
    always_ff @(posedge clk) begin
      lane_half <= half[1];
    end

    assign b_value = lane_half ? bden_1[16*e +: 16] : bden_0[16*e +: 16];

    lane u_lane (
      .clk(clk),
      .scan_en(scan_en),
      .valid_multiply(valid[2]),
      .valid_first(valid[3]),
      .valid_sum(valid[4]),
      .valid_history(valid[5]),
      .valid_history_old(valid[6]),
      .a_value(a_stage[2]),
      .b_value(b_value),
      .addend_select(addend_select),
      .sum_select(sum_select),
      .acc_word_0(acc_rdata_0[32*e +: 32]),
      .acc_word_1(acc_rdata_1[32*e +: 32]),
      .sum(sum_data[32*e +: 32])
    );
  end

endmodule
