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
  localparam logic [7:0] PRODUCTS_ADDRESS = 8'h10;
  localparam logic [7:0] C_TILES_ADDRESS = 8'h11;
  localparam logic [7:0] A_ROWS_ADDRESS = 8'h12;
  localparam logic [7:0] ERRORS_ADDRESS = 8'h13;
  localparam logic [31:0] ID_VALUE = 32'h5347_0108;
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
        if (!source_junk[s])
          source_next[s]++;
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
        if (source_next[s] < source_stop[s] && !chance(s == 0 ? RANDOM_A : RANDOM_B, source_gap_percent[s])) begin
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

  // Power-up with quiet inputs
  task automatic power_up();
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
    string names [11];
    int index [11];
    logic [31:0] products;
    int tiles;
    int rows;
    int malformed;
    products = 0;
    tiles = 0;
    rows = 0;
    malformed = 0;
    names = '{"restart", "dense", "empty", "fp_special", "revisit", "slot_reuse", "capacity", "malformed", "fp_align",
              "fp_round_overflow", "b_ahead"};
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
        // Reset an idle ring while STREAM_EN = 0 holds the streams
        write_control(32'h2);
        check_streams_held(200);
        note("ring reset while the streams are held");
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
    check_register(8'h04, 32'h0, "unmapped register 04");
    check_register(8'hFF, 32'h0, "unmapped register FF");

    // Writes
    scratch = draw(RANDOM_TEST);
    ring_write(SCRATCH_ADDRESS, scratch);
    check_register(SCRATCH_ADDRESS, scratch, "SCRATCH");
    ring_write(ID_ADDRESS, ~ID_VALUE);
    check_register(ID_ADDRESS, ID_VALUE, "ID after a write");
    ring_write(PRODUCTS_ADDRESS, 32'h1234);
    check_register(PRODUCTS_ADDRESS, 32'h0, "PRODUCTS after a write");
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

    // STREAM_EN off: no beat is taken, also inside a packet
    start_case(long_job);
    while (source_next[1] - case_b_base[long_job] < 100)
      @(posedge clk);
    write_control(32'h2);
    check_streams_held(400);
    check_config_active(32'h2);
    note($sformatf("streams held with STREAM_EN = 0 at B beat %0d", source_next[1] - case_b_base[long_job]));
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
        start_case(job);
        check_streams_held(300);
        ring_write(CONTROL_ADDRESS, CONTROL_RESET);
        poll_register(CONFIG_ACTIVE_ADDRESS, CONTROL_RESET, "CONFIG_ACTIVE");
        wait_case(job, 20000);
      end else begin
        run_case(job);
      end
      check_counters(job);
    end
  endtask

  // Watchdog
  task automatic watchdog();
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run did not finish in %.0f us", watchdog_us));
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic run_test();
    if (test_name == "workload")
      test_workload();
    else if (test_name == "backpressure")
      test_backpressure();
    else if (test_name == "directed")
      test_directed();
    else if (test_name == "core_reset")
      test_core_reset();
    else if (test_name == "ring_reset")
      test_ring_reset();
    else if (test_name == "both_resets")
      test_both_resets();
    else if (test_name == "ring")
      test_ring();
    else if (test_name == "config_cut")
      test_config_cut();
    else
      fail({"unknown test ", test_name});
    repeat (20)
      @(posedge clk);
    if (rbus_checks == 0)
      fail("the reduction bus was never checked");
    note($sformatf("%0d C beats taken, %0d errors", sink_beats, errors));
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
    fork
      drive_clk();
      drive_ring_clk();
      watchdog();
      run_test();
    join_none
  end

endmodule
