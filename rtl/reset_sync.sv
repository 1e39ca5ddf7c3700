// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst_early,
  output logic rst
);

  logic reset_asserted;
  logic reset_bypass;
  logic reset_synced;
  logic reset_delay_q;

  assign reset_asserted = ~reset_n;

  // Synchronize assertion and release
  sync_2ff #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d(reset_asserted),
    .q(reset_synced)
  );

  // Delay the logic reset one edge behind rst_early
  always_ff @(posedge clk) begin
    reset_delay_q <= reset_synced;
  end

  // Gate the pin with test_mode in a cell of its own
  // Synthesis would otherwise fold the pin into the reset logic of every register, where test_mode held
  // at 0 no longer stops it structurally and the pin shows as an unsynchronized crossing.
  AND2x2_ASAP7_75t_R u_bypass (
    .A(test_mode),
    .B(reset_asserted),
    .Y(reset_bypass)
  );

  // Pass the pin through in test mode so that scan controls reset
  assign rst_early = reset_bypass | (~test_mode & reset_synced);
  assign rst = reset_bypass | (~test_mode & reset_delay_q);

endmodule
