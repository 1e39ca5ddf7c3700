// Snapshot crossing to the ring clock
module snapshot_crossing #(
  parameter int WIDTH = 130
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] core_snapshot,

  input  logic             ring_clk,
  input  logic             ring_rst,
  output logic [WIDTH-1:0] ring_snapshot,
  output logic             ring_snapshot_valid
);

  logic             core_request_q;
  logic             core_acknowledge_sync;
  logic             core_load;
  logic             core_data_clk;
  logic [WIDTH-1:0] core_data_q;

  logic             ring_request_sync;
  logic             ring_acknowledge_q;
  logic             ring_take;
  logic             ring_data_clk;
  logic [WIDTH-1:0] ring_data_q;

  // Core side: reload the data between handshakes, never in reset
  sync_2ff #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(clk),
    .d(ring_acknowledge_q),
    .q(core_acknowledge_sync)
  );

  assign core_load = ~rst & ~core_request_q & ~core_acknowledge_sync;

  // Keep reset out of this gate so that the ring never samples a changing word
  clock_gate u_core_data_gate (
    .clk(clk),
    .enable(core_load),
    .test_enable(scan_en),
    .gated_clk(core_data_clk)
  );

  always_ff @(posedge core_data_clk) begin
    core_data_q <= core_snapshot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_request_q <= 1'b0;
    end else if (core_load) begin
      core_request_q <= 1'b1;
    end else if (core_acknowledge_sync) begin
      core_request_q <= 1'b0;
    end
  end

  // Ring side: take the word on a new request
  sync_2ff #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(ring_clk),
    .d(core_request_q),
    .q(ring_request_sync)
  );

  assign ring_take = ~ring_rst & ring_request_sync & ~ring_acknowledge_q;

  clock_gate u_ring_data_gate (
    .clk(ring_clk),
    .enable(ring_take),
    .test_enable(scan_en),
    .gated_clk(ring_data_clk)
  );

  always_ff @(posedge ring_data_clk) begin
    ring_data_q <= core_data_q;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_acknowledge_q <= 1'b0;
      ring_snapshot_valid <= 1'b0;
    end else begin
      ring_acknowledge_q <= ring_take | (ring_acknowledge_q & ring_request_sync);
      ring_snapshot_valid <= ring_snapshot_valid | ring_take;
    end
  end

  assign ring_snapshot = ring_data_q;

endmodule
