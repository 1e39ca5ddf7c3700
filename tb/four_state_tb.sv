// Control outputs after reset, four-state

`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD_NS = 1.111;
  localparam real RING_PERIOD_NS = 10.0;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;
  logic [255:0] s_axis_a_tdata = '0;
  logic s_axis_a_tvalid = 1'b0;
  logic s_axis_a_tlast = 1'b0;
  logic s_axis_a_tuser = 1'b0;
  wire s_axis_a_tready;
  logic [255:0] s_axis_b_tdata = '0;
  logic s_axis_b_tvalid = 1'b0;
  logic s_axis_b_tlast = 1'b0;
  logic s_axis_b_tuser = 1'b0;
  wire s_axis_b_tready;
  wire [255:0] m_axis_c_tdata;
  wire [32:0] m_axis_c_tuser;
  wire m_axis_c_tvalid;
  wire m_axis_c_tlast;
  logic m_axis_c_tready = 1'b1;
  logic [511:0] rbus_in = '0;
  wire [511:0] rbus_out;
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_ready;
  wire ring_out_valid;
  wire ring_out_first;
  wire [7:0] ring_out_data;
  logic ring_in_ready = 1'b1;

  spgemm_engine dut (.*);

  // Clocks
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_PERIOD_NS * 0.37);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Count edges into each reset and check from the sixth on
  int core_edges = 0;
  int ring_edges = 0;
  int core_checks = 0;
  int ring_checks = 0;
  int unknown = 0;

  always @(posedge clk) begin
    core_edges++;
    if (core_edges >= 6) begin
      core_checks++;
      if ($isunknown({s_axis_a_tready, s_axis_b_tready, m_axis_c_tvalid, m_axis_c_tlast, m_axis_c_tuser})) begin
        unknown++;
        if (unknown <= 10)
          $error("%t unknown core control output: a_tready %b b_tready %b c_tvalid %b c_tlast %b c_tuser %h",
                 $realtime, s_axis_a_tready, s_axis_b_tready, m_axis_c_tvalid, m_axis_c_tlast, m_axis_c_tuser);
      end
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_edges >= 6) begin
      ring_checks++;
      if ($isunknown({ring_out_valid, ring_out_ready, ring_out_first})) begin
        unknown++;
        if (unknown <= 10)
          $error("%t unknown ring control output: valid %b ready %b first %b", $realtime, ring_out_valid,
                 ring_out_ready, ring_out_first);
      end
    end
  end

  // Hold both resets past their minimum, then run on
  initial begin
    $timeformat(-9, 3, " ns", 12);
    #100.0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("four_state_tb: resets released at %t", $realtime);
    #2000.0;
    if (s_axis_a_tready !== 1'b1 || s_axis_b_tready !== 1'b1)
      $error("the input streams did not open after reset");
    $display("four_state_tb: %0d clk and %0d ring_clk edges checked, %0d unknown", core_checks, ring_checks, unknown);
    if (unknown == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
