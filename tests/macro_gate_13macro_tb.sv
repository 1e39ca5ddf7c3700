// Macro clock gate check of the 13-macro derivative

`timescale 1ns/1ps

// Watch every macro clock pin
bind sram_aval macro_gate_monitor u_gate_monitor (
  .clk(clk),
  .rst(rst),
  .scan_en(scan_en),
  .request(rd_en | wr_en),
  .macro_clk(u_macro.clk)
);

bind sram_256x128 macro_gate_monitor u_gate_monitor (
  .clk(clk),
  .rst(rst),
  .scan_en(scan_en),
  .request(rd_en | wr_en),
  .macro_clk(u_macro.clk)
);

bind sram_abmp macro_gate_monitor u_gate_monitor (
  .clk(clk),
  .rst(rst),
  .scan_en(scan_en),
  .request(rd_en | wr_en),
  .macro_clk(u_macro.clk)
);

bind sram_tptr macro_gate_monitor u_gate_monitor (
  .clk(clk),
  .rst(rst),
  .scan_en(scan_en),
  .request(rd_en | wr_en),
  .macro_clk(u_macro.clk)
);

bind rf_acc macro_gate_monitor #(.REGISTERED(1'b0), .PIN("wclk")) u_write_gate_monitor (
  .clk(clk),
  .rst(1'b0),
  .scan_en(scan_en),
  .request(write_enable),
  .macro_clk(u_macro.wclk)
);

bind rf_acc macro_gate_monitor #(.REGISTERED(1'b0), .PIN("rclk")) u_read_gate_monitor (
  .clk(clk),
  .rst(1'b0),
  .scan_en(scan_en),
  .request(read_enable),
  .macro_clk(u_macro.rclk)
);

module macro_gate_13macro_tb;

  spgemm_tb bench ();

  // Gated macro clock pins
  localparam string DESIGN = "macro_gate_13macro_tb.bench.dut.";

  string expected[$] = '{
    "u_aval_ram.u_macro.clk",
    "u_abmp_ram.u_macro.clk",
    "u_tptr_ram.u_macro.clk",
    "u_bden_ram_0.u_macro.clk",
    "u_bden_ram_1.u_macro.clk",
    "u_acc_ctrl.u_acc_rf_0_0.u_macro.wclk",
    "u_acc_ctrl.u_acc_rf_0_0.u_macro.rclk",
    "u_acc_ctrl.u_acc_rf_0_1.u_macro.wclk",
    "u_acc_ctrl.u_acc_rf_0_1.u_macro.rclk",
    "u_acc_ctrl.u_acc_rf_0_2.u_macro.wclk",
    "u_acc_ctrl.u_acc_rf_0_2.u_macro.rclk",
    "u_acc_ctrl.u_acc_rf_0_3.u_macro.wclk",
    "u_acc_ctrl.u_acc_rf_0_3.u_macro.rclk",
    "u_acc_ctrl.u_acc_rf_1_0.u_macro.wclk",
    "u_acc_ctrl.u_acc_rf_1_0.u_macro.rclk",
    "u_acc_ctrl.u_acc_rf_1_1.u_macro.wclk",
    "u_acc_ctrl.u_acc_rf_1_1.u_macro.rclk",
    "u_acc_ctrl.u_acc_rf_1_2.u_macro.wclk",
    "u_acc_ctrl.u_acc_rf_1_2.u_macro.rclk",
    "u_acc_ctrl.u_acc_rf_1_3.u_macro.wclk",
    "u_acc_ctrl.u_acc_rf_1_3.u_macro.rclk"
  };

  // Report every pin and the verdict once the bench has finished
  // A pin that is missing, or that saw no access in the whole workload, fails as well, because its count would
  // prove nothing.
  final begin
    string path;
    string failed_pins;
    int failures;
    failures = 0;
    failed_pins = "";
    foreach (expected[n]) begin
      path = {DESIGN, expected[n]};
      if (!macro_gate_pkg::edges.exists(path)) begin
        $display("macro_gate_13macro_tb: %s not found", path);
        failures++;
        failed_pins = {failed_pins, " ", expected[n], "(missing)"};
        continue;
      end
      $display("macro_gate_13macro_tb: %s %0d edges, %0d accesses, %0d edges without access", path,
               macro_gate_pkg::edges[path], macro_gate_pkg::accesses[path], macro_gate_pkg::idle_edges[path]);
      if (macro_gate_pkg::idle_edges[path] != 0) begin
        failures++;
        failed_pins = {failed_pins, " ", expected[n]};
      end else if (macro_gate_pkg::accesses[path] == 0) begin
        failures++;
        failed_pins = {failed_pins, " ", expected[n], "(no access)"};
      end
    end
    if (macro_gate_pkg::edges.num() != expected.size()) begin
      $display("macro_gate_13macro_tb: %0d pins watched, %0d expected", macro_gate_pkg::edges.num(),
               expected.size());
      failures++;
    end
    if (failures == 0) begin
      $display("MACRO GATE PASS (%0d gates)", expected.size());
    end else begin
      $display("MACRO GATE FAIL:%s", failed_pins);
      $error("%0d macro clock gates failed", failures);
    end
  end

endmodule
