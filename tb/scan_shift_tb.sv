// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int RING_CHAIN = 16;
  localparam int MAX_LENGTH = 800;
  localparam real PERIOD = 10.0;

  // Chain lengths, one hex number a line
  int length [CHAINS];
  string length_file;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [16:0] scan_in = '0;
  wire  [16:0] scan_out;

  // Hold the design in shift mode
  spgemm_engine dut (
    .clk(clk), .rst_n(1'b1), .ring_clk(ring_clk), .ring_rst_n(1'b1),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .s_axis_a_tdata('0), .s_axis_a_tvalid(1'b0), .s_axis_a_tlast(1'b0), .s_axis_a_tuser(1'b0), .s_axis_a_tready(),
    .s_axis_b_tdata('0), .s_axis_b_tvalid(1'b0), .s_axis_b_tlast(1'b0), .s_axis_b_tuser(1'b0), .s_axis_b_tready(),
    .m_axis_c_tdata(), .m_axis_c_tuser(), .m_axis_c_tvalid(), .m_axis_c_tlast(), .m_axis_c_tready(1'b0),
    .rbus_in('0), .rbus_out(),
    .ring_in_valid(1'b0), .ring_in_first(1'b0), .ring_in_data('0), .ring_out_ready(), .ring_out_valid(),
    .ring_out_first(), .ring_out_data(), .ring_in_ready(1'b0)
  );

  // Run both clocks at the shift period from the first bit on, ring_clk a quarter period behind
  initial begin
    #PERIOD;
    forever #(PERIOD / 2) clk = ~clk;
  end
  initial begin
    #(PERIOD * 1.25);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Each chain gets a walking one, then zeros, then random bits
  // The stream is three chain lengths long, so the one and a full random pattern both come out.
  bit stream [CHAINS][3 * MAX_LENGTH];
  int seed = 1;
  initial begin
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $fatal(1, "scan_shift: no +lengths=FILE");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh(length_file, length);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] >= MAX_LENGTH) begin
        $fatal(1, "scan_shift: chain %0d has length %0d in %s", chain, length[chain], length_file);
      end
      for (int bit_index = 0; bit_index < 3 * length[chain]; bit_index++) begin
        stream[chain][bit_index] = bit_index < 2 * length[chain] ? bit_index == 0 : 1'($urandom);
      end
    end
  end

  // Shift every chain on its own clock
  int errors [CHAINS];
  int first_one [CHAINS];
  bit done [CHAINS];
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire shift_clock = chain == RING_CHAIN ? ring_clk : clk;
    int cycle = 0;
    initial begin
      errors[chain] = 0;
      first_one[chain] = -1;
      done[chain] = 1'b0;
      #1;
      scan_in[chain] = stream[chain][0];

      // Drive on the falling edge and compare what the last rising edge shifted out
      forever begin
        @(negedge shift_clock);
        begin
          automatic int shifts = cycle + 1;
          automatic int launched = shifts - length[chain];
          automatic logic expected;
          if (launched >= 0) begin
            expected = stream[chain][launched] ^ 1'(length[chain] % 2);
            if (scan_out[chain] !== expected) begin
              errors[chain]++;
              if (errors[chain] <= 3) begin
                $display("scan_shift: chain %0d shift %0d: scan_out %b, expected %b", chain, shifts,
                         scan_out[chain], expected);
              end
            end
          end
          if (first_one[chain] < 0 && scan_out[chain] === 1'(1 ^ (length[chain] % 2)) && launched <= 0) begin
            first_one[chain] = shifts;
          end
          cycle++;
          if (cycle == 3 * length[chain]) begin
            done[chain] = 1'b1;
            break;
          end
          scan_in[chain] = stream[chain][cycle];
        end
      end
    end
  end

  // Report each chain
  initial begin
    int failed;
    failed = 0;
    #2;
    wait (done.and());
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit ok = errors[chain] == 0 && first_one[chain] == length[chain];
      $display("scan_shift: chain %2d %s length %3d, %s, one out after %0d shifts, %0d of %0d bits wrong: %s",
               chain, chain == RING_CHAIN ? "ring_clk" : "clk     ", length[chain],
               length[chain] % 2 ? "inverting" : "not inverting", first_one[chain], errors[chain],
               2 * length[chain] + 1, ok ? "PASS" : "FAIL");
      if (!ok) begin
        failed++;
      end
    end
    if (failed) begin
      $error("scan_shift: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan_shift: all %0d chains passed", CHAINS);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(PERIOD * (3 * MAX_LENGTH + 20));
    $fatal(1, "scan_shift: timed out");
  end

endmodule
