// Configuration crossing to the core clock
module config_crossing #(
  parameter int WIDTH = 2
) (
  input  logic             ring_clk,
  input  logic             ring_rst,
  input  logic [WIDTH-1:0] master_config,
  input  logic             master_written,

  input  logic             clk,
  input  logic             rst,
  output logic [WIDTH-1:0] core_config,
  output logic             core_landed
);

  logic             dirty_q;
  logic             load_pending_q;
  logic             ring_request_q;
  logic [WIDTH-1:0] ring_data_q;
  logic             ring_answer_q;
  logic             ring_acknowledge_sync;
  logic             core_need_sync;
  logic             ring_idle;
  logic             ring_load;

  logic             core_acknowledge_q;
  logic             core_need_q;
  logic             core_armed_q;
  logic             core_request_sync;
  logic             core_take;
  logic             core_land;

  // Ring side: send when idle and dirty or asked for by the core
  assign ring_idle = ~ring_request_q & ~ring_acknowledge_sync & ~load_pending_q;
  assign ring_load = ~ring_rst & ring_idle & (dirty_q | core_need_sync);

  sync_2ff #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(ring_clk),
    .d(core_acknowledge_q),
    .q(ring_acknowledge_sync)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_need_sync (
    .clk(ring_clk),
    .d(core_need_q),
    .q(core_need_sync)
  );

  // Hold the data through any reset, load it only between handshakes
  always_ff @(posedge ring_clk) begin
    if (ring_load) begin
      ring_data_q <= master_config;
      ring_answer_q <= core_need_sync;
    end
  end

  // Raise the request one ring cycle after the data, drop it on acknowledge
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      dirty_q <= 1'b1;
      load_pending_q <= 1'b0;
      ring_request_q <= 1'b0;
    end else begin
      if (master_written) begin
        dirty_q <= 1'b1;
      end else if (ring_load) begin
        dirty_q <= 1'b0;
      end
      load_pending_q <= ring_load;
      if (load_pending_q) begin
        ring_request_q <= 1'b1;
      end else if (ring_acknowledge_sync) begin
        ring_request_q <= 1'b0;
      end
    end
  end

  // Core side: ask again after every reset
  sync_2ff #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d(ring_request_q),
    .q(core_request_sync)
  );

  // Land only data loaded for this request, so a word held through the reset is never taken as current
  assign core_take = core_request_sync & ~core_acknowledge_q;
  assign core_land = core_take & core_armed_q & ring_answer_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_acknowledge_q <= 1'b0;
      core_need_q <= 1'b0;
      core_armed_q <= 1'b0;
      core_landed <= 1'b0;
      core_config <= '0;
    end else begin
      core_need_q <= ~core_landed & ~core_land;
      core_armed_q <= ~core_land & (core_armed_q | (core_need_q & ~core_request_sync));
      core_acknowledge_q <= core_take | (core_acknowledge_q & core_request_sync);
      if (core_land) begin
        core_landed <= 1'b1;
      end
      if (core_take & (core_landed | core_land)) begin
        core_config <= ring_data_q;
      end
    end
  end

endmodule
