// SpGEMM engine testbench

`timescale 1ns/1ps

module spgemm_tb;

  import spgemm_pkg::LANES;

  // Case storage
  localparam int A_DEPTH = 8192;
  localparam int B_DEPTH = 16384;
  localparam int C_DEPTH = 16384;
  localparam int CASES = 16;

  // Register map
  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] CONTROL_ADDRESS = 8'h01;
  localparam logic [7:0] SCRATCH_ADDRESS = 8'h02;
  localparam logic [7:0] CONFIG_ACTIVE_ADDRESS = 8'h03;
  localparam logic [7:0] STATUS_ADDRESS = 8'h04;
  localparam logic [7:0] PRODUCTS_ADDRESS = 8'h10;
  localparam logic [7:0] C_TILES_ADDRESS = 8'h11;
  localparam logic [7:0] A_ROWS_ADDRESS = 8'h12;
  localparam logic [7:0] ERRORS_ADDRESS = 8'h13;
  localparam logic [31:0] ID_VALUE = 32'h5347_0208;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0003;

  // Ring operations
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE_DONE = 2'd2;
  localparam logic [1:0] OP_READ_DONE = 2'd3;

  // Clocks and minimum reset lengths
  localparam real RING_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CLK_CYCLES = 64;
  localparam int CORE_RESET_RING_CYCLES = 5;
  localparam int RING_RESET_RING_CYCLES = 8;

  // Random streams
  localparam int RANDOM_A = 0;
  localparam int RANDOM_B = 1;
  localparam int RANDOM_SINK = 2;
  localparam int RANDOM_RING_TX = 3;
  localparam int RANDOM_RING_RX = 4;
  localparam int RANDOM_RBUS = 5;
  localparam int RANDOM_TEST = 6;
  localparam int RANDOM_JUNK = 7;

  // Stream stop tracking
  localparam int NO_HOLD = 32'h7FFF_FFFF;
  localparam int HISTORY = 4096;

  // Design ports
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic test_mode;
  logic scan_en;
  logic [16:0] scan_in;
  wire [16:0] scan_out;
  logic [255:0] s_axis_a_tdata;
  logic s_axis_a_tvalid;
  logic s_axis_a_tlast;
  logic s_axis_a_tuser;
  wire s_axis_a_tready;
  logic [255:0] s_axis_b_tdata;
  logic s_axis_b_tvalid;
  logic s_axis_b_tlast;
  logic s_axis_b_tuser;
  wire s_axis_b_tready;
  wire [255:0] m_axis_c_tdata;
  wire [32:0] m_axis_c_tuser;
  wire m_axis_c_tvalid;
  wire m_axis_c_tlast;
  logic m_axis_c_tready;
  logic [511:0] rbus_in;
  wire [511:0] rbus_out;
  logic ring_in_valid;
  logic ring_in_first;
  logic [7:0] ring_in_data;
  wire ring_out_ready;
  wire ring_out_valid;
  wire ring_out_first;
  wire [7:0] ring_out_data;
  logic ring_in_ready;

  spgemm_engine dut (.*);

  // Run options
  string test_name = "workload";
  string case_option = "";
  string case_root = "tests/cases";
  int seed = 1;
  bit backpressure = 1'b0;
  real clk_period_ns = 1.111;
  real ring_phase_ns = 0.0;
  real watchdog_us = 200.0;
  int errors = 0;
  longint cycle = 0;

  // Report a failure
  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("%t ERROR %s", $realtime, message);
    else if (errors == 41)
      $display("%t ERROR further errors are counted, not printed", $realtime);
  endtask

  task automatic note(input string message);
    $display("%t %s: %s", $realtime, test_name, message);
  endtask

  // Random numbers
  logic [63:0] random_state [8];

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [31:0] draw(input int stream);
    logic [63:0] x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    random_state[stream] = x;
    return x[63:32];
  endfunction

  function automatic int below(input int stream, input int limit);
    return (limit <= 1) ? 0 : int'(draw(stream) % limit);
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return (percent > 0) && (draw(stream) % 100 < percent);
  endfunction

  function automatic real fraction(input int stream);
    return real'(draw(stream) % 1000) / 1000.0;
  endfunction

  // Case files
  logic [259:0] a_memory [A_DEPTH];
  logic [259:0] b_memory [B_DEPTH];
  logic [295:0] c_memory [C_DEPTH];
  logic [31:0] meta_memory [4];
  int case_count = 0;
  int a_top = 0;
  int b_top = 0;
  int c_top = 0;
  string case_name [CASES];
  int case_a_base [CASES];
  int case_a_beats [CASES];
  int case_b_base [CASES];
  int case_b_beats [CASES];
  int case_c_base [CASES];
  int case_c_beats [CASES];
  logic [31:0] case_products [CASES];
  int case_a_rows [CASES];
  int case_errors [CASES];

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic int popcount256(input logic [255:0] bits);
    int total;
    total = 0;
    for (int n = 0; n < 256; n++)
      total += int'(bits[n]);
    return total;
  endfunction

  function automatic logic [259:0] stream_beat(input int stream, input int index);
    return (stream == 0) ? a_memory[index] : b_memory[index];
  endfunction

  // Count packets and malformed packets of one stream as the engine parses it after a reset
  task automatic scan_stream(input int stream, input int first, input int beats, output int packets, output int malformed);
    int position;
    int stop;
    logic [259:0] beat;
    logic [63:0] bitmap;
    bit ended;
    bit bad;
    bit searching;
    int lines;
    int need;
    int highest;
    position = first;
    stop = first + beats;
    packets = 0;
    malformed = 0;
    searching = 1'b1;
    while (position < stop) begin
      beat = stream_beat(stream, position);

      // Skip to the restart marker
      if (searching && !beat[257]) begin
        position++;
        continue;
      end
      searching = 1'b0;

      // Header
      packets++;
      bitmap = beat[63:0];
      highest = -1;
      for (int k = 0; k < 64; k++)
        if (bitmap[k])
          highest = k;
      ended = beat[256];
      bad = ended && (bitmap != 0);
      lines = 0;
      position++;

      // Tiles in ascending k
      for (int k = 0; k < 64 && !ended; k++) begin
        if (!bitmap[k])
          continue;
        if (position >= stop) begin
          ended = 1'b1;
          break;
        end
        beat = stream_beat(stream, position);
        need = (popcount256(beat[255:0]) + 15) / 16;
        if (stream == 0 && lines + need > 256)
          bad = 1'b1;
        else
          lines += need;
        position++;
        if (beat[256]) begin
          ended = 1'b1;
          bad = bad || need != 0 || k != highest;
          break;
        end
        for (int n = 0; n < need; n++) begin
          if (position >= stop) begin
            ended = 1'b1;
            break;
          end
          beat = stream_beat(stream, position);
          position++;
          if (beat[256]) begin
            ended = 1'b1;
            bad = bad || n != need - 1 || k != highest;
            break;
          end
        end
      end

      // Missing tlast: drop up to and including the next tlast
      if (!ended) begin
        bad = 1'b1;
        while (position < stop) begin
          beat = stream_beat(stream, position);
          position++;
          if (beat[256])
            break;
        end
      end
      if (bad)
        malformed++;
    end
  endtask

  // Load a case once and return its index
  task automatic load_case(input string name, output int index);
    string folder;
    int a_packets;
    int a_malformed;
    int b_packets;
    int b_malformed;
    index = -1;
    for (int n = 0; n < case_count; n++)
      if (case_name[n] == name)
        index = n;
    if (index >= 0)
      return;
    folder = {case_root, "/", name, "/"};
    if (!file_exists({folder, "meta.hex"}) || !file_exists({folder, "a.hex"}) || !file_exists({folder, "b.hex"}) ||
        !file_exists({folder, "c.hex"})) begin
      fail({"case files missing in ", folder});
      return;
    end
    if (case_count == CASES) begin
      fail("too many cases for the bench");
      return;
    end

    // Counts
    for (int n = 0; n < 4; n++)
      meta_memory[n] = '1;
    $readmemh({folder, "meta.hex"}, meta_memory);
    if (meta_memory[3] === '1 || meta_memory[0] == 0 || a_top + int'(meta_memory[0]) >= A_DEPTH ||
        b_top + int'(meta_memory[1]) >= B_DEPTH || c_top + int'(meta_memory[2]) >= C_DEPTH) begin
      fail($sformatf("case %s: meta.hex unreadable or too large for the bench (%0d, %0d, %0d)", name, meta_memory[0],
                     meta_memory[1], meta_memory[2]));
      return;
    end
    index = case_count;
    case_count++;
    case_name[index] = name;
    case_a_base[index] = a_top;
    case_a_beats[index] = int'(meta_memory[0]);
    case_b_base[index] = b_top;
    case_b_beats[index] = int'(meta_memory[1]);
    case_c_base[index] = c_top;
    case_c_beats[index] = int'(meta_memory[2]);
    case_products[index] = meta_memory[3];

    // Beats, with a marker on the padding to see that each line was read and none more
    for (int n = 0; n <= case_a_beats[index]; n++)
      a_memory[a_top + n] = '1;
    for (int n = 0; n <= case_b_beats[index]; n++)
      b_memory[b_top + n] = '1;
    for (int n = 0; n <= case_c_beats[index]; n++)
      c_memory[c_top + n] = '1;
    $readmemh({folder, "a.hex"}, a_memory, a_top);
    $readmemh({folder, "b.hex"}, b_memory, b_top);
    $readmemh({folder, "c.hex"}, c_memory, c_top);
    for (int n = 0; n < case_a_beats[index]; n++)
      if (a_memory[a_top + n][259:258] != 2'b00) begin
        fail($sformatf("case %s: a.hex line %0d missing or padded wrongly", name, n));
        break;
      end
    for (int n = 0; n < case_b_beats[index]; n++)
      if (b_memory[b_top + n][259:258] != 2'b00) begin
        fail($sformatf("case %s: b.hex line %0d missing or padded wrongly", name, n));
        break;
      end
    for (int n = 0; n < case_c_beats[index]; n++)
      if (c_memory[c_top + n][295:290] != 6'b0) begin
        fail($sformatf("case %s: c.hex line %0d missing or padded wrongly", name, n));
        break;
      end
    if (a_memory[a_top + case_a_beats[index]] !== '1 || b_memory[b_top + case_b_beats[index]] !== '1 ||
        c_memory[c_top + case_c_beats[index]] !== '1)
      fail($sformatf("case %s: a hex file is longer than meta.hex says", name));
    if (case_c_beats[index] % 32 != 0)
      fail($sformatf("case %s: %0d C beats is not a whole number of tiles", name, case_c_beats[index]));
    a_top += case_a_beats[index] + 1;
    b_top += case_b_beats[index] + 1;
    c_top += case_c_beats[index] + 1;

    // Expected counters
    scan_stream(0, case_a_base[index], case_a_beats[index], a_packets, a_malformed);
    scan_stream(1, case_b_base[index], case_b_beats[index], b_packets, b_malformed);
    case_a_rows[index] = a_packets;
    case_errors[index] = a_malformed + b_malformed;
    note($sformatf("loaded case %s: %0d A, %0d B, %0d C beats, %0d products, %0d A rows, %0d malformed packets", name,
                   case_a_beats[index], case_b_beats[index], case_c_beats[index], case_products[index],
                   case_a_rows[index], case_errors[index]));
  endtask

  // Clocks
  task automatic drive_clk();
    longint edges;
    edges = 0;
    clk = 1'b0;
    forever begin
      edges++;
      #(real'(edges) * clk_period_ns / 2.0 - $realtime);
      clk = ~clk;
    end
  endtask

  // The ring clock runs at a random phase to the core clock.
  task automatic drive_ring_clk();
    longint edges;
    edges = 0;
    ring_clk = 1'b0;
    #(ring_phase_ns);
    forever begin
      ring_clk = ~ring_clk;
      edges++;
      #(ring_phase_ns + real'(edges) * RING_PERIOD_NS / 2.0 - $realtime);
    end
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // Core reset monitor
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_previous_level = 1'b1;
  bit core_reset_acted = 1'b0;
  int core_resets = 0;
  realtime core_release_time = 0.0;
  realtime ring_edge_times [4] = '{default: 0.0};

  function automatic int ring_edges_between(input realtime start, input realtime stop);
    int total;
    total = 0;
    for (int n = 0; n < 4; n++)
      if (ring_edge_times[n] > start && ring_edge_times[n] < stop)
        total++;
    return total;
  endfunction

  always @(posedge clk) begin : core_reset_monitor
    bit quiet;
    bit stalled;
    if (!rst_n) begin
      if (core_previous_level)
        core_low_edges = 0;
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 4) begin
        core_reset_acted = 1'b1;
        core_resets++;
      end
    end else begin
      if (core_high_edges < 1_000_000)
        core_high_edges++;
      if (core_high_edges == 4)
        core_release_time = $realtime;
    end
    core_previous_level = rst_n;

    // Handshake outputs are low from the fourth edge of a reset to the third edge after release.
    quiet = core_low_edges >= 4 && (!rst_n || (core_high_edges <= 3 && !test_mode));

    // The configuration needs two ring edges to come back after the core leaves reset.
    stalled = quiet || (rst_n && !test_mode && core_low_edges >= 4 && ring_edges_between(core_release_time, $realtime) < 2);
    if (quiet && m_axis_c_tvalid !== 1'b0)
      fail("m_axis_c_tvalid is not low while the core is in reset");
    if (stalled && (s_axis_a_tready !== 1'b0 || s_axis_b_tready !== 1'b0))
      fail("an input tready is not low while the core is in reset or before its configuration can have landed");

    // No unknown control output once the reset has acted
    if (core_reset_acted && (rst_n || core_low_edges >= 4) &&
        $isunknown({s_axis_a_tready, s_axis_b_tready, m_axis_c_tvalid, m_axis_c_tlast, m_axis_c_tuser}))
      fail("a core control output is unknown");
  end

  // Ring reset monitor
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_previous_level = 1'b1;
  bit ring_reset_acted = 1'b0;

  always @(posedge ring_clk) begin : ring_reset_monitor
    bit quiet;
    for (int n = 3; n > 0; n--)
      ring_edge_times[n] = ring_edge_times[n - 1];
    ring_edge_times[0] = $realtime;
    if (!ring_rst_n) begin
      if (ring_previous_level)
        ring_low_edges = 0;
      ring_low_edges++;
      ring_high_edges = 0;
      if (ring_low_edges == 4)
        ring_reset_acted = 1'b1;
    end else if (ring_high_edges < 1_000_000)
      ring_high_edges++;
    ring_previous_level = ring_rst_n;
    quiet = ring_low_edges >= 4 && (!ring_rst_n || (ring_high_edges <= 3 && !test_mode));
    if (quiet && (ring_out_valid !== 1'b0 || ring_out_ready !== 1'b0))
      fail("ring_out_valid or ring_out_ready is not low while the ring is in reset");
    if (ring_reset_acted && (ring_rst_n || ring_low_edges >= 4) &&
        $isunknown({ring_out_valid, ring_out_ready, ring_out_first}))
      fail("a ring control output is unknown");
  end

  // Stream sources (0 is A, 1 is B)
  int source_next [2] = '{0, 0};
  int source_stop [2] = '{0, 0};
  int source_gap_percent [2] = '{0, 0};
  int source_switch_after [2] = '{0, 0};
  int source_pending_next [2] = '{0, 0};
  int source_pending_stop [2] = '{0, 0};
  bit source_clear_user [2] = '{1'b0, 1'b0};
  bit source_junk [2] = '{1'b0, 1'b0};
  bit source_replace [2] = '{1'b0, 1'b0};
  bit source_live [2] = '{1'b0, 1'b0};
  bit source_last_tlast [2] = '{1'b1, 1'b1};
  int source_hold [2] = '{NO_HOLD, NO_HOLD};
  longint a_taken_cycle [A_DEPTH];
  longint b_taken_cycle [B_DEPTH];
  longint source_accepted [2] = '{0, 0};
  longint first_accept_cycle = -1;
  logic [259:0] source_beat [2];
  logic source_valid [2];

  assign s_axis_a_tdata = source_beat[0][255:0];
  assign s_axis_a_tlast = source_beat[0][256];
  assign s_axis_a_tuser = source_beat[0][257];
  assign s_axis_a_tvalid = source_valid[0];
  assign s_axis_b_tdata = source_beat[1][255:0];
  assign s_axis_b_tlast = source_beat[1][256];
  assign s_axis_b_tuser = source_beat[1][257];
  assign s_axis_b_tvalid = source_valid[1];

  always @(posedge clk) begin : stream_sources
    bit ready;
    bit taken;
    logic [259:0] beat;
    for (int s = 0; s < 2; s++) begin
      ready = (s == 0) ? s_axis_a_tready : s_axis_b_tready;
      taken = source_live[s] && source_valid[s] && ready;
      if (taken) begin
        source_accepted[s]++;
        source_last_tlast[s] = source_beat[s][256];
        if (first_accept_cycle < 0)
          first_accept_cycle = cycle;
        if (!source_junk[s]) begin
          if (s == 0)
            a_taken_cycle[source_next[s]] = cycle;
          else
            b_taken_cycle[source_next[s]] = cycle;
          source_next[s]++;
        end
        if (source_switch_after[s] > 0)
          source_switch_after[s]--;
      end

      // Switch to the next program after the old beats asked for
      if (source_pending_stop[s] != 0 && !source_junk[s] &&
          (source_switch_after[s] == 0 || source_next[s] >= source_stop[s])) begin
        source_next[s] = source_pending_next[s];
        source_stop[s] = source_pending_stop[s];
        source_pending_stop[s] = 0;
        source_clear_user[s] = 1'b0;
        source_replace[s] = 1'b1;
      end

      // Present the next beat
      if (source_junk[s]) begin
        beat = {4'b0000, draw(RANDOM_JUNK), 224'b0};
        for (int n = 0; n < 7; n++)
          beat[32 * n +: 32] = draw(RANDOM_JUNK);
        beat[257] = 1'b0;
        beat[256] = draw(RANDOM_JUNK) % 8 == 0;
        source_beat[s] <= beat;
        source_valid[s] <= draw(RANDOM_JUNK) % 2 == 0;
        source_live[s] = 1'b1;
        source_replace[s] = 1'b1;
      end else if (!source_live[s] || !source_valid[s] || taken || source_replace[s]) begin
        source_replace[s] = 1'b0;
        source_live[s] = 1'b1;
        if (source_next[s] < source_stop[s] && source_next[s] < source_hold[s] &&
            !chance(s == 0 ? RANDOM_A : RANDOM_B, source_gap_percent[s])) begin
          beat = stream_beat(s, source_next[s]);
          if (source_clear_user[s])
            beat[257] = 1'b0;
          source_beat[s] <= beat;
          source_valid[s] <= 1'b1;
        end else begin
          source_valid[s] <= 1'b0;
        end
      end
    end
  end

  // C sink and checker
  int sink_next = 0;
  int sink_stop = 0;
  int sink_case = 0;
  int sink_drop_percent = 0;
  int sink_stall_cycles = 0;
  int sink_hold = 0;
  int sink_mismatches = 0;
  longint sink_beats = 0;
  longint last_c_cycle = 0;
  bit c_stall_previous = 1'b0;
  logic [289:0] c_previous = '0;

  task automatic compare_c(input logic [289:0] seen, input int index);
    logic [295:0] expected;
    int offset;
    string detail;
    expected = c_memory[index];
    if (seen === expected[289:0])
      return;
    sink_mismatches++;
    offset = index - case_c_base[sink_case];
    detail = $sformatf("case %s C tile %0d beat %0d:", case_name[sink_case], offset / 32, offset % 32);
    if (seen[289:257] !== expected[289:257])
      detail = {detail, $sformatf(" tuser %h expected %h", seen[289:257], expected[289:257])};
    if (seen[256] !== expected[256])
      detail = {detail, $sformatf(" tlast %b expected %b", seen[256], expected[256])};
    for (int e = 0; e < 8; e++)
      if (seen[32 * e +: 32] !== expected[32 * e +: 32])
        detail = {detail, $sformatf(" element %0d %h expected %h", e, seen[32 * e +: 32], expected[32 * e +: 32])};
    fail(detail);
  endtask

  always @(posedge clk) begin : c_sink
    logic [289:0] seen;
    seen = {m_axis_c_tuser, m_axis_c_tlast, m_axis_c_tdata};

    // Hold valid and data while stalled, except through a reset
    if (c_stall_previous && rst_n && core_reset_acted) begin
      if (m_axis_c_tvalid !== 1'b1)
        fail("m_axis_c_tvalid fell before the beat was taken");
      else if (seen !== c_previous)
        fail("m_axis_c data changed before the beat was taken");
    end
    c_stall_previous = core_reset_acted && m_axis_c_tvalid === 1'b1 && m_axis_c_tready === 1'b0;
    c_previous = seen;

    // Compare every accepted beat
    if (core_reset_acted && m_axis_c_tvalid === 1'b1 && m_axis_c_tready === 1'b1) begin
      sink_beats++;
      last_c_cycle = cycle;
      if (sink_next >= sink_stop)
        fail($sformatf("unexpected C beat, tuser %h", m_axis_c_tuser));
      else
        compare_c(seen, sink_next);
      sink_next++;
    end

    // Random single and multi-cycle drops
    if (sink_hold > 0) begin
      sink_hold--;
      m_axis_c_tready <= 1'b0;
    end else if (chance(RANDOM_SINK, sink_drop_percent)) begin
      sink_hold = chance(RANDOM_SINK, 50) ? 0 : 1 + below(RANDOM_SINK, 8);
      if (sink_stall_cycles > 0 && chance(RANDOM_SINK, 5))
        sink_hold = sink_stall_cycles / 2 + below(RANDOM_SINK, sink_stall_cycles / 2 + 1);
      m_axis_c_tready <= 1'b0;
    end else begin
      m_axis_c_tready <= 1'b1;
    end
  end

  // Reduction bus with random data every cycle
  logic [511:0] rbus_seen [8];
  int rbus_edges = 0;
  int rbus_latency = -1;
  longint rbus_checks = 0;

  always @(posedge clk) begin : reduction_bus
    logic [511:0] value;
    for (int d = 7; d > 0; d--)
      rbus_seen[d] = rbus_seen[d - 1];
    rbus_seen[0] = rbus_in;
    if (rbus_edges >= 10) begin
      if (rbus_latency < 0) begin
        rbus_latency = 99;
        for (int d = 7; d >= 0; d--)
          if (rbus_out === rbus_seen[d])
            rbus_latency = d;
      end
      rbus_checks++;
      if (rbus_out !== rbus_seen[2])
        fail("rbus_out is not rbus_in of two cycles before");
    end else begin
      rbus_edges++;
    end
    for (int n = 0; n < 16; n++)
      value[32 * n +: 32] = draw(RANDOM_RBUS);
    rbus_in <= value;
  end

  // Ring upstream node: the bench sends bytes into ring_in
  logic [8:0] ring_tx_queue [$];
  int ring_tx_gap_percent = 0;
  longint ring_tx_pushed = 0;
  longint ring_tx_accepted = 0;
  bit ring_tx_live = 1'b0;
  bit ring_junk = 1'b0;

  always @(posedge ring_clk) begin : ring_source
    bit taken;
    logic [8:0] byte_out;
    taken = ring_tx_live && ring_in_valid && ring_out_ready;
    if (taken && !ring_junk) begin
      void'(ring_tx_queue.pop_front());
      ring_tx_accepted++;
    end
    if (ring_junk) begin
      ring_in_valid <= draw(RANDOM_JUNK) % 2 == 0;
      ring_in_first <= 1'b0;
      ring_in_data <= draw(RANDOM_JUNK) % 256;
      ring_tx_live = 1'b0;
    end else if (!ring_tx_live || !ring_in_valid || taken) begin
      ring_tx_live = 1'b1;
      if (ring_tx_queue.size() != 0 && !chance(RANDOM_RING_TX, ring_tx_gap_percent)) begin
        byte_out = ring_tx_queue[0];
        ring_in_valid <= 1'b1;
        ring_in_first <= byte_out[8];
        ring_in_data <= byte_out[7:0];
      end else begin
        ring_in_valid <= 1'b0;
      end
    end
  end

  // Ring downstream node: the bench collects ring_out messages
  logic [47:0] ring_rx_queue [$];
  logic [47:0] ring_rx_partial = '0;
  int ring_rx_length = 0;
  int ring_ready_drop_percent = 0;
  bit ring_truncation_allowed = 1'b0;
  int ring_truncated = 0;
  bit ring_stall_previous = 1'b0;
  logic [8:0] ring_previous = '0;

  always @(posedge ring_clk) begin : ring_sink
    if (ring_stall_previous && ring_rst_n && ring_reset_acted) begin
      if (ring_out_valid !== 1'b1)
        fail("ring_out_valid fell before the byte was taken");
      else if ({ring_out_first, ring_out_data} !== ring_previous)
        fail("ring_out byte changed before it was taken");
    end
    ring_stall_previous = ring_reset_acted && ring_out_valid === 1'b1 && ring_in_ready === 1'b0;
    ring_previous = {ring_out_first, ring_out_data};

    if (ring_reset_acted && ring_out_valid === 1'b1 && ring_in_ready === 1'b1) begin
      if (ring_out_first) begin
        if (ring_rx_length != 0) begin
          ring_truncated++;
          if (!ring_truncation_allowed)
            fail($sformatf("ring_out sent a message of %0d bytes", ring_rx_length));
        end
        ring_rx_partial = '0;
        ring_rx_partial[7:0] = ring_out_data;
        ring_rx_length = 1;
      end else if (ring_rx_length == 0) begin
        fail("ring_out sent a byte outside a message");
      end else begin
        ring_rx_partial[8 * ring_rx_length +: 8] = ring_out_data;
        ring_rx_length++;
      end
      if (ring_rx_length == 6) begin
        ring_rx_queue.push_back(ring_rx_partial);
        ring_rx_length = 0;
      end
    end
    ring_in_ready <= !chance(RANDOM_RING_RX, ring_ready_drop_percent);
  end

  // CONTROL writes as the node takes them
  // STREAM_EN = 0 has surely landed 12 ring_clk periods after the node took the last byte of the write. The node
  // executes the write at the next edge and the core holds it within 10 periods of that, and one period is margin.
  logic [47:0] snoop_message = '0;
  int snoop_length = 0;
  longint control_taken_cycle = -1;
  realtime control_taken_time = 0.0;
  bit stop_written = 1'b0;
  realtime stop_sure_time = 0.0;

  always @(posedge ring_clk) begin : control_snoop
    if (ring_rst_n !== 1'b1) begin
      snoop_length = 0;
      stop_written = 1'b0;
    end else if (ring_in_valid === 1'b1 && ring_out_ready === 1'b1) begin
      if (ring_in_first) begin
        snoop_message[7:0] = ring_in_data;
        snoop_length = 1;
      end else if (snoop_length != 0) begin
        snoop_message[8 * snoop_length +: 8] = ring_in_data;
        snoop_length++;
      end
      if (snoop_length == 6) begin
        snoop_length = 0;
        if (snoop_message[15:0] == {CONTROL_ADDRESS, OP_WRITE, 6'd0}) begin
          control_taken_cycle = cycle;
          control_taken_time = $realtime;
          if (snoop_message[16]) begin
            stop_written = 1'b0;
          end else if (!stop_written) begin
            stop_written = 1'b1;
            stop_sure_time = $realtime + 12.0 * RING_PERIOD_NS;
          end
        end
      end
    end
  end

  // Stop monitor at the stream input ports
  // From the surely-landed time until STREAM_EN = 1 is written (or the ring reset pin), an input between packets has
  // tready low, so tready falls in the cycle after the edge that takes a tlast beat and no beat of a new packet is
  // taken. The landing cycle, where a beat may still start a packet, lies before that window. Packets are followed
  // by the accepted tlast beats, and a core reset leaves both inputs between packets.
  bit port_inside [2] = '{1'b0, 1'b0};
  longint port_accepted [2] = '{0, 0};
  longint port_last_accept [2] = '{0, 0};
  realtime port_last_accept_time = 0.0;
  bit ready_history [2][HISTORY];
  realtime edge_history [HISTORY];
  bit stop_in_force = 1'b0;
  longint stop_sure_cycle = 0;
  longint stop_watched = 0;

  always @(posedge clk) begin : stop_monitor
    bit ready;
    bit taken;
    bit stopped;
    string port;
    stopped = stop_written && $realtime >= stop_sure_time && core_reset_acted;
    if (stopped && !stop_in_force)
      stop_sure_cycle = cycle;
    stop_in_force = stopped;
    if (stopped)
      stop_watched++;
    edge_history[cycle % HISTORY] = $realtime;
    for (int s = 0; s < 2; s++) begin
      port = (s == 0) ? "s_axis_a" : "s_axis_b";
      ready = ((s == 0) ? s_axis_a_tready : s_axis_b_tready) === 1'b1;
      taken = ready && ((s == 0) ? s_axis_a_tvalid : s_axis_b_tvalid) === 1'b1;
      if (stopped && ready && !port_inside[s] && rst_n === 1'b1) begin
        if (taken)
          fail($sformatf("stop monitor: %s took a beat between packets with STREAM_EN = 0 in force (cycle %0d)", port,
                         cycle));
        else
          fail($sformatf("stop monitor: %s_tready high between packets with STREAM_EN = 0 in force (cycle %0d)",
                         port, cycle));
      end
      if (taken) begin
        port_inside[s] = ((s == 0) ? s_axis_a_tlast : s_axis_b_tlast) !== 1'b1;
        port_accepted[s]++;
        port_last_accept[s] = cycle;
        port_last_accept_time = $realtime;
      end
      if (rst_n !== 1'b1)
        port_inside[s] = 1'b0;
      ready_history[s][cycle % HISTORY] = ready;
    end
  end

  // Ring messages
  function automatic logic [47:0] ring_message(input logic [1:0] op, input logic [5:0] hop, input logic [7:0] address,
                                               input logic [31:0] data);
    return {data, address, op, hop};
  endfunction

  task automatic ring_push(input logic [47:0] message);
    ring_tx_queue.push_back({1'b1, message[7:0]});
    for (int n = 1; n < 6; n++)
      ring_tx_queue.push_back({1'b0, message[8 * n +: 8]});
    ring_tx_pushed += 6;
  endtask

  task automatic ring_push_bytes(input logic [8:0] byte_in);
    ring_tx_queue.push_back(byte_in);
    ring_tx_pushed++;
  endtask

  task automatic ring_wait_sent();
    int waited;
    waited = 0;
    while (ring_tx_accepted < ring_tx_pushed && waited < 2000) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_tx_accepted < ring_tx_pushed)
      fail("ring_out_ready stayed low, bytes not taken");
  endtask

  task automatic ring_pop(output logic [47:0] message, output bit ok);
    int waited;
    waited = 0;
    while (ring_rx_queue.size() == 0 && waited < 1000) begin
      @(posedge ring_clk);
      waited++;
    end
    ok = ring_rx_queue.size() != 0;
    message = ok ? ring_rx_queue.pop_front() : '0;
  endtask

  function automatic string show_message(input logic [47:0] message);
    return $sformatf("op %0d hop %0d address %h data %h", message[7:6], message[5:0], message[15:8], message[47:16]);
  endfunction

  task automatic ring_expect(input logic [47:0] expected, input string what);
    logic [47:0] message;
    bit ok;
    ring_pop(message, ok);
    if (!ok)
      fail({"no ring message came back for ", what});
    else if (message !== expected)
      fail({what, ": ring sent ", show_message(message), ", expected ", show_message(expected)});
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    logic [47:0] message;
    bit ok;
    ring_push(ring_message(OP_READ, 6'd0, address, draw(RANDOM_TEST)));
    ring_pop(message, ok);
    value = message[47:16];
    if (!ok)
      fail($sformatf("no reply to a read of register %h", address));
    else if (message[7:0] !== {OP_READ_DONE, 6'd0} || message[15:8] !== address)
      fail($sformatf("read of register %h answered with %s", address, show_message(message)));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    ring_push(ring_message(OP_WRITE, 6'd0, address, value));
    ring_expect(ring_message(OP_WRITE_DONE, 6'd0, address, value), $sformatf("write of register %h", address));
  endtask

  // A CONTROL write acts in the core within 10 ring_clk periods of the last byte, and CONFIG_ACTIVE
  // follows within 12 more.
  task automatic write_control(input logic [31:0] value);
    realtime taken;
    ring_push(ring_message(OP_WRITE, 6'd0, CONTROL_ADDRESS, value));
    ring_wait_sent();
    taken = $realtime;
    ring_expect(ring_message(OP_WRITE_DONE, 6'd0, CONTROL_ADDRESS, value), "write of CONTROL");
    if ($realtime < taken + 10.0 * RING_PERIOD_NS)
      #(taken + 10.0 * RING_PERIOD_NS - $realtime);
    control_active_time = taken + 22.0 * RING_PERIOD_NS;
    status_time = $realtime + 22.0 * RING_PERIOD_NS;
  endtask

  task automatic check_config_active(input logic [31:0] value);
    if ($realtime < control_active_time)
      #(control_active_time - $realtime);
    check_register(CONFIG_ACTIVE_ADDRESS, value, "CONFIG_ACTIVE");
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // Read until the register shows the value; counters and CONFIG_ACTIVE come through the snapshot.
  task automatic poll_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    realtime deadline;
    deadline = $realtime + 5000.0;
    value = ~expected;
    while (value !== expected && $realtime < deadline)
      ring_read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // Take what came out of the ring around a reset; only complete replies to the listed requests may appear.
  task automatic ring_flush(input logic [47:0] allowed_first, input logic [47:0] allowed_second);
    logic [47:0] message;
    repeat (20)
      @(posedge ring_clk);
    while (ring_rx_queue.size() != 0) begin
      message = ring_rx_queue.pop_front();
      if (message !== allowed_first && message !== allowed_second)
        fail({"unexpected ring message around a reset: ", show_message(message)});
    end
    if (ring_rx_length != 0) begin
      ring_truncated++;
      ring_rx_length = 0;
    end
  endtask

  realtime control_active_time = 0.0;
  realtime status_time = 0.0;

  // Resets at their minimum lengths, asserted and released between clock edges
  real core_reset_ns;
  real ring_reset_ns;

  task automatic core_reset_pulse();
    @(posedge clk);
    #(clk_period_ns * (0.2 + 0.6 * fraction(RANDOM_TEST)));
    rst_n = 1'b0;
    #(core_reset_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    @(posedge ring_clk);
    #(RING_PERIOD_NS * (0.2 + 0.6 * fraction(RANDOM_TEST)));
    ring_rst_n = 1'b0;
    #(ring_reset_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets_pulse();
    @(posedge clk);
    #(clk_period_ns * (0.2 + 0.6 * fraction(RANDOM_TEST)));
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(core_reset_ns);
        rst_n = 1'b1;
      end
      begin
        #(ring_reset_ns);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  // Case traffic
  task automatic set_traffic(input int a_gap, input int b_gap, input int drop);
    source_gap_percent[0] = a_gap;
    source_gap_percent[1] = b_gap;
    sink_drop_percent = drop;
  endtask

  task automatic traffic_for_run();
    if (backpressure)
      set_traffic(10 + below(RANDOM_TEST, 30), 10 + below(RANDOM_TEST, 30), 5 + below(RANDOM_TEST, 20));
    else
      set_traffic(0, 0, 0);
  endtask

  task automatic start_case(input int index);
    @(negedge clk);
    source_next[0] = case_a_base[index];
    source_stop[0] = case_a_base[index] + case_a_beats[index];
    source_next[1] = case_b_base[index];
    source_stop[1] = case_b_base[index] + case_b_beats[index];
    source_pending_stop = '{0, 0};
    source_switch_after = '{0, 0};
    source_clear_user = '{1'b0, 1'b0};
    source_replace = '{1'b1, 1'b1};
    sink_case = index;
    sink_next = case_c_base[index];
    sink_stop = case_c_base[index] + case_c_beats[index];
  endtask

  // Arrange a source to send its old beats with tuser = 0 and then a case from its start.
  task automatic switch_source(input int stream, input int index, input int old_beats);
    source_clear_user[stream] = 1'b1;
    source_pending_next[stream] = (stream == 0) ? case_a_base[index] : case_b_base[index];
    source_pending_stop[stream] = source_pending_next[stream] + ((stream == 0) ? case_a_beats[index] : case_b_beats[index]);
    source_switch_after[stream] = old_beats;
  endtask

  task automatic expect_case(input int index);
    sink_case = index;
    sink_next = case_c_base[index];
    sink_stop = case_c_base[index] + case_c_beats[index];
  endtask

  task automatic wait_case(input int index, input int limit_cycles);
    longint start;
    start = cycle;
    while ((sink_next < sink_stop || source_next[0] < source_stop[0] || source_next[1] < source_stop[1]) &&
           cycle - start < limit_cycles)
      @(posedge clk);
    if (sink_next < sink_stop)
      fail($sformatf("case %s: %0d of %0d C beats after %0d cycles (A %0d of %0d, B %0d of %0d beats taken)",
                     case_name[index], sink_next - case_c_base[index], case_c_beats[index], limit_cycles,
                     source_next[0] - case_a_base[index], case_a_beats[index], source_next[1] - case_b_base[index],
                     case_b_beats[index]));
    else if (source_next[0] < source_stop[0] || source_next[1] < source_stop[1])
      fail($sformatf("case %s: input beats left over after the last C beat", case_name[index]));

    // Give stray beats time to show
    repeat (40)
      @(posedge clk);
  endtask

  task automatic run_case(input int index);
    int mismatches;
    mismatches = sink_mismatches;
    note($sformatf("case %s starts", case_name[index]));
    start_case(index);
    wait_case(index, 40 * case_b_beats[index] + case_products[index] / 2 + 20 * case_c_beats[index] + 4000);
    note($sformatf("case %s: %0d C beats compared, %0d mismatched", case_name[index], case_c_beats[index],
                   sink_mismatches - mismatches));
  endtask

  // Counters may lag the core by 12 ring_clk periods.
  task automatic check_totals(input logic [31:0] products, input int tiles, input int rows, input int malformed);
    #(12.0 * RING_PERIOD_NS);
    check_register(PRODUCTS_ADDRESS, products, "PRODUCTS");
    check_register(C_TILES_ADDRESS, tiles, "C_TILES");
    check_register(A_ROWS_ADDRESS, rows, "A_ROWS");
    check_register(ERRORS_ADDRESS, malformed, "ERRORS");
  endtask

  task automatic check_counters(input int index);
    check_totals(case_products[index], case_c_beats[index] / 32, case_a_rows[index], case_errors[index]);
    note($sformatf("counters after case %s checked", case_name[index]));
  endtask

  // Check that no input beat is taken for a while although both sources offer one
  task automatic check_streams_held(input int cycles);
    longint accepted_a;
    longint accepted_b;
    bit offered;
    accepted_a = source_accepted[0];
    accepted_b = source_accepted[1];
    offered = 1'b0;
    repeat (cycles) begin
      @(posedge clk);
      offered = offered || source_valid[0] === 1'b1 || source_valid[1] === 1'b1;
    end
    if (source_accepted[0] != accepted_a || source_accepted[1] != accepted_b)
      fail($sformatf("%0d A and %0d B beats were taken while STREAM_EN is 0", source_accepted[0] - accepted_a,
                     source_accepted[1] - accepted_b));
    if (!offered)
      fail("the bench offered no beat while checking STREAM_EN");
  endtask

  // Wait until both sources are inside a packet with a beat on offer
  task automatic wait_mid_packet(input int least_beats);
    longint start;
    longint accepted;
    start = cycle;
    accepted = source_accepted[0] + source_accepted[1];
    while (!(source_accepted[0] + source_accepted[1] - accepted >= least_beats && !source_last_tlast[0] && !source_last_tlast[1] &&
             source_valid[0] === 1'b1 && source_valid[1] === 1'b1) && cycle - start < 40000)
      @(negedge clk);
    if (cycle - start >= 40000)
      fail("both streams were never inside a packet together");
  endtask

  // Packet positions in the case memories
  function automatic int packet_last(input int stream, input int position);
    logic [259:0] beat;
    int index;
    index = position;
    beat = stream_beat(stream, index);
    while (beat[256] !== 1'b1) begin
      index++;
      beat = stream_beat(stream, index);
    end
    return index;
  endfunction

  function automatic int packet_start(input int stream, input int index, input int number);
    int position;
    position = (stream == 0) ? case_a_base[index] : case_b_base[index];
    repeat (number)
      position = packet_last(stream, position) + 1;
    return position;
  endfunction

  // Beats that a header promises: an occupancy beat and ceil(nnz / 16) value beats for each present tile
  function automatic int packet_promised(input int stream, input int header);
    logic [259:0] beat;
    logic [63:0] bitmap;
    int position;
    beat = stream_beat(stream, header);
    bitmap = beat[63:0];
    position = header + 1;
    for (int k = 0; k < 64; k++)
      if (bitmap[k]) begin
        beat = stream_beat(stream, position);
        position += 1 + (popcount256(beat[255:0]) + 15) / 16;
      end
    return position - header;
  endfunction

  function automatic longint taken_cycle(input int stream, input int index);
    return (stream == 0) ? a_taken_cycle[index] : b_taken_cycle[index];
  endfunction

  function automatic string input_name(input int stream);
    return (stream == 0) ? "A" : "B";
  endfunction

  function automatic string input_state(input int stream);
    string state;
    state = port_inside[stream] ? "held inside a packet" : "closed";
    return state;
  endfunction

  function automatic bit input_ready(input int stream);
    return ((stream == 0) ? s_axis_a_tready : s_axis_b_tready) === 1'b1;
  endfunction

  // Wait until a source has had every beat before its hold taken, with its input ready for 16 cycles
  task automatic wait_source_held(input int stream, input string what);
    longint start;
    int ready_run;
    start = cycle;
    ready_run = 0;
    while (ready_run < 16 && cycle - start < 20000) begin
      @(negedge clk);
      if (source_next[stream] == source_hold[stream] && input_ready(stream))
        ready_run++;
      else
        ready_run = 0;
    end
    if (ready_run < 16)
      fail($sformatf("%s: the %s input did not reach its hold with room (beat %0d, hold %0d)", what,
                     input_name(stream), source_next[stream], source_hold[stream]));
  endtask

  // Whether a source reaches its hold and its input then has room for 16 cycles, within 600 cycles
  task automatic wait_room(input int stream, output bit room);
    longint start;
    int ready_run;
    start = cycle;
    ready_run = 0;
    while (ready_run < 16 && cycle - start < 600) begin
      @(negedge clk);
      if (source_next[stream] == source_hold[stream] && input_ready(stream))
        ready_run++;
      else
        ready_run = 0;
    end
    room = ready_run >= 16;
  endtask

  // Same, but with the input ready in at least every other cycle, as when the engine still holds the last beat
  // because the values of a half-row run on into the beat that the source holds back
  task automatic wait_source_reached(input int stream, input string what);
    longint start;
    int ready_run;
    bit ready_previous;
    start = cycle;
    ready_run = 0;
    ready_previous = 1'b0;
    while (ready_run < 16 && cycle - start < 20000) begin
      @(negedge clk);
      if (source_next[stream] == source_hold[stream] && (input_ready(stream) || ready_previous))
        ready_run++;
      else
        ready_run = 0;
      ready_previous = input_ready(stream);
    end
    if (ready_run < 16)
      fail($sformatf("%s: the %s input did not reach its hold with room (beat %0d, hold %0d)", what,
                     input_name(stream), source_next[stream], source_hold[stream]));
  endtask

  // Wait until the engine holds an input back inside a packet: a beat on offer and tready low for 64 cycles
  task automatic wait_engine_holds(input int stream, input string what);
    longint start;
    int low_run;
    start = cycle;
    low_run = 0;
    while (low_run < 64 && cycle - start < 20000) begin
      @(negedge clk);
      if (port_inside[stream] && source_valid[stream] === 1'b1 && !input_ready(stream))
        low_run++;
      else
        low_run = 0;
    end
    if (low_run < 64)
      fail($sformatf("%s: the engine never held the %s input back inside a packet", what, input_name(stream)));
  endtask

  // Wait until neither input has taken a beat for the given number of cycles
  task automatic wait_streams_settled(input int quiet);
    longint start;
    longint last;
    start = cycle;
    last = start;
    while (cycle - last < quiet && cycle - start < 60000) begin
      @(negedge clk);
      last = (port_last_accept[0] > port_last_accept[1]) ? port_last_accept[0] : port_last_accept[1];
      if (last < start)
        last = start;
    end
    if (cycle - last < quiet)
      fail("the inputs kept taking beats after STREAM_EN = 0");
  endtask

  // Wait until an input is between packets and has taken no beat for 32 cycles
  task automatic wait_closed(input int stream, input string what);
    longint start;
    start = cycle;
    while ((port_inside[stream] || cycle - port_last_accept[stream] < 32) && cycle - start < 20000)
      @(negedge clk);
    if (port_inside[stream])
      fail($sformatf("%s: the %s input never reached the end of its packet", what, input_name(stream)));
  endtask

  // Check that an input closed right after the given beat
  task automatic check_closed_after(input int stream, input int last, input string what);
    if (port_inside[stream] || source_next[stream] != last + 1)
      fail($sformatf("%s: the %s input stopped before beat %0d, expected it to close after beat %0d", what,
                     input_name(stream), source_next[stream], last));
  endtask

  // Wait until STREAM_EN = 0 has surely landed and the stop monitor watches
  task automatic wait_stop_sure();
    if ($realtime < stop_sure_time)
      #(stop_sure_time - $realtime);
    repeat (2)
      @(negedge clk);
    if (!stop_in_force)
      fail("STREAM_EN = 0 was not written or was overwritten");
  endtask

  // Write STREAM_EN = 0 and wait until it has surely landed
  task automatic stop_streams();
    write_control(32'h2);
    wait_stop_sure();
  endtask

  // STATUS comes from the latest snapshot: wait 22 ring_clk periods after the write done and 12 after the last beat
  // taken.
  task automatic check_status(input logic [31:0] expected, input string what);
    realtime trusted;
    trusted = port_last_accept_time + 12.0 * RING_PERIOD_NS + 2.0 * clk_period_ns;
    if (trusted < status_time)
      trusted = status_time;
    if ($realtime < trusted)
      #(trusted - $realtime);
    check_register(STATUS_ADDRESS, expected, {"STATUS ", what});
  endtask

  function automatic logic [31:0] closed_at_ports();
    return {30'd0, !port_inside[1], !port_inside[0]};
  endfunction

  // After STREAM_EN = 0 each input ends its packet and closes, or stays inside a packet that the engine holds back
  task automatic check_stream_stop(input int expected, input string what);
    logic [31:0] closed;
    wait_streams_settled(300);
    for (int s = 0; s < 2; s++)
      if (port_inside[s])
        for (longint c = cycle - 300; c < cycle; c++)
          if (ready_history[s][c % HISTORY]) begin
            fail($sformatf("%s: the %s input stopped inside a packet although it had room", what, input_name(s)));
            break;
          end
    // The engine can hold back only an input whose packet waits for data of the other, stopped input
    if (port_inside[0] && port_inside[1])
      fail({what, ": both inputs stopped inside a packet"});
    closed = closed_at_ports();
    if (expected >= 0 && closed != expected)
      fail($sformatf("%s: inputs closed as %b, expected %b", what, closed[1:0], expected[1:0]));
    check_status(closed, what);
    note($sformatf("%s: STATUS %0d, A %s, B %s", what, closed, input_state(0), input_state(1)));
  endtask

  // Ready pattern over a span of cycles: 2 when high in every cycle, 1 when high in every other cycle, 0 otherwise
  function automatic int ready_kind(input int stream, input longint first, input longint last);
    bit every;
    bit alternate;
    every = 1'b1;
    alternate = 1'b1;
    for (longint c = first; c <= last; c++) begin
      every &= ready_history[stream][c % HISTORY];
      if (c > first)
        alternate &= ready_history[stream][c % HISTORY] != ready_history[stream][(c - 1) % HISTORY];
    end
    return every ? 2 : (alternate ? 1 : 0);
  endfunction

  function automatic string kind_name(input int kind);
    return (kind == 2) ? "high in every cycle" : ((kind == 1) ? "high in every other cycle" : "irregular");
  endfunction

  // An input held inside its packet keeps after landing the tready that its room gave it before the write of
  // STREAM_EN = 0, which is every cycle once the engine has drained its beats.
  task automatic check_ready_kept(input int stream, input bit drained, input string what);
    int kind_before;
    int kind_after;
    longint first;
    kind_before = ready_kind(stream, control_taken_cycle - 16, control_taken_cycle - 1);
    @(negedge clk);
    first = cycle;
    repeat (24)
      @(negedge clk);
    kind_after = ready_kind(stream, first, cycle - 1);
    if (!port_inside[stream] || first < stop_sure_cycle || !stop_in_force)
      fail($sformatf("%s: the %s input is not inside a packet with STREAM_EN = 0 in force", what, input_name(stream)));
    else if (kind_before == 0 || (drained && kind_before != 2))
      fail($sformatf("%s: the %s input had no steady room before the stop (tready %s)", what, input_name(stream),
                     kind_name(kind_before)));
    else if (kind_after != kind_before)
      fail($sformatf("%s: tready of the %s input is %s after landing, but was %s before the stop", what,
                     input_name(stream), kind_name(kind_after), kind_name(kind_before)));
  endtask

  // An input with room and an idle source is ready in every cycle
  task automatic check_ready_every(input int stream, input string what);
    longint first;
    @(negedge clk);
    first = cycle;
    repeat (24)
      @(negedge clk);
    if (ready_kind(stream, first, cycle - 1) != 2)
      fail($sformatf("%s: the %s input is not ready in every cycle", what, input_name(stream)));
  endtask

  // Beats of a packet taken after landing follow at full rate wherever the engine has room, so some of them are
  // taken in consecutive cycles.
  task automatic check_full_rate(input int stream, input int first, input int last, input longint after,
                                 input string what);
    int pairs;
    int beats;
    pairs = 0;
    beats = 0;
    for (int n = first; n <= last; n++)
      if (taken_cycle(stream, n) > after) begin
        beats++;
        if (n > first && taken_cycle(stream, n) == taken_cycle(stream, n - 1) + 1)
          pairs++;
      end
    if (beats < 2 || pairs == 0)
      fail($sformatf("%s: %0d beats of the %s input after landing, none taken right after the one before", what,
                     beats, input_name(stream)));
  endtask

  // Engine running after power-up
  task automatic check_running();
    check_register(ID_ADDRESS, ID_VALUE, "ID");
    poll_register(CONFIG_ACTIVE_ADDRESS, CONTROL_RESET, "CONFIG_ACTIVE");
    check_register(STATUS_ADDRESS, 32'h0, "STATUS while running");
  endtask

  // Stop scenario run after the main test
  string stop_option = "";
  int stop_seed = 0;
  bit chained = 1'b0;

  // Return the bench and the engine to their power-up state before a stop scenario that follows the main test
  // The scenario's random streams restart from its own seed, and the draws that the ring phase and the power-up
  // take in a run of its own are taken here too, so the scenario offers the same traffic.
  task automatic restart_for_stop();
    int burn;

    // Quiet sources, an empty sink and an idle ring
    @(negedge clk);
    source_next = '{0, 0};
    source_stop = '{0, 0};
    source_gap_percent = '{0, 0};
    source_switch_after = '{0, 0};
    source_pending_next = '{0, 0};
    source_pending_stop = '{0, 0};
    source_clear_user = '{1'b0, 1'b0};
    source_junk = '{1'b0, 1'b0};
    source_replace = '{1'b1, 1'b1};
    source_hold = '{NO_HOLD, NO_HOLD};
    sink_next = 0;
    sink_stop = 0;
    sink_drop_percent = 0;
    sink_stall_cycles = 0;
    sink_hold = 0;
    ring_tx_gap_percent = 0;
    ring_ready_drop_percent = 0;
    ring_junk = 1'b0;
    test_mode = 1'b0;
    ring_wait_sent();
    ring_flush('1, '1);

    // Both resets at their minimum lengths
    ring_truncation_allowed = 1'b1;
    @(posedge clk);
    #(clk_period_ns * 0.5);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(core_reset_ns);
        rst_n = 1'b1;
      end
      begin
        #(ring_reset_ns);
        ring_rst_n = 1'b1;
      end
    join
    ring_flush('1, '1);
    ring_truncation_allowed = 1'b0;

    // Bookkeeping of the main test
    first_accept_cycle = -1;
    control_taken_cycle = -1;
    control_active_time = 0.0;
    status_time = 0.0;
    sweep_delay_least = 0;
    sweep_delay_most = 0;
    if (stop_written || port_inside[0] || port_inside[1])
      fail("the stop monitor kept state through both resets");

    // Random streams of the scenario
    for (int n = 0; n < 8; n++)
      random_state[n] = mix64(64'(stop_seed) * 64'd8 + 64'(n)) | 64'h1;
    for (int n = 0; n < 4; n++)
      burn = below(RANDOM_TEST, 2);
    note($sformatf("both resets applied after the main test, stop scenario seed %0d", stop_seed));

    // Registers back at their reset values
    check_register(CONTROL_ADDRESS, CONTROL_RESET, "CONTROL after both resets");
    check_register(SCRATCH_ADDRESS, 32'h0, "SCRATCH after both resets");
    poll_register(PRODUCTS_ADDRESS, 32'h0, "PRODUCTS after both resets");
    check_register(C_TILES_ADDRESS, 32'h0, "C_TILES after both resets");
    check_register(A_ROWS_ADDRESS, 32'h0, "A_ROWS after both resets");
    check_register(ERRORS_ADDRESS, 32'h0, "ERRORS after both resets");
  endtask

  // Power-up with quiet inputs
  task automatic power_up();
    if (chained) begin
      restart_for_stop();
      return;
    end
    #(150.0 + 20.0 * fraction(RANDOM_TEST));
    if (draw(RANDOM_TEST) % 2 == 0) begin
      rst_n = 1'b1;
      #(3.0 * fraction(RANDOM_TEST));
      ring_rst_n = 1'b1;
    end else begin
      ring_rst_n = 1'b1;
      #(3.0 * fraction(RANDOM_TEST));
      rst_n = 1'b1;
    end
    note("resets released");
  endtask

  // Tests
  task automatic test_workload();
    int index;
    real rate;
    load_case("workload", index);
    if (index < 0)
      return;
    power_up();
    set_traffic(0, 0, 0);
    first_accept_cycle = -1;
    run_case(index);
    rate = real'(case_products[index]) / real'(last_c_cycle - first_accept_cycle + 1);
    note($sformatf("%0d products in %0d cycles", case_products[index], last_c_cycle - first_accept_cycle + 1));
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE products_per_cycle %.3f", rate);
    $display("FIGURE rbus_latency_cycles %0d", rbus_latency);
    if (rbus_latency != 2)
      fail($sformatf("rbus latency is %0d cycles", rbus_latency));
    check_counters(index);
  endtask

  task automatic test_backpressure();
    int index;
    int a_gap;
    int b_gap;
    int c_drop;
    load_case(case_option == "" ? "workload" : case_option, index);
    if (index < 0)
      return;
    power_up();
    a_gap = 15 + below(RANDOM_TEST, 25);
    b_gap = 15 + below(RANDOM_TEST, 25);
    c_drop = 10 + below(RANDOM_TEST, 20);
    void'($value$plusargs("a_gap=%d", a_gap));
    void'($value$plusargs("b_gap=%d", b_gap));
    void'($value$plusargs("c_drop=%d", c_drop));
    void'($value$plusargs("c_stall=%d", sink_stall_cycles));
    set_traffic(a_gap, b_gap, c_drop);
    ring_ready_drop_percent = 20;
    note($sformatf("gaps A %0d%%, B %0d%%, C drops %0d%%", source_gap_percent[0], source_gap_percent[1],
                   sink_drop_percent));
    run_case(index);
    check_counters(index);
  endtask

  task automatic test_directed();
    string names [12];
    int index [12];
    logic [31:0] products;
    int tiles;
    int rows;
    int malformed;
    products = 0;
    tiles = 0;
    rows = 0;
    malformed = 0;
    names = '{"restart", "dense", "empty", "fp_special", "revisit", "slot_reuse", "capacity", "malformed", "fp_align",
              "fp_round_overflow", "b_ahead", "pointer_race"};
    foreach (names[n])
      load_case(names[n], index[n]);
    if (errors != 0)
      return;
    power_up();
    traffic_for_run();
    foreach (names[n]) begin
      run_case(index[n]);
      products += case_products[index[n]];
      tiles += case_c_beats[index[n]] / 32;
      rows += case_a_rows[index[n]];
      malformed += case_errors[index[n]];
      check_totals(products, tiles, rows, malformed);
    end
    note("counters checked after every case");
  endtask

  task automatic test_core_reset();
    string names [4];
    int traffic;
    int after [4];
    int resets;
    names = '{"restart", "empty", "revisit", "dense"};
    load_case("workload", traffic);
    foreach (names[n])
      load_case(names[n], after[n]);
    if (errors != 0)
      return;
    power_up();
    for (int round = 0; round < 4; round++) begin
      set_traffic(10, 10, 10);
      start_case(traffic);
      wait_mid_packet(60 + below(RANDOM_TEST, 300));
      note($sformatf("core reset %0d in mid-packet (A beat %0d, B beat %0d of the workload)", round,
                     source_next[0] - case_a_base[traffic], source_next[1] - case_b_base[traffic]));
      resets = core_resets;
      fork
        core_reset_pulse();
        begin
          // Once the reset has acted, one stream keeps offering its old beats and the other restarts at once.
          wait (core_resets > resets);
          repeat (4)
            @(negedge clk);
          switch_source(round % 2, after[round], 1 + below(RANDOM_TEST, 12));
          switch_source(1 - round % 2, after[round], 0);
          expect_case(after[round]);
        end
      join
      @(posedge clk);
      if (source_valid[0] !== 1'b1 || source_valid[1] !== 1'b1)
        fail("the bench offered no beat in the first cycle after the reset");
      note($sformatf("reset released, case %s follows", case_name[after[round]]));
      wait_case(after[round], 60000);
      note($sformatf("case %s: %0d C beats compared", case_name[after[round]], case_c_beats[after[round]]));
      check_counters(after[round]);
    end
    note($sformatf("reduction bus checked in %0d cycles", rbus_checks));
  endtask

  task automatic test_ring_reset();
    int traffic;
    logic [31:0] scratch;
    logic [47:0] write_message;
    logic [47:0] read_message;
    longint sent;
    load_case("workload", traffic);
    if (errors != 0)
      return;
    power_up();
    ring_ready_drop_percent = 10;
    set_traffic(10, 10, 10);
    start_case(traffic);
    for (int round = 0; round < 3; round++) begin
      scratch = draw(RANDOM_TEST) | 32'h1;
      ring_write(SCRATCH_ADDRESS, scratch);
      check_register(SCRATCH_ADDRESS, scratch, "SCRATCH");
      write_message = ring_message(OP_WRITE, 6'd0, CONTROL_ADDRESS, 32'h2);
      read_message = ring_message(OP_READ, 6'd0, ID_ADDRESS, 32'h0);
      @(negedge ring_clk);
      sent = ring_tx_pushed;
      if (round == 0) begin
        // Cut a request on its way in, with the write just done and its reply on the way out
        ring_push(write_message);
        ring_push(read_message);
        while (ring_tx_accepted < sent + 7 + below(RANDOM_TEST, 5))
          @(posedge ring_clk);
        note($sformatf("ring reset with %0d request bytes taken", ring_tx_accepted - sent));
      end else if (round == 1) begin
        // Cut a reply on its way out
        ring_push(read_message);
        while (ring_rx_length < 1 + below(RANDOM_TEST, 5))
          @(posedge ring_clk);
        note($sformatf("ring reset with %0d reply bytes sent", ring_rx_length));
      end else begin
        // Reset an idle ring during a stop
        write_control(32'h2);
        check_stream_stop(-1, "stop before a ring reset");
        check_streams_held(200);
        note("ring reset during a stop");
      end
      ring_truncation_allowed = 1'b1;
      ring_reset_pulse();
      ring_wait_sent();
      ring_flush(ring_message(OP_WRITE_DONE, 6'd0, CONTROL_ADDRESS, 32'h2), ring_message(OP_READ_DONE, 6'd0, ID_ADDRESS, ID_VALUE));
      ring_truncation_allowed = 1'b0;
      note($sformatf("ring reset released, %0d messages cut at ring_out so far", ring_truncated));

      // Configuration back at reset values, taken by the core
      check_register(CONTROL_ADDRESS, CONTROL_RESET, "CONTROL");
      check_register(SCRATCH_ADDRESS, 32'h0, "SCRATCH");
      check_register(ID_ADDRESS, ID_VALUE, "ID");
      poll_register(CONFIG_ACTIVE_ADDRESS, CONTROL_RESET, "CONFIG_ACTIVE");
      poll_register(STATUS_ADDRESS, 32'h0, "STATUS");
      if (sink_next >= sink_stop)
        fail("the workload ended before the last ring reset");
    end
    wait_case(traffic, 60000);
    note($sformatf("case %s: %0d C beats compared", case_name[traffic], case_c_beats[traffic]));
    check_counters(traffic);
    ring_write(SCRATCH_ADDRESS, ~scratch);
    check_register(SCRATCH_ADDRESS, ~scratch, "SCRATCH");
  endtask

  task automatic test_both_resets();
    int job;
    logic [31:0] value;
    logic [47:0] write_message;
    realtime offset;
    load_case("fp_special", job);
    if (errors != 0)
      return;

    // Random start: junk on every input while both resets are held for their minimum
    source_junk = '{1'b1, 1'b1};
    ring_junk = 1'b1;
    fork
      begin
        #(core_reset_ns);
        rst_n = 1'b1;
      end
      begin
        #(ring_reset_ns);
        ring_rst_n = 1'b1;
      end
    join
    repeat (below(RANDOM_TEST, 20))
      @(posedge clk);
    @(negedge clk);
    source_junk = '{1'b0, 1'b0};
    @(negedge ring_clk);
    ring_junk = 1'b0;
    note("both resets released after their minimum lengths from a random start");
    check_register(ID_ADDRESS, ID_VALUE, "ID");
    check_register(CONTROL_ADDRESS, CONTROL_RESET, "CONTROL");
    check_register(SCRATCH_ADDRESS, 32'h0, "SCRATCH");
    poll_register(CONFIG_ACTIVE_ADDRESS, CONTROL_RESET, "CONFIG_ACTIVE");
    check_register(PRODUCTS_ADDRESS, 32'h0, "PRODUCTS");
    run_case(job);
    check_counters(job);

    // Both resets in each half ring cycle of a configuration transfer
    for (int step = 0; step < 26; step++) begin
      value = (step % 2 == 0) ? 32'h2 : 32'h1;
      write_message = ring_message(OP_WRITE, 6'd0, CONTROL_ADDRESS, value);
      ring_push(write_message);
      ring_wait_sent();
      offset = RING_PERIOD_NS * (real'(step) + fraction(RANDOM_TEST)) / 2.0;
      #(offset);
      ring_truncation_allowed = 1'b1;
      both_resets_pulse();
      ring_flush(ring_message(OP_WRITE_DONE, 6'd0, CONTROL_ADDRESS, value), '1);
      ring_truncation_allowed = 1'b0;
      note($sformatf("both resets %.1f ns after a write of CONTROL = %0d", offset, value));
      check_register(CONTROL_ADDRESS, CONTROL_RESET, "CONTROL");
      poll_register(CONFIG_ACTIVE_ADDRESS, CONTROL_RESET, "CONFIG_ACTIVE");
      run_case(job);
      check_counters(job);
    end

    // Core reset across a counter snapshot transfer, in steps of a few clk cycles
    for (int step = 0; step < 16; step++) begin
      offset = clk_period_ns * real'(7 * step + below(RANDOM_TEST, 7));
      fork
        begin
          #(offset);
          core_reset_pulse();
        end
        begin
          for (int n = 0; n < 5; n++) begin
            ring_read(PRODUCTS_ADDRESS, value);
            if (value !== case_products[job] && value !== 32'h0)
              fail($sformatf("PRODUCTS reads %h across a core reset, expected %h or 0", value, case_products[job]));
            ring_read(CONFIG_ACTIVE_ADDRESS, value);
            if (value !== CONTROL_RESET && value !== 32'h0)
              fail($sformatf("CONFIG_ACTIVE reads %h across a core reset, expected 3 or 0", value));
          end
        end
      join
      note($sformatf("core reset %.1f ns into counter reads", offset));
      poll_register(PRODUCTS_ADDRESS, 32'h0, "PRODUCTS");
      run_case(job);
      check_counters(job);
    end
  endtask

  task automatic test_ring();
    int job;
    int other;
    int long_job;
    logic [31:0] scratch;
    logic [47:0] message;
    logic [47:0] expected [4];
    load_case("malformed", job);
    load_case("fp_special", other);
    load_case("slot_reuse", long_job);
    if (errors != 0)
      return;
    power_up();
    ring_tx_gap_percent = 20;
    ring_ready_drop_percent = 25;

    // Register map after reset
    check_register(ID_ADDRESS, ID_VALUE, "ID");
    check_register(CONTROL_ADDRESS, CONTROL_RESET, "CONTROL");
    check_register(SCRATCH_ADDRESS, 32'h0, "SCRATCH");
    poll_register(CONFIG_ACTIVE_ADDRESS, CONTROL_RESET, "CONFIG_ACTIVE");
    check_register(PRODUCTS_ADDRESS, 32'h0, "PRODUCTS");
    check_register(C_TILES_ADDRESS, 32'h0, "C_TILES");
    check_register(A_ROWS_ADDRESS, 32'h0, "A_ROWS");
    check_register(ERRORS_ADDRESS, 32'h0, "ERRORS");
    check_register(STATUS_ADDRESS, 32'h0, "STATUS");
    check_register(8'h05, 32'h0, "unmapped register 05");
    check_register(8'hFF, 32'h0, "unmapped register FF");

    // Writes
    scratch = draw(RANDOM_TEST);
    ring_write(SCRATCH_ADDRESS, scratch);
    check_register(SCRATCH_ADDRESS, scratch, "SCRATCH");
    ring_write(ID_ADDRESS, ~ID_VALUE);
    check_register(ID_ADDRESS, ID_VALUE, "ID after a write");
    ring_write(PRODUCTS_ADDRESS, 32'h1234);
    check_register(PRODUCTS_ADDRESS, 32'h0, "PRODUCTS after a write");
    ring_write(STATUS_ADDRESS, 32'h3);
    check_register(STATUS_ADDRESS, 32'h0, "STATUS after a write");
    ring_write(8'h20, 32'hFFFF_FFFF);
    check_register(8'h20, 32'h0, "unmapped register 20 after a write");
    ring_write(CONTROL_ADDRESS, 32'hFFFF_FFFF);
    check_register(CONTROL_ADDRESS, CONTROL_RESET, "CONTROL after writing ones");
    note("register map checked");

    // Requests for other nodes and done messages pass through
    for (int n = 0; n < 4; n++) begin
      logic [5:0] hop;
      logic [1:0] op;
      hop = 6'(1 + below(RANDOM_TEST, 63));
      op = 2'(n);
      message = ring_message(op, (op >= OP_WRITE_DONE) ? 6'(below(RANDOM_TEST, 64)) : hop, 8'(draw(RANDOM_TEST)),
                             draw(RANDOM_TEST));
      ring_push(message);
      expected[n] = (op >= OP_WRITE_DONE) ? message : {message[47:6], message[5:0] - 6'd1};
    end
    for (int n = 0; n < 4; n++)
      ring_expect(expected[n], $sformatf("passing message %0d", n));
    message = ring_message(OP_WRITE, 6'd1, CONTROL_ADDRESS, 32'h0);
    ring_push(message);
    ring_expect(ring_message(OP_WRITE, 6'd0, CONTROL_ADDRESS, 32'h0), "write for the next node");
    check_register(CONTROL_ADDRESS, CONTROL_RESET, "CONTROL after a write for another node");
    note("pass-through checked");

    // Back-to-back requests for this node
    ring_push(ring_message(OP_READ, 6'd0, ID_ADDRESS, 32'h0));
    ring_push(ring_message(OP_WRITE, 6'd0, SCRATCH_ADDRESS, 32'hA5A5_0F0F));
    ring_push(ring_message(OP_READ, 6'd0, SCRATCH_ADDRESS, 32'h0));
    ring_expect(ring_message(OP_READ_DONE, 6'd0, ID_ADDRESS, ID_VALUE), "first of three requests");
    ring_expect(ring_message(OP_WRITE_DONE, 6'd0, SCRATCH_ADDRESS, 32'hA5A5_0F0F), "second of three requests");
    ring_expect(ring_message(OP_READ_DONE, 6'd0, SCRATCH_ADDRESS, 32'hA5A5_0F0F), "third of three requests");

    // A cut message and stray bytes are dropped
    ring_push_bytes({1'b1, OP_WRITE, 6'd0});
    ring_push_bytes({1'b0, SCRATCH_ADDRESS});
    ring_push_bytes(9'h011);
    ring_push(ring_message(OP_READ, 6'd0, SCRATCH_ADDRESS, 32'h0));
    ring_expect(ring_message(OP_READ_DONE, 6'd0, SCRATCH_ADDRESS, 32'hA5A5_0F0F), "read after a cut message");
    ring_push_bytes(9'h022);
    ring_push_bytes(9'h033);
    ring_push(ring_message(OP_READ, 6'd0, ID_ADDRESS, 32'h0));
    ring_expect(ring_message(OP_READ_DONE, 6'd0, ID_ADDRESS, ID_VALUE), "read after stray bytes");
    ring_wait_sent();
    repeat (30)
      @(posedge ring_clk);
    if (ring_rx_queue.size() != 0)
      fail("the ring sent more messages than requested");
    note("cut messages checked");

    // Counters after a case with malformed packets
    traffic_for_run();
    run_case(job);
    check_counters(job);

    // COUNT_EN off: counters hold
    write_control(32'h1);
    check_config_active(32'h1);
    run_case(other);
    check_counters(job);
    write_control(CONTROL_RESET);
    check_config_active(CONTROL_RESET);

    // STREAM_EN off: B ends column 0 and both inputs then take no beat
    start_case(long_job);
    while (source_next[1] - case_b_base[long_job] < 100)
      @(posedge clk);
    write_control(32'h2);
    check_stream_stop(3, "stop with B inside column 0");
    check_closed_after(1, packet_last(1, case_b_base[long_job]), "stop with B inside column 0");
    check_streams_held(400);
    check_config_active(32'h2);
    note($sformatf("streams stopped with STREAM_EN = 0 at B beat %0d", source_next[1] - case_b_base[long_job]));
    write_control(CONTROL_RESET);
    wait_case(long_job, 40000);
    #(12.0 * RING_PERIOD_NS);
    check_register(PRODUCTS_ADDRESS, case_products[job] + case_products[long_job], "PRODUCTS");

    // Test mode: the reset pins reach the logic without synchronizers, and the engine still works
    @(negedge clk);
    test_mode = 1'b1;
    ring_truncation_allowed = 1'b1;
    both_resets_pulse();
    ring_flush('1, '1);
    ring_truncation_allowed = 1'b0;
    note("both resets in test mode");
    check_register(CONTROL_ADDRESS, CONTROL_RESET, "CONTROL in test mode");
    poll_register(CONFIG_ACTIVE_ADDRESS, CONTROL_RESET, "CONFIG_ACTIVE in test mode");
    run_case(other);
    check_counters(other);
  endtask

  task automatic test_config_cut();
    int job;
    logic [31:0] value;
    realtime offset;
    load_case("fp_special", job);
    if (errors != 0)
      return;
    power_up();
    run_case(job);
    for (int step = 0; step < 26; step++) begin
      value = (step % 2 == 0) ? 32'h2 : 32'h3;
      ring_push(ring_message(OP_WRITE, 6'd0, CONTROL_ADDRESS, value));
      ring_wait_sent();
      offset = RING_PERIOD_NS * (real'(step) + fraction(RANDOM_TEST)) / 2.0;
      #(offset);
      core_reset_pulse();
      ring_expect(ring_message(OP_WRITE_DONE, 6'd0, CONTROL_ADDRESS, value), "write cut by a core reset");
      note($sformatf("core reset %.1f ns after a write of CONTROL = %0d", offset, value));
      check_register(CONTROL_ADDRESS, value, "CONTROL");
      poll_register(CONFIG_ACTIVE_ADDRESS, value, "CONFIG_ACTIVE");
      if (value[0] == 1'b0) begin
        // The configuration landed with STREAM_EN = 0 after the reset, so both inputs are closed from the start
        check_register(STATUS_ADDRESS, 32'h3, "STATUS after a core reset with STREAM_EN = 0");
        start_case(job);
        check_streams_held(300);
        check_register(STATUS_ADDRESS, 32'h3, "STATUS with beats on offer");
        ring_write(CONTROL_ADDRESS, CONTROL_RESET);
        poll_register(CONFIG_ACTIVE_ADDRESS, CONTROL_RESET, "CONFIG_ACTIVE");
        wait_case(job, 20000);
      end else begin
        check_register(STATUS_ADDRESS, 32'h0, "STATUS after a core reset with STREAM_EN = 1");
        run_case(job);
      end
      check_counters(job);
    end
  endtask

  // Stop sweep
  // The test input holds back its tlast beat until a chosen offset from the write of STREAM_EN = 0 and sends the
  // next header right after it. The probe input waits between packets with its source idle and room in the engine,
  // so its tready falls exactly in the cycle after landing, which shows the landing cycle at the port.
  localparam int SWEEP_EARLY = 0;
  localparam int SWEEP_HEADER = 1;
  localparam int SWEEP_TLAST = 2;
  localparam int SWEEP_LATE = 3;

  longint sweep_delay_least = 0;
  longint sweep_delay_most = 0;

  function automatic string sweep_name(input int kind);
    case (kind)
      SWEEP_EARLY: return "header before the landing cycle";
      SWEEP_HEADER: return "header in the landing cycle";
      SWEEP_TLAST: return "tlast in the landing cycle";
      default: return "tlast after the landing cycle";
    endcase
  endfunction

  // Boundaries the sweep may use: the next packet is a row with J = 0, or a column of row 0
  function automatic bit sweep_boundary(input int test, input int index, input int header);
    if (test == 0)
      return header < case_a_base[index] + case_a_beats[index] && a_memory[header][95:80] == 16'd0;
    return header < case_b_base[index] + case_b_beats[index] &&
           b_memory[header][79:64] < a_memory[case_a_base[index]][95:80];
  endfunction

  task automatic sweep_step(input int test, input int index, input int offset, output longint delay,
                            output int kind);
    int probe;
    int last_index;
    int closing;
    longint written;
    longint offer_cycle;
    longint landing;
    longint tlast_cycle;
    longint closing_cycle;
    realtime executed;
    realtime landed;
    bit header_taken;
    bit ready;
    string what;
    probe = 1 - test;
    last_index = source_hold[test];
    delay = -1;
    kind = SWEEP_LATE;
    what = $sformatf("stop sweep on %s at offset %0d", input_name(test), offset);

    // Write STREAM_EN = 0 and offer the tlast beat at the offset
    ring_push(ring_message(OP_WRITE, 6'd0, CONTROL_ADDRESS, 32'h2));
    ring_wait_sent();
    written = control_taken_cycle;
    offer_cycle = written + offset;
    @(negedge clk);
    if (cycle > offer_cycle - 1)
      fail($sformatf("%s: cycle %0d is past the cycle to offer tlast", what, cycle));
    while (cycle < offer_cycle - 1)
      @(negedge clk);
    source_hold[test] = NO_HOLD;
    ring_expect(ring_message(OP_WRITE_DONE, 6'd0, CONTROL_ADDRESS, 32'h2), "write of CONTROL");
    control_active_time = control_taken_time + 22.0 * RING_PERIOD_NS;
    status_time = $realtime + 22.0 * RING_PERIOD_NS;
    wait_stop_sure();
    wait_streams_settled(64);

    // Landing cycle from the probe, whose tready is high up to it and low from the next cycle on
    landing = -1;
    for (longint c = written - 16; c < cycle - 1 && landing < 0; c++)
      if (!ready_history[probe][c % HISTORY])
        landing = c - 1;
    if (landing < written || landing >= stop_sure_cycle) begin
      fail($sformatf("%s: no landing seen between the write (cycle %0d) and the surely-landed cycle %0d (tready of %s fell after cycle %0d)",
                     what, written, stop_sure_cycle, input_name(probe), landing));
      return;
    end
    delay = landing - written;
    for (longint c = landing + 1; c < cycle - 1; c++)
      if (ready_history[probe][c % HISTORY]) begin
        fail($sformatf("%s: tready of the probe input high again in cycle %0d after landing", what, c));
        break;
      end

    // The node executes the write one ring_clk edge after it takes the last byte, and the value lands two to ten
    // ring_clk periods later.
    executed = control_taken_time + RING_PERIOD_NS;
    landed = edge_history[(landing - 1) % HISTORY];
    if (landed < executed + 2.0 * RING_PERIOD_NS - 0.001 || landed > executed + 10.0 * RING_PERIOD_NS + 0.001)
      fail($sformatf("%s: the value landed %.3f ns after the node executed the write", what, landed - executed));
    if (sweep_delay_least == 0 || delay < sweep_delay_least)
      sweep_delay_least = delay;
    if (delay > sweep_delay_most)
      sweep_delay_most = delay;

    // Test input against the landing cycle: tlast is taken as offered, since the input has room and is inside its
    // packet, and the next header only while STREAM_EN = 1 still decides tready
    tlast_cycle = taken_cycle(test, last_index);
    if (source_next[test] <= last_index || tlast_cycle < offer_cycle) begin
      fail($sformatf("%s: the tlast beat was never taken", what));
      return;
    end
    if (tlast_cycle != offer_cycle)
      fail($sformatf("%s: tlast offered in cycle %0d with landing in cycle %0d was taken only in cycle %0d", what,
                     offer_cycle, landing, tlast_cycle));
    header_taken = source_next[test] > last_index + 1;
    if (header_taken && tlast_cycle >= landing)
      fail($sformatf("%s: tlast taken in cycle %0d, landing in cycle %0d, and the next header was taken", what,
                     tlast_cycle, landing));
    if (!header_taken && tlast_cycle < landing)
      fail($sformatf("%s: tlast taken in cycle %0d, landing in cycle %0d, and the next header was not taken", what,
                     tlast_cycle, landing));
    if (header_taken && taken_cycle(test, last_index + 1) != tlast_cycle + 1)
      fail($sformatf("%s: the next header was taken in cycle %0d, not right after tlast", what,
                     taken_cycle(test, last_index + 1)));
    closing = header_taken ? packet_last(test, last_index + 1) : last_index;
    check_closed_after(test, closing, what);
    if (header_taken)
      check_full_rate(test, last_index + 1, closing, landing, what);

    // tready of the test input stays high inside the packet while its source waits, and falls right after tlast
    closing_cycle = taken_cycle(test, closing);
    for (longint c = landing + 1; c < cycle - 1; c++) begin
      ready = ready_history[test][c % HISTORY];
      if (c > closing_cycle && ready) begin
        fail($sformatf("%s: tready of the test input high in cycle %0d after its tlast beat in cycle %0d", what, c,
                       closing_cycle));
        break;
      end
      if (!header_taken && c <= closing_cycle && !ready) begin
        fail($sformatf("%s: tready of the test input low in cycle %0d inside its packet with room", what, c));
        break;
      end
    end
    if (header_taken)
      kind = (tlast_cycle + 1 == landing) ? SWEEP_HEADER : SWEEP_EARLY;
    else
      kind = (tlast_cycle == landing) ? SWEEP_TLAST : SWEEP_LATE;
    note($sformatf("%s: landing %0d cycles after the write, %s, closed after beat %0d", what, delay, sweep_name(kind),
                   closing - ((test == 0) ? case_a_base[index] : case_b_base[index])));
    check_status(32'h3, "with both inputs stopped");
  endtask

  // Sweep one input until every position of tlast and header against the landing cycle has been seen
  task automatic sweep_phase(input int test, input int index);
    bit seen [4];
    int offsets [4];
    longint delay;
    int kind;
    int target;
    int offset;
    int steps;
    int skips;
    bit room;
    int probe;
    probe = 1 - test;
    seen = '{default: 1'b0};
    offsets = '{-2, -1, 0, 2};
    delay = -1;
    steps = 0;
    while (!(seen[0] && seen[1] && seen[2] && seen[3]) && steps < 12 &&
           sweep_boundary(test, index, source_hold[test] + 1)) begin
      target = SWEEP_LATE;
      for (int k = 3; k >= 0; k--)
        if (!seen[k])
          target = k;
      offset = (delay < 0) ? 60 : int'(delay) + offsets[target];
      sweep_step(test, index, offset, delay, kind);
      seen[kind] = 1'b1;
      steps++;
      if (seen[0] && seen[1] && seen[2] && seen[3])
        break;

      // Reopen with the test input held before its next tlast beat
      // The engine keeps the beat before a tlast beat when a row of values runs on into it, so such a packet is
      // passed over for the next one, where the input drains and has room.
      source_hold[test] = packet_last(test, source_next[test]);
      write_control(CONTROL_RESET);
      skips = 0;
      wait_room(test, room);
      while (!room && skips < 4 && sweep_boundary(test, index, packet_last(test, source_hold[test] + 1) + 1)) begin
        source_hold[test] = packet_last(test, source_hold[test] + 1);
        skips++;
        note($sformatf("stop sweep on %s: no room before a tlast beat, held before the next one", input_name(test)));
        wait_room(test, room);
      end
      wait_source_held(test, "stop sweep");
      wait_source_held(probe, "stop sweep");
    end
    for (int k = 0; k < 4; k++)
      if (!seen[k])
        fail($sformatf("stop sweep on %s: no stop with the %s in %0d steps", input_name(test), sweep_name(k), steps));
    note($sformatf("stop sweep on %s done in %0d steps, the probe %s input closed at its boundary", input_name(test),
                   steps, input_name(probe)));
  endtask

  task automatic test_stop_boundary();
    int job;
    load_case("stream_stop", job);
    if (errors != 0)
      return;
    power_up();
    check_running();

    // A boundaries, with B idle before column 0
    start_case(job);
    source_hold[0] = packet_last(0, packet_start(0, job, 1));
    source_hold[1] = packet_start(1, job, 0);
    wait_source_held(0, "stop sweep");
    wait_source_held(1, "stop sweep");
    note("stop sweep on A, with B idle before column 0");
    sweep_phase(0, job);

    // B boundaries, with A idle between its rows once it has taken the row on offer
    source_hold[0] = packet_last(0, source_next[0]) + 1;
    source_hold[1] = packet_last(1, source_next[1]);
    write_control(CONTROL_RESET);
    wait_source_held(0, "stop sweep");
    wait_source_held(1, "stop sweep");
    note("stop sweep on B, with A idle between its rows");
    sweep_phase(1, job);
    note($sformatf("landing seen %0d to %0d cycles after the node took the write", sweep_delay_least,
                   sweep_delay_most));

    // Rest of the case
    source_hold = '{NO_HOLD, NO_HOLD};
    write_control(CONTROL_RESET);
    wait_case(job, 60000);
    note($sformatf("case %s: %0d C beats compared", case_name[job], case_c_beats[job]));
    check_counters(job);
  endtask

  // Stop while the engine holds one input back with a full skid entry, and let the other input free it
  task automatic skid_stop(input int held, input int waiting, input int waiting_header, input int held_header,
                           input string what);
    stop_streams();
    for (longint c = control_taken_cycle; c <= stop_sure_cycle; c++)
      if (ready_history[held][c % HISTORY]) begin
        fail($sformatf("%s: %s_tready rose before STREAM_EN = 0 had surely landed, so the skid entry was not full",
                       what, (held == 0) ? "s_axis_a" : "s_axis_b"));
        break;
      end
    check_ready_kept(waiting, 1'b1, what);

    // The waiting input ends its packet, then the held input gets room and ends its own at full rate
    source_hold[waiting] = packet_last(waiting, waiting_header) + 1;
    wait_closed(waiting, what);
    wait_closed(held, what);
    check_closed_after(waiting, packet_last(waiting, waiting_header), what);
    check_closed_after(held, packet_last(held, held_header), what);
    if (taken_cycle(held, packet_last(held, held_header)) <= stop_sure_cycle)
      fail($sformatf("%s: the held input ended its packet before the stop was in force", what));
    check_full_rate(held, held_header, packet_last(held, held_header), stop_sure_cycle, what);
    check_full_rate(waiting, waiting_header, packet_last(waiting, waiting_header), stop_sure_cycle, what);
    check_status(32'h3, what);
    note($sformatf("%s: both inputs closed at their packet ends", what));
  endtask

  task automatic test_stop_skid();
    int job;
    load_case("stream_stop", job);
    if (errors != 0)
      return;
    power_up();
    check_running();

    // B column 12 waits for row 13, which A holds back
    start_case(job);
    source_hold[0] = packet_start(0, job, 13) + 2;
    wait_source_held(0, "B skid");
    wait_engine_holds(1, "B skid");
    note("B held with a full skid entry inside column 12, A inside row 13");
    skid_stop(1, 0, packet_start(0, job, 13), packet_start(1, job, 12), "stop with the B skid entry full");

    // A row 18 waits for a resident row to retire while B holds back column 13
    source_hold[0] = NO_HOLD;
    source_hold[1] = packet_start(1, job, 13) + 2;
    write_control(CONTROL_RESET);
    wait_source_held(1, "A skid");
    wait_engine_holds(0, "A skid");
    note("A held with a full skid entry inside row 18, B inside column 13");
    skid_stop(0, 1, packet_start(1, job, 13), packet_start(0, job, 18), "stop with the A skid entry full");

    source_hold = '{NO_HOLD, NO_HOLD};
    write_control(CONTROL_RESET);
    wait_case(job, 60000);
    note($sformatf("case %s: %0d C beats compared", case_name[job], case_c_beats[job]));
    check_counters(job);
  endtask

  // Core reset with both inputs inside a packet, then STREAM_EN = 0 while the inputs discard their old packets
  task automatic test_stop_restart();
    int job;
    int header [2];
    int resets;
    longint released;
    load_case("stream_stop", job);
    if (errors != 0)
      return;
    power_up();
    check_running();
    start_case(job);
    header[0] = packet_start(0, job, 1);
    header[1] = packet_start(1, job, 1);
    source_hold[0] = header[0] + 2;
    source_hold[1] = header[1] + 2;
    wait_source_held(0, "restart");
    wait_source_held(1, "restart");
    note("core reset with A inside row 1 and B inside column 1");

    // After the reset each source sends one more beat of its old packet, the rest of it and one more old packet
    // without the marker, then the case from its start.
    resets = core_resets;
    fork
      core_reset_pulse();
      begin
        wait (core_resets > resets);
        @(negedge clk);
        for (int s = 0; s < 2; s++) begin
          source_hold[s] = header[s] + 3;
          switch_source(s, job, packet_last(s, packet_last(s, header[s]) + 1) - (header[s] + 2) + 1);
        end
        expect_case(job);
      end
    join
    released = cycle;
    @(posedge clk);
    if (source_valid[0] !== 1'b1 || source_valid[1] !== 1'b1)
      fail("the bench offered no beat in the first cycle after the reset");
    wait_source_held(0, "restart");
    wait_source_held(1, "restart");
    for (int s = 0; s < 2; s++)
      if (taken_cycle(s, header[s] + 2) - released > 120)
        fail($sformatf("the %s input took its first beat %0d cycles after the reset", input_name(s),
                       taken_cycle(s, header[s] + 2) - released));

    // Each input takes its old packet up to tlast and closes
    stop_streams();
    check_ready_kept(0, 1'b1, "A in its old packet after STREAM_EN = 0");
    check_ready_kept(1, 1'b1, "B in its old packet after STREAM_EN = 0");
    source_hold = '{NO_HOLD, NO_HOLD};
    wait_streams_settled(64);
    check_full_rate(0, header[0] + 3, packet_last(0, header[0]), stop_sure_cycle, "A old packet after STREAM_EN = 0");
    check_full_rate(1, header[1] + 3, packet_last(1, header[1]), stop_sure_cycle, "B old packet after STREAM_EN = 0");
    check_closed_after(0, packet_last(0, header[0]), "stop during the restart");
    check_closed_after(1, packet_last(1, header[1]), "stop during the restart");
    check_status(32'h3, "with both old packets ended");
    note("both inputs closed at the end of their old packets");

    // The old packet after the stop is still discarded, and the case starts at the marker
    write_control(CONTROL_RESET);
    wait_case(job, 60000);
    note($sformatf("case %s: %0d C beats compared", case_name[job], case_c_beats[job]));
    check_counters(job);
  endtask

  // Stop with one input inside a malformed packet and let it go: it closes right after the beat with tlast
  task automatic malformed_stop(input int stream, input int header, input int last, input string what);
    wait_source_reached(0, what);
    wait_source_reached(1, what);
    stop_streams();
    check_ready_kept(stream, 1'b0, what);
    source_hold[stream] = NO_HOLD;
    wait_streams_settled(64);
    check_closed_after(stream, last, what);
    check_closed_after(1 - stream, source_hold[1 - stream] - 1, what);
    check_status(32'h3, what);
    note($sformatf("%s: %0d beats, %0d promised by the header, closed after the beat with tlast", what,
                   last - header + 1, packet_promised(stream, header)));
  endtask

  task automatic test_stop_malformed();
    int job;
    int header;
    int last;
    int promised;
    load_case("malformed", job);
    if (errors != 0)
      return;
    power_up();
    check_running();

    // A row 0 ends early, B waits at its first header
    start_case(job);
    header = packet_start(0, job, 0);
    last = packet_last(0, header);
    if (last - header + 1 >= packet_promised(0, header))
      fail("case malformed: A row 0 does not end early");
    source_hold[0] = header + 2;
    source_hold[1] = packet_start(1, job, 0);
    malformed_stop(0, header, last, "A tlast early");

    // A row 1 lacks tlast on its last beat
    header = packet_start(0, job, 1);
    promised = packet_promised(0, header);
    last = packet_last(0, header);
    if (last - header + 1 <= promised)
      fail("case malformed: A row 1 has its tlast");
    source_hold[0] = header + promised - 1;
    source_hold[1] = packet_start(1, job, 2);
    write_control(CONTROL_RESET);
    malformed_stop(0, header, last, "A tlast missing");

    // B column 3 ends early, A waits at row 3
    header = packet_start(1, job, 3);
    last = packet_last(1, header);
    if (last - header + 1 >= packet_promised(1, header))
      fail("case malformed: B column 3 does not end early");
    source_hold[0] = packet_start(0, job, 3);
    source_hold[1] = header + 2;
    write_control(CONTROL_RESET);
    malformed_stop(1, header, last, "B tlast early");

    // B column 4 lacks tlast on its last beat
    header = packet_start(1, job, 4);
    promised = packet_promised(1, header);
    last = packet_last(1, header);
    if (last - header + 1 <= promised)
      fail("case malformed: B column 4 has its tlast");
    source_hold[1] = header + promised - 1;
    write_control(CONTROL_RESET);
    malformed_stop(1, header, last, "B tlast missing");

    source_hold = '{NO_HOLD, NO_HOLD};
    write_control(CONTROL_RESET);
    wait_case(job, 60000);
    note($sformatf("case %s: %0d C beats compared", case_name[job], case_c_beats[job]));
    check_counters(job);
  endtask

  task automatic test_stop_toggle();
    int job;
    int header [2];
    int last;
    bit consecutive;
    load_case("stream_stop", job);
    if (errors != 0)
      return;
    power_up();
    check_running();
    start_case(job);
    header[0] = packet_start(0, job, 1);
    header[1] = packet_start(1, job, 0);
    source_hold[0] = header[0] + 2;
    source_hold[1] = header[1] + 2;
    wait_source_held(0, "toggle");
    wait_source_held(1, "toggle");

    // STREAM_EN = 0: both inputs inside their packets keep tready high while their sources wait
    stop_streams();
    check_ready_kept(0, 1'b1, "A after STREAM_EN = 0");
    check_ready_kept(1, 1'b1, "B after STREAM_EN = 0");
    check_status(32'h0, "with both inputs inside their packets");

    // STREAM_EN = 1 lands before the boundary: A ends row 1 and goes on into row 2 as if no stop had been asked for
    write_control(CONTROL_RESET);
    if ($realtime < control_taken_time + 12.0 * RING_PERIOD_NS)
      #(control_taken_time + 12.0 * RING_PERIOD_NS - $realtime);
    last = packet_last(0, header[0]);
    source_hold[0] = last + 3;
    wait_source_held(0, "toggle");
    consecutive = 1'b0;
    for (int n = header[0] + 2; n + 1 < source_hold[0]; n++)
      consecutive |= taken_cycle(0, n + 1) == taken_cycle(0, n) + 1;
    if (!consecutive)
      fail("A took no two beats in consecutive cycles after STREAM_EN = 1");
    if (taken_cycle(0, last + 1) != taken_cycle(0, last) + 1)
      fail($sformatf("STREAM_EN = 1 before the boundary: the header of row 2 was taken %0d cycles after tlast",
                     taken_cycle(0, last + 1) - taken_cycle(0, last)));
    check_status(32'h0, "after STREAM_EN = 1 before the boundary");
    note("STREAM_EN = 1 before the boundary: row 1 ended and row 2 followed at once");

    // STREAM_EN = 0 again: a new stop, and each input closes at the end of its packet
    stop_streams();
    check_ready_kept(0, 1'b1, "A after the second STREAM_EN = 0");
    source_hold = '{NO_HOLD, NO_HOLD};
    wait_streams_settled(64);
    check_closed_after(0, packet_last(0, last + 1), "second stop");
    check_closed_after(1, packet_last(1, header[1]), "second stop");
    check_full_rate(0, last + 1, packet_last(0, last + 1), stop_sure_cycle, "A after the second STREAM_EN = 0");
    check_status(32'h3, "after the second stop");
    check_streams_held(200);
    note("second stop: both inputs closed at the end of their packets");

    // STREAM_EN = 0 and 1 back to back while the case runs: whether or not the 0 lands, the case completes
    write_control(CONTROL_RESET);
    while (source_next[1] < packet_start(1, job, 6))
      @(negedge clk);
    ring_push(ring_message(OP_WRITE, 6'd0, CONTROL_ADDRESS, 32'h2));
    ring_push(ring_message(OP_WRITE, 6'd0, CONTROL_ADDRESS, CONTROL_RESET));
    ring_expect(ring_message(OP_WRITE_DONE, 6'd0, CONTROL_ADDRESS, 32'h2), "write of CONTROL = 2");
    ring_expect(ring_message(OP_WRITE_DONE, 6'd0, CONTROL_ADDRESS, CONTROL_RESET), "write of CONTROL = 3");
    control_active_time = control_taken_time + 22.0 * RING_PERIOD_NS;
    status_time = $realtime + 22.0 * RING_PERIOD_NS;
    check_config_active(CONTROL_RESET);
    check_status(32'h0, "after STREAM_EN = 0 and 1 back to back");
    note("STREAM_EN = 0 and 1 written back to back");
    wait_case(job, 60000);
    note($sformatf("case %s: %0d C beats compared", case_name[job], case_c_beats[job]));
    check_counters(job);
  endtask

  // One input stopped, the other inside a packet that waits for the stopped input's data
  task automatic held_stop(input int held, input string what);
    logic [31:0] closed;
    stop_streams();
    closed = (held == 0) ? 32'h2 : 32'h1;
    check_status(closed, what);
    check_streams_held(1500);
    check_status(closed, {what, ", 1500 cycles later"});
    if (!port_inside[held] || port_inside[1 - held])
      fail($sformatf("%s: expected the %s input inside a packet and the other one closed", what, input_name(held)));
    note($sformatf("%s: the stop does not complete, STATUS stays %0d", what, closed));
  endtask

  task automatic test_stop_held();
    int job;
    load_case("stream_stop", job);
    if (errors != 0)
      return;
    power_up();
    check_running();

    // A closes before row 13, and B column 12 waits for that row
    start_case(job);
    source_hold[0] = packet_start(0, job, 13);
    wait_source_held(0, "held B");
    wait_engine_holds(1, "held B");
    held_stop(1, "B column 12 waits for row 13");

    // STREAM_EN = 1 completes column 12, then B closes before column 13 and A row 18 waits for a row to retire
    source_hold[0] = NO_HOLD;
    source_hold[1] = packet_start(1, job, 13);
    write_control(CONTROL_RESET);
    wait_source_held(1, "held A");
    wait_engine_holds(0, "held A");
    held_stop(0, "A row 18 waits for four resident rows");

    source_hold = '{NO_HOLD, NO_HOLD};
    write_control(CONTROL_RESET);
    wait_case(job, 60000);
    note($sformatf("case %s: %0d C beats compared", case_name[job], case_c_beats[job]));
    check_counters(job);
  endtask

  // Restart a case after a core reset, with the sources offering beats from the first cycle after it
  task automatic core_reset_restart(input int job, input bit write_after, output longint released);
    int resets;
    resets = core_resets;
    fork
      begin
        core_reset_pulse();
        if (write_after)
          ring_push(ring_message(OP_WRITE, 6'd0, CONTROL_ADDRESS, CONTROL_RESET));
      end
      begin
        wait (core_resets > resets);
        @(negedge clk);
        source_hold = '{NO_HOLD, NO_HOLD};
        switch_source(0, job, 0);
        switch_source(1, job, 0);
        expect_case(job);
      end
    join
    released = cycle;
    @(posedge clk);
    if (source_valid[0] !== 1'b1 || source_valid[1] !== 1'b1)
      fail("the bench offered no beat in the first cycle after the reset");
  endtask

  task automatic test_stop_core_reset();
    int job;
    longint released;
    longint accepted;
    load_case("stream_stop", job);
    if (errors != 0)
      return;
    power_up();
    check_running();

    // Core reset while A is still inside row 1 and B has stopped
    start_case(job);
    source_hold[0] = packet_start(0, job, 1) + 2;
    source_hold[1] = packet_start(1, job, 1);
    wait_source_held(0, "core reset stop");
    wait_source_held(1, "core reset stop");
    stop_streams();
    check_ready_kept(0, 1'b1, "A inside row 1 after STREAM_EN = 0");
    check_status(32'h2, "with A inside row 1 and B stopped");
    note("core reset in the middle of a stop");
    core_reset_restart(job, 1'b0, released);

    // The configuration lands with STREAM_EN = 0, so both inputs stay closed from the start
    check_streams_held(400);
    poll_register(STATUS_ADDRESS, 32'h3, "STATUS after a core reset during a stop");
    check_register(CONFIG_ACTIVE_ADDRESS, 32'h2, "CONFIG_ACTIVE after a core reset during a stop");
    check_streams_held(100);
    note("both inputs stayed closed after the reset");
    write_control(CONTROL_RESET);
    wait_case(job, 60000);
    note($sformatf("case %s: %0d C beats compared", case_name[job], case_c_beats[job]));
    check_counters(job);

    // Core reset with both inputs inside a packet, and STREAM_EN = 1 written right after it
    start_case(job);
    source_hold[0] = packet_start(0, job, 1) + 2;
    source_hold[1] = packet_start(1, job, 1) + 2;
    wait_source_held(0, "core reset stop");
    wait_source_held(1, "core reset stop");
    stop_streams();
    check_status(32'h0, "with both inputs inside a packet");
    note("core reset in the middle of a stop, then a write of STREAM_EN = 1");
    accepted = port_accepted[0] + port_accepted[1];
    core_reset_restart(job, 1'b1, released);
    ring_expect(ring_message(OP_WRITE_DONE, 6'd0, CONTROL_ADDRESS, CONTROL_RESET), "write of CONTROL after a reset");
    while (port_accepted[0] + port_accepted[1] == accepted && cycle - released < 400)
      @(negedge clk);
    if (port_accepted[0] + port_accepted[1] == accepted)
      fail("no beat was taken within 400 cycles of a write of STREAM_EN = 1 after the core reset");
    wait_case(job, 60000);
    note($sformatf("case %s: %0d C beats compared", case_name[job], case_c_beats[job]));
    check_counters(job);
  endtask

  // Ring reset at its minimum length, with requests waiting at ring_in from the release on
  task automatic ring_reset_with(input logic [47:0] first, input logic [47:0] second, input int count);
    longint sent;
    int edges;
    @(posedge ring_clk);
    #(RING_PERIOD_NS * (0.2 + 0.6 * fraction(RANDOM_TEST)));
    ring_rst_n = 1'b0;
    #(ring_reset_ns);
    sent = ring_tx_accepted;
    ring_push(first);
    if (count > 1)
      ring_push(second);
    ring_rst_n = 1'b1;

    // The node takes its first byte at the fifth edge after the release, the sixth after a metastable stage
    edges = 0;
    while (ring_tx_accepted == sent && edges < 12) begin
      @(posedge ring_clk);
      edges++;
      #(0.1);
    end
    if (edges < 5 || edges > 6)
      fail($sformatf("the first byte after a ring reset was taken at ring_clk edge %0d after the offered", edges));
  endtask

  task automatic test_stop_ring_reset();
    int job;
    logic [47:0] message;
    bit ok;
    longint accepted;
    longint released;
    load_case("stream_stop", job);
    if (errors != 0)
      return;
    power_up();
    check_running();

    // A inside row 1, B stopped after column 0 with the header of column 1 on offer
    start_case(job);
    source_hold[0] = packet_start(0, job, 1) + 2;
    source_hold[1] = packet_start(1, job, 1);
    wait_source_held(0, "ring reset stop");
    wait_source_held(1, "ring reset stop");
    stop_streams();
    check_ready_kept(0, 1'b1, "A inside row 1 after STREAM_EN = 0");
    check_status(32'h2, "with A inside row 1 and B stopped");
    source_hold[1] = packet_start(1, job, 2);
    check_streams_held(100);

    // Ring reset, with reads of ID and STATUS from the first edge after it
    note("ring reset in the middle of a stop");
    accepted = port_accepted[1];
    ring_reset_with(ring_message(OP_READ, 6'd0, ID_ADDRESS, 32'h0), ring_message(OP_READ, 6'd0, STATUS_ADDRESS, 32'h0), 2);
    released = cycle;
    ring_expect(ring_message(OP_READ_DONE, 6'd0, ID_ADDRESS, ID_VALUE), "read of ID right after a ring reset");
    ring_pop(message, ok);
    if (!ok || message[15:0] != {STATUS_ADDRESS, OP_READ_DONE, 6'd0} || (message[47:16] != 0 && message[47:16] != 2))
      fail({"read of STATUS right after a ring reset: ", show_message(message)});
    note($sformatf("STATUS right after the ring reset reads %0d", message[47:16]));

    // CONTROL = 3 reaches the core again: the stop is abandoned and B takes column 1
    while (port_accepted[1] == accepted && cycle - released < 400)
      @(negedge clk);
    if (port_accepted[1] == accepted)
      fail("the B input did not reopen within 400 cycles of the ring reset");
    check_ready_every(0, "A inside row 1 after the ring reset");
    check_register(CONTROL_ADDRESS, CONTROL_RESET, "CONTROL after a ring reset");
    poll_register(CONFIG_ACTIVE_ADDRESS, CONTROL_RESET, "CONFIG_ACTIVE after a ring reset");
    poll_register(STATUS_ADDRESS, 32'h0, "STATUS after a ring reset");
    wait_source_held(1, "ring reset stop");
    note("both inputs reopened after the ring reset");

    // B inside column 2, then a ring reset during the stop and a write of STREAM_EN = 0 right after it
    source_hold[1] = packet_start(1, job, 2) + 2;
    wait_source_held(1, "ring reset stop");
    stop_streams();
    check_status(32'h0, "with both inputs inside a packet");
    note("ring reset in the middle of a stop, then a write of STREAM_EN = 0");
    ring_reset_with(ring_message(OP_WRITE, 6'd0, CONTROL_ADDRESS, 32'h2), '0, 1);
    ring_expect(ring_message(OP_WRITE_DONE, 6'd0, CONTROL_ADDRESS, 32'h2), "write of CONTROL after a ring reset");
    control_active_time = control_taken_time + 22.0 * RING_PERIOD_NS;
    status_time = $realtime + 22.0 * RING_PERIOD_NS;
    wait_stop_sure();
    source_hold[0] = packet_last(0, packet_start(0, job, 1)) + 1;
    source_hold[1] = packet_last(1, packet_start(1, job, 2)) + 1;
    wait_streams_settled(64);
    check_closed_after(0, source_hold[0] - 1, "stop after a ring reset");
    check_closed_after(1, source_hold[1] - 1, "stop after a ring reset");
    check_status(32'h3, "with both inputs stopped after a ring reset");
    check_register(CONTROL_ADDRESS, 32'h2, "CONTROL");
    check_config_active(32'h2);
    note("both inputs stopped again after the ring reset");

    source_hold = '{NO_HOLD, NO_HOLD};
    write_control(CONTROL_RESET);
    wait_case(job, 60000);
    note($sformatf("case %s: %0d C beats compared", case_name[job], case_c_beats[job]));
    check_counters(job);
  endtask

  // Watchdog
  task automatic watchdog();
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run did not finish in %.0f us", watchdog_us));
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic run_named(input string name);
    if (name == "workload")
      test_workload();
    else if (name == "backpressure")
      test_backpressure();
    else if (name == "directed")
      test_directed();
    else if (name == "core_reset")
      test_core_reset();
    else if (name == "ring_reset")
      test_ring_reset();
    else if (name == "both_resets")
      test_both_resets();
    else if (name == "ring")
      test_ring();
    else if (name == "config_cut")
      test_config_cut();
    else if (name == "stop_boundary")
      test_stop_boundary();
    else if (name == "stop_skid")
      test_stop_skid();
    else if (name == "stop_restart")
      test_stop_restart();
    else if (name == "stop_malformed")
      test_stop_malformed();
    else if (name == "stop_toggle")
      test_stop_toggle();
    else if (name == "stop_held")
      test_stop_held();
    else if (name == "stop_core_reset")
      test_stop_core_reset();
    else if (name == "stop_ring_reset")
      test_stop_ring_reset();
    else
      fail({"unknown test ", name});
  endtask

  task automatic run_test();
    int main_errors;
    run_named(test_name);
    main_errors = errors;

    // Stop scenario after a main test that passed
    if (stop_option != "") begin
      repeat (20)
        @(posedge clk);
      if (main_errors != 0) begin
        fail({"stop scenario ", stop_option, " not run, because the main test failed"});
      end else begin
        note($sformatf("main test passed in %0d cycles", cycle));
        chained = 1'b1;
        test_name = {"stop_", stop_option};
        run_named(test_name);
        note($sformatf("stop scenario: %0d errors", errors - main_errors));
      end
    end
    repeat (20)
      @(posedge clk);
    if (rbus_checks == 0)
      fail("the reduction bus was never checked");
    note($sformatf("%0d C beats taken in %0d cycles, stop monitor watched %0d cycles, %0d errors", sink_beats, cycle,
                   stop_watched, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Options, clocks and the test
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_option));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("stop=%s", stop_option));
    stop_seed = seed + 10;
    void'($value$plusargs("stop_seed=%d", stop_seed));
    backpressure = $test$plusargs("backpressure");
    if ($value$plusargs("period_ns=%f", clk_period_ns) == 0 || clk_period_ns <= 0.0)
      clk_period_ns = 1.111;
    for (int n = 0; n < 8; n++)
      random_state[n] = mix64(64'(seed) * 64'd8 + 64'(n)) | 64'h1;
    ring_phase_ns = RING_PERIOD_NS * fraction(RANDOM_TEST);
    core_reset_ns = (real'(CORE_RESET_CLK_CYCLES) * clk_period_ns > real'(CORE_RESET_RING_CYCLES) * RING_PERIOD_NS) ?
        real'(CORE_RESET_CLK_CYCLES) * clk_period_ns : real'(CORE_RESET_RING_CYCLES) * RING_PERIOD_NS;
    ring_reset_ns = real'(RING_RESET_RING_CYCLES) * RING_PERIOD_NS;
    $display("spgemm_tb: test %s, seed %0d, clk %.3f ns, ring_clk %.1f ns at phase %.3f ns", test_name, seed,
             clk_period_ns, RING_PERIOD_NS, ring_phase_ns);
    if (stop_option != "")
      $display("spgemm_tb: stop scenario %s follows, seed %0d", stop_option, stop_seed);
    fork
      drive_clk();
      drive_ring_clk();
      watchdog();
      run_test();
    join_none
  end

endmodule
