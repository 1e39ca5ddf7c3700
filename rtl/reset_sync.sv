// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst_early,
  output logic rst
);

  logic reset_synced;
  logic reset_delay_q;

  // Synchronize assertion and release
  sync_2ff #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d(~reset_n),
    .q(reset_synced)
  );

  // Delay the logic reset one edge behind rst_early
  always_ff @(posedge clk) begin
    reset_delay_q <= reset_synced;
  end

  // Pass the pin through in test mode so that scan controls reset
  assign rst_early = test_mode ? ~reset_n : reset_synced;
  assign rst = test_mode ? ~reset_n : reset_delay_q;

endmodule
