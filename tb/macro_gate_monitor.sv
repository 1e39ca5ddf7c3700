// Macro clock gate monitor

`timescale 1ns/1ps

package macro_gate_pkg;

  // Tallies by macro clock pin
  longint edges[string];
  longint accesses[string];
  longint idle_edges[string];

endpackage

module macro_gate_monitor #(
  parameter bit    REGISTERED = 1'b1,
  parameter string PIN = "clk"
) (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic request,
  input logic macro_clk
);

  string pin_path;
  logic  request_q;
  logic  access;

  // Name the pin after the wrapper that holds this monitor
  initial begin
    string scope;
    scope = $sformatf("%m");
    for (int n = scope.len() - 1; n > 0; n--) begin
      if (scope[n] == ".") begin
        scope = scope.substr(0, n - 1);
        break;
      end
    end
    pin_path = {scope, ".u_macro.", PIN};
    macro_gate_pkg::edges[pin_path] = 0;
    macro_gate_pkg::accesses[pin_path] = 0;
    macro_gate_pkg::idle_edges[pin_path] = 0;
  end

  // Register the request as the single-port wrappers do
  // The monitor rebuilds the chip enable from the wrapper's inputs rather than read ce_q, so an enable held high
  // inside the wrapper is caught as well.
  always_ff @(posedge clk) begin
    if (rst)
      request_q <= 1'b0;
    else
      request_q <= request;
  end

  assign access = REGISTERED ? request_q : request;

  // Count cycles with an access
  always @(posedge clk) begin
    if (access === 1'b1)
      macro_gate_pkg::accesses[pin_path]++;
  end

  // Count pin edges, and those without an access
  // Shift mode opens every gate through its test enable, so an edge with scan_en high is allowed.
  always @(posedge macro_clk) begin
    if (macro_clk === 1'b1) begin
      macro_gate_pkg::edges[pin_path]++;
      if (access !== 1'b1 && scan_en !== 1'b1)
        macro_gate_pkg::idle_edges[pin_path]++;
    end
  end

endmodule
