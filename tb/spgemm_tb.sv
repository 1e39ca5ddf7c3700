// SpGEMM engine testbench

`timescale 1ns/1ps

module spgemm_tb;

  import spgemm_pkg::LANES;

  // Case storage
  localparam int A_DEPTH = 8192;
  localparam int B_DEPTH = 16384;
  localparam int C_DEPTH = 16384;
  localparam int CASES = 24;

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

  // Minimum reset lengths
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
  localparam int HISTORY = 32768;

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
  real ring_period_ns = 10.0;
  real ring_phase_ns = 0.0;
  bit ring_vary = 1'b0;
  real watchdog_us = 800.0;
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

  // Packet map of a well-formed case: beat kinds, rows and the column pairs they make
  localparam byte KIND_HEADER = 0;
  localparam byte KIND_OCCUPANCY = 1;
  localparam byte KIND_VALUE = 2;
  bit case_mapped [CASES];
  int case_columns [CASES];
  byte a_kind [A_DEPTH];
  byte b_kind [B_DEPTH];
  int a_header_of [A_DEPTH];
  int b_header_of [B_DEPTH];
  int a_columns [A_DEPTH];
  int a_columns_before [A_DEPTH];
  int a_lines_through [A_DEPTH];
  int a_entries_through [A_DEPTH];
  int a_row_end [A_DEPTH];
  int b_column_number [B_DEPTH];
  int b_row_header [B_DEPTH];
  int b_column_beats [B_DEPTH];
  int b_column_tiles [B_DEPTH];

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

  // Map the packets of a case, or mark it unmapped where a packet is malformed or a row overflows
  // A stored tile takes ceil(nnz / 16) lines and one bitmap entry, and the compute beats of a pair are two for each
  // A nonzero of a matching tile.
  task automatic map_case(input int index);
    int position;
    int stop;
    int column_position;
    int column_stop;
    int header;
    int column_header;
    int count;
    int need;
    int lines;
    int entries;
    int columns;
    int beats;
    int row_nonzeros [64];
    logic [63:0] bitmap;
    logic [63:0] column_bitmap;
    position = case_a_base[index];
    stop = position + case_a_beats[index];
    column_position = case_b_base[index];
    column_stop = column_position + case_b_beats[index];
    columns = 0;
    case_mapped[index] = 1'b0;
    while (position < stop) begin

      // Map the row header and tiles
      header = position;
      bitmap = a_memory[header][63:0];
      a_kind[header] = KIND_HEADER;
      a_header_of[header] = header;
      a_columns[header] = int'(a_memory[header][95:80]);
      a_columns_before[header] = columns;
      a_lines_through[header] = 0;
      a_entries_through[header] = 0;
      lines = 0;
      entries = 0;
      position++;
      for (int k = 0; k < 64; k++) begin
        row_nonzeros[k] = 0;
        if (!bitmap[k])
          continue;
        if (position >= stop || a_memory[position - 1][256])
          return;
        count = popcount256(a_memory[position][255:0]);
        need = (count + 15) / 16;
        if (lines + need > 256)
          return;
        if (count != 0) begin
          lines += need;
          entries++;
          row_nonzeros[k] = count;
        end
        for (int n = position; n <= position + need && n < stop; n++) begin
          a_kind[n] = (n == position) ? KIND_OCCUPANCY : KIND_VALUE;
          a_header_of[n] = header;
          a_lines_through[n] = lines;
          a_entries_through[n] = entries;
        end
        position += 1 + need;
      end
      if (position > stop || !a_memory[position - 1][256] || (position - 1 > header && a_memory[header][256]))
        return;

      // Pair the columns of the row
      for (int j = 0; j < a_columns[header]; j++) begin
        if (column_position >= column_stop)
          return;
        column_header = column_position;
        column_bitmap = b_memory[column_header][63:0];
        b_kind[column_header] = KIND_HEADER;
        b_header_of[column_header] = column_header;
        b_column_number[column_header] = columns + j;
        b_row_header[column_header] = header;
        b_column_tiles[column_header] = 0;
        beats = 0;
        column_position++;
        for (int k = 0; k < 64; k++) begin
          if (!column_bitmap[k])
            continue;
          if (column_position >= column_stop || b_memory[column_position - 1][256])
            return;
          need = (popcount256(b_memory[column_position][255:0]) + 15) / 16;
          for (int n = column_position; n <= column_position + need && n < column_stop; n++) begin
            b_kind[n] = (n == column_position) ? KIND_OCCUPANCY : KIND_VALUE;
            b_header_of[n] = column_header;
          end
          b_column_tiles[column_header]++;
          if (bitmap[k])
            beats += 2 * row_nonzeros[k];
          column_position += 1 + need;
        end
        if (column_position > column_stop || !b_memory[column_position - 1][256] ||
            (column_position - 1 > column_header && b_memory[column_header][256]))
          return;
        b_column_beats[column_header] = beats;
      end
      a_row_end[header] = (a_columns[header] > 0) ? column_position - 1 : -1;
      columns += a_columns[header];
    end
    if (column_position != column_stop)
      return;
    case_mapped[index] = 1'b1;
    case_columns[index] = columns;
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

  // The ring clock runs at a random phase to the core clock, and a new period takes effect at a rising edge.
  task automatic drive_ring_clk();
    realtime next_edge;
    real period;
    ring_clk = 1'b0;
    next_edge = ring_phase_ns;
    period = ring_period_ns;
    forever begin
      #(next_edge - $realtime);
      ring_clk = ~ring_clk;
      if (ring_clk)
        period = ring_period_ns;
      next_edge += period / 2.0;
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
        status_watch_end();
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
  // ring_out_first belongs to the node's logic, whose reset comes one edge after the one that clears
  // ring_out_ready and ring_out_valid, so it is checked from the edge after.
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_previous_level = 1'b1;
  bit ring_reset_acted = 1'b0;
  bit ring_logic_reset = 1'b0;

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
      if (ring_low_edges == 5)
        ring_logic_reset = 1'b1;
    end else if (ring_high_edges < 1_000_000)
      ring_high_edges++;
    ring_previous_level = ring_rst_n;
    quiet = ring_low_edges >= 4 && (!ring_rst_n || (ring_high_edges <= 3 && !test_mode));
    if (quiet && (ring_out_valid !== 1'b0 || ring_out_ready !== 1'b0))
      fail("ring_out_valid or ring_out_ready is not low while the ring is in reset");
    if (ring_reset_acted && (ring_rst_n || ring_low_edges >= 4) && $isunknown({ring_out_valid, ring_out_ready}))
      fail("ring_out_valid or ring_out_ready is unknown");
    if (ring_logic_reset && (ring_rst_n || ring_low_edges >= 5) && $isunknown(ring_out_first))
      fail("ring_out_first is unknown");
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
  longint c_taken_cycle [C_DEPTH];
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
      if (sink_next >= sink_stop) begin
        fail($sformatf("unexpected C beat, tuser %h", m_axis_c_tuser));
      end else begin
        compare_c(seen, sink_next);
        c_taken_cycle[sink_next] = cycle;
      end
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
  realtime ring_rx_first_time = 0.0;
  bit control_done_pending = 1'b0;
  realtime control_done_first_time = 0.0;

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
        ring_rx_first_time = $realtime;
      end else if (ring_rx_length == 0) begin
        fail("ring_out sent a byte outside a message");
      end else begin
        ring_rx_partial[8 * ring_rx_length +: 8] = ring_out_data;
        ring_rx_length++;
      end
      if (ring_rx_length == 6) begin
        ring_rx_queue.push_back(ring_rx_partial);
        ring_rx_length = 0;
        if (control_done_pending && ring_rx_partial[15:0] == {CONTROL_ADDRESS, OP_WRITE_DONE, 6'd0}) begin
          control_done_pending = 1'b0;
          control_done_first_time = ring_rx_first_time;
        end
      end
    end
    ring_in_ready <= !chance(RANDOM_RING_RX, ring_ready_drop_percent);
  end

  // Requests for this node as the node takes them
  // STREAM_EN = 0 has surely landed 12 ring_clk periods after the node took the last byte of the write. The node
  // executes a request at the next edge and the core holds a CONTROL write within 10 periods of that, and one period
  // is margin.
  logic [47:0] snoop_message = '0;
  int snoop_length = 0;
  longint control_taken_cycle = -1;
  realtime control_taken_time = 0.0;
  bit stop_written = 1'b0;
  realtime stop_sure_time = 0.0;
  bit execute_pending = 1'b0;
  bit control_pending = 1'b0;
  longint requests_executed = 0;
  realtime request_executed_time = 0.0;
  longint control_writes_executed = 0;
  realtime control_executed_time = 0.0;
  longint control_executed_cycle = -1;

  always @(posedge ring_clk) begin : control_snoop
    if (execute_pending && ring_rst_n === 1'b1) begin
      requests_executed++;
      request_executed_time = $realtime;
      if (control_pending) begin
        control_writes_executed++;
        control_executed_time = $realtime;
        control_executed_cycle = cycle;
      end
    end
    execute_pending = 1'b0;
    control_pending = 1'b0;
    if (ring_rst_n !== 1'b1) begin
      snoop_length = 0;
      stop_written = 1'b0;
      status_watch_end();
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
        execute_pending = snoop_message[7] == 1'b0 && snoop_message[5:0] == 6'd0;
        if (snoop_message[15:0] == {CONTROL_ADDRESS, OP_WRITE, 6'd0}) begin
          control_taken_cycle = cycle;
          control_taken_time = $realtime;
          control_pending = 1'b1;
          control_done_pending = 1'b1;
          if (snoop_message[16]) begin
            stop_written = 1'b0;
            status_watch_end();
          end else if (!stop_written) begin
            stop_written = 1'b1;
            stop_sure_time = $realtime + 12.0 * ring_period_ns;
          end
        end
      end
    end
  end

  // STATUS as read over the ring
  // B_CLOSED never comes without A_CLOSED, and while STREAM_EN = 0 is in force the bits only rise. Reads count for
  // the second rule from 22 ring_clk periods after the first byte of the write done, because an earlier snapshot
  // may still show the state from before the write.
  logic [31:0] status_watched = '0;
  bit status_watching = 1'b0;
  longint status_reads = 0;

  task automatic status_watch_end();
    status_watching = 1'b0;
    status_watched = '0;
  endtask

  task automatic status_check(input logic [31:0] value, input realtime executed);
    status_reads++;
    if (value !== 32'h0 && value !== 32'h1 && value !== 32'h3)
      fail($sformatf("STATUS reads %h, B_CLOSED without A_CLOSED or a bit that reads 0", value));
    if (!stop_written || control_done_pending || executed < control_done_first_time + 22.0 * ring_period_ns)
      return;
    if (status_watching && (value & status_watched) !== status_watched)
      fail($sformatf("STATUS fell from %h to %h while STREAM_EN = 0 is in force", status_watched, value));
    status_watching = 1'b1;
    status_watched = value;
  endtask

  // Stop monitor at the stream input ports
  // From the surely-landed time until STREAM_EN = 1 is written (or the ring reset pin), an input between packets
  // may have tready high only while the other input needs one more of its packets. B needs one while the A rows
  // whose headers were taken ask for more columns than B has begun, and A needs one while B has begun a column
  // whose A row has not ended at the port. Both sums are a little wider than the engine's own view, which lags the
  // ports. Packets follow the accepted tlast beats, the counts start at the restart marker, and a core reset leaves
  // both inputs between packets.
  bit port_inside [2] = '{1'b0, 1'b0};
  bit port_search [2] = '{1'b1, 1'b1};
  bit port_counted [2] = '{1'b0, 1'b0};
  longint port_accepted [2] = '{0, 0};
  longint port_last_accept [2] = '{0, 0};
  realtime port_last_accept_time = 0.0;
  longint columns_asked = 0;
  longint columns_arrived = 0;
  longint columns_begun = 0;
  longint columns_ended = 0;
  longint rows_begun = 0;
  int row_columns = 0;
  bit ready_history [2][HISTORY];
  bit valid_history [2][HISTORY];
  bit between_history [2][HISTORY];
  bit need_history [2][HISTORY];
  longint accepted_total [2][HISTORY];
  longint idle_total [2][HISTORY];
  longint stall_total [HISTORY];
  realtime edge_history [HISTORY];
  longint idle_count [2] = '{0, 0};
  longint stall_count = 0;
  bit stop_in_force = 1'b0;
  longint stop_sure_cycle = 0;
  longint stop_watched = 0;
  longint stop_extra_cycles = 0;

  function automatic bit input_needed(input int stream);
    return (stream == 0) ? columns_begun > columns_arrived : columns_asked > columns_begun;
  endfunction

  always @(posedge clk) begin : stop_monitor
    bit ready;
    bit valid;
    bit taken;
    bit stopped;
    bit header;
    logic [259:0] beat;
    string port;
    stopped = stop_written && $realtime >= stop_sure_time && core_reset_acted;
    if (stopped && !stop_in_force)
      stop_sure_cycle = cycle;
    stop_in_force = stopped;
    if (stopped)
      stop_watched++;
    edge_history[cycle % HISTORY] = $realtime;
    if (m_axis_c_tvalid === 1'b1 && m_axis_c_tready === 1'b0)
      stall_count++;
    stall_total[cycle % HISTORY] = stall_count;
    for (int s = 0; s < 2; s++) begin
      port = (s == 0) ? "s_axis_a" : "s_axis_b";
      ready = ((s == 0) ? s_axis_a_tready : s_axis_b_tready) === 1'b1;
      valid = ((s == 0) ? s_axis_a_tvalid : s_axis_b_tvalid) === 1'b1;
      taken = ready && valid;
      beat = (s == 0) ? {2'b00, s_axis_a_tuser, s_axis_a_tlast, s_axis_a_tdata} :
                        {2'b00, s_axis_b_tuser, s_axis_b_tlast, s_axis_b_tdata};
      need_history[s][cycle % HISTORY] = input_needed(s);
      if (stopped && ready && !port_inside[s] && rst_n === 1'b1) begin
        if (input_needed(s))
          stop_extra_cycles++;
        else if (taken)
          fail($sformatf("stop monitor: %s took a beat between packets with STREAM_EN = 0 in force and no need from the other input (cycle %0d)",
                         port, cycle));
        else
          fail($sformatf("stop monitor: %s_tready high between packets with STREAM_EN = 0 in force and no need from the other input (cycle %0d)",
                         port, cycle));
      end
      if (ready && !valid)
        idle_count[s]++;

      // Follow packets and columns from the restart marker
      if (taken) begin
        header = port_search[s] ? beat[257] === 1'b1 : !port_inside[s];
        if (header) begin
          port_search[s] = 1'b0;
          port_counted[s] = 1'b1;
          if (s == 0) begin
            rows_begun++;
            row_columns = int'(beat[95:80]);
            columns_asked += row_columns;
          end else begin
            columns_begun++;
          end
        end
        if (beat[256] === 1'b1 && port_counted[s]) begin
          port_counted[s] = 1'b0;
          if (s == 0)
            columns_arrived += row_columns;
          else
            columns_ended++;
        end
        port_inside[s] = beat[256] !== 1'b1;
        port_accepted[s]++;
        port_last_accept[s] = cycle;
        port_last_accept_time = $realtime;
      end
      if (rst_n !== 1'b1) begin
        port_inside[s] = 1'b0;
        port_search[s] = 1'b1;
        port_counted[s] = 1'b0;
      end
      ready_history[s][cycle % HISTORY] = ready;
      valid_history[s][cycle % HISTORY] = valid;
      between_history[s][cycle % HISTORY] = !port_inside[s];
      accepted_total[s][cycle % HISTORY] = port_accepted[s];
      idle_total[s][cycle % HISTORY] = idle_count[s];
    end
    if (rst_n !== 1'b1) begin
      rows_begun = 0;
      columns_asked = 0;
      columns_arrived = 0;
      columns_begun = 0;
      columns_ended = 0;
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

  // Read a register; the time at which the node executed the read is kept for STATUS.
  realtime read_executed_time = 0.0;

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    logic [47:0] message;
    bit ok;
    longint executed;
    executed = requests_executed;
    ring_push(ring_message(OP_READ, 6'd0, address, draw(RANDOM_TEST)));
    ring_pop(message, ok);
    value = message[47:16];
    read_executed_time = (requests_executed == executed + 1) ? request_executed_time : 0.0;
    if (!ok)
      fail($sformatf("no reply to a read of register %h", address));
    else if (message[7:0] !== {OP_READ_DONE, 6'd0} || message[15:8] !== address)
      fail($sformatf("read of register %h answered with %s", address, show_message(message)));
    else if (address == STATUS_ADDRESS)
      status_check(value, read_executed_time);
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
    if ($realtime < taken + 10.0 * ring_period_ns)
      #(taken + 10.0 * ring_period_ns - $realtime);
    control_active_time = taken + 22.0 * ring_period_ns;
    status_time = $realtime + 22.0 * ring_period_ns;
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

  task automatic set_reset_lengths();
    core_reset_ns = (real'(CORE_RESET_CLK_CYCLES) * clk_period_ns > real'(CORE_RESET_RING_CYCLES) * ring_period_ns) ?
        real'(CORE_RESET_CLK_CYCLES) * clk_period_ns : real'(CORE_RESET_RING_CYCLES) * ring_period_ns;
    ring_reset_ns = real'(RING_RESET_RING_CYCLES) * ring_period_ns;
  endtask

  task automatic core_reset_pulse();
    @(posedge clk);
    #(clk_period_ns * (0.2 + 0.6 * fraction(RANDOM_TEST)));
    rst_n = 1'b0;
    #(core_reset_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    @(posedge ring_clk);
    #(ring_period_ns * (0.2 + 0.6 * fraction(RANDOM_TEST)));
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
    #(12.0 * ring_period_ns);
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
    trusted = port_last_accept_time + 12.0 * ring_period_ns + 2.0 * clk_period_ns;
    if (trusted < status_time)
      trusted = status_time;
    if ($realtime < trusted)
      #(trusted - $realtime);
    check_register(STATUS_ADDRESS, expected, {"STATUS ", what});
  endtask

  // After STREAM_EN = 0, with the sources offering what the other input needs, both inputs close at a row
  // boundary: between packets, and B has taken the columns of every A row accepted since the restart marker.
  task automatic check_stream_stop(input string what);
    wait_streams_settled(300);
    if (port_inside[0] || port_inside[1])
      fail($sformatf("%s: the %s input stopped inside a packet", what, port_inside[0] ? "A" : "B"));
    if (columns_ended != columns_arrived || columns_begun != columns_ended)
      fail($sformatf("%s: B took %0d columns (%0d begun) while the accepted A rows ask for %0d", what, columns_ended,
                     columns_begun, columns_arrived));
    check_status(32'h3, what);
    note($sformatf("%s: STATUS 3 after %0d B columns for the A rows taken", what, columns_ended));
  endtask

  // An idle input that the other input needs has tready high in every other cycle
  task automatic check_ready_alternate(input int stream, input string what);
    longint first;
    @(negedge clk);
    first = cycle;
    repeat (24)
      @(negedge clk);
    if (ready_kind(stream, first, cycle - 1) != 1)
      fail($sformatf("%s: tready of the %s input is %s, not high in every other cycle", what, input_name(stream),
                     kind_name(ready_kind(stream, first, cycle - 1))));
    if (!input_needed(stream))
      fail($sformatf("%s: the other input does not need a packet of the %s input", what, input_name(stream)));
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
    restart_after(stop_seed, "stop scenario");
  endtask

  task automatic restart_after(input int new_seed, input string what);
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
      random_state[n] = mix64(64'(new_seed) * 64'd8 + 64'(n)) | 64'h1;
    for (int n = 0; n < 4; n++)
      burn = below(RANDOM_TEST, 2);
    note($sformatf("both resets applied after the main test, %s seed %0d", what, new_seed));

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
    string names [13];
    int index [13];
    logic [31:0] products;
    int tiles;
    int rows;
    int malformed;
    products = 0;
    tiles = 0;
    rows = 0;
    malformed = 0;
    names = '{"restart", "dense", "empty", "fp_special", "revisit", "slot_reuse", "capacity", "malformed", "fp_align",
              "fp_round_overflow", "b_ahead", "pointer_race", "capacity_marker"};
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
        check_stream_stop("stop before a ring reset");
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
      offset = ring_period_ns * (real'(step) + fraction(RANDOM_TEST)) / 2.0;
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

    // STREAM_EN off with A idle after row 0: B ends the columns of row 0 and both inputs then take no beat
    start_case(long_job);
    source_hold[0] = packet_start(0, long_job, 1);
    while (source_next[1] - case_b_base[long_job] < 100)
      @(posedge clk);
    write_control(32'h2);
    check_stream_stop("stop with B inside column 0");
    check_closed_after(1, packet_last(1, packet_start(1, long_job, a_memory[case_a_base[long_job]][95:80] - 1)),
                       "stop with B inside column 0");
    source_hold[0] = NO_HOLD;
    check_streams_held(400);
    check_config_active(32'h2);
    note($sformatf("streams stopped with STREAM_EN = 0 at B beat %0d", source_next[1] - case_b_base[long_job]));
    write_control(CONTROL_RESET);
    wait_case(long_job, 40000);
    #(12.0 * ring_period_ns);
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
      offset = ring_period_ns * (real'(step) + fraction(RANDOM_TEST)) / 2.0;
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
  // so its tready falls exactly in the cycle after landing, which shows the landing cycle at the port. Neither input
  // needs a packet of the other at the boundary, except when B takes the next header, which waits for the row that A
  // holds back; A is then given that row.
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

  // Boundaries the sweep may use: the next packet is a row with J = 0, or the one column of the next row
  function automatic bit sweep_boundary(input int test, input int index, input int header);
    if (test == 0)
      return header < case_a_base[index] + case_a_beats[index] && a_memory[header][95:80] == 16'd0;
    return header < case_b_base[index] + case_b_beats[index] && case_mapped[index] &&
           b_header_of[header] == header && a_columns[b_row_header[header]] == 1;
  endfunction

  // First A beat after the row of a column
  function automatic int sweep_row_after(input int index, input int column_header);
    return packet_last(0, b_row_header[column_header]) + 1;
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
    control_active_time = control_taken_time + 22.0 * ring_period_ns;
    status_time = $realtime + 22.0 * ring_period_ns;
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

    // A B header taken by the old value waits for the row that A holds back, so A is given that row
    header_taken = source_next[test] > last_index + 1;
    if (test == 1 && header_taken) begin
      source_hold[probe] = sweep_row_after(index, last_index + 1);
      wait_streams_settled(64);
    end
    for (longint c = landing + 1; c < cycle - 1; c++)
      if (ready_history[probe][c % HISTORY] && !need_history[probe][c % HISTORY]) begin
        fail($sformatf("%s: tready of the probe input high again in cycle %0d after landing, not needed by the other input",
                       what, c));
        break;
      end

    // The node executes the write one ring_clk edge after it takes the last byte, and the value lands two to ten
    // ring_clk periods later.
    executed = control_taken_time + ring_period_ns;
    landed = edge_history[(landing - 1) % HISTORY];
    if (landed < executed + 2.0 * ring_period_ns - 0.001 || landed > executed + 10.0 * ring_period_ns + 0.001)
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
  // Sweep one input until every position of tlast and header against the landing cycle has been seen, or the case
  // has no boundary left; the kinds seen carry over to the next play of the case.
  bit sweep_seen [4];
  longint sweep_delay = -1;
  int sweep_steps = 0;

  function automatic bit sweep_done();
    return sweep_seen[0] && sweep_seen[1] && sweep_seen[2] && sweep_seen[3];
  endfunction

  task automatic sweep_phase(input int test, input int index);
    int offsets [4];
    longint delay;
    int kind;
    int target;
    int offset;
    int skips;
    bit room;
    int probe;
    probe = 1 - test;
    offsets = '{-2, -1, 0, 2};
    while (!sweep_done() && sweep_steps < 12 && sweep_boundary(test, index, source_hold[test] + 1)) begin
      target = SWEEP_LATE;
      for (int k = 3; k >= 0; k--)
        if (!sweep_seen[k])
          target = k;
      offset = (sweep_delay < 0) ? 60 : int'(sweep_delay) + offsets[target];
      sweep_step(test, index, offset, delay, kind);
      sweep_delay = delay;
      sweep_seen[kind] = 1'b1;
      sweep_steps++;
      if (sweep_done() || !sweep_boundary(test, index, packet_last(test, source_next[test]) + 1))
        break;

      // Reopen with the test input held before its next tlast beat
      // The engine keeps the beat before a tlast beat when a row of values runs on into it, so such a packet is
      // passed over for the next one, where the input drains and has room.
      // A B column needs its row, so A is given the row of the column on offer and stays idle after it.
      source_hold[test] = packet_last(test, source_next[test]);
      if (test == 1)
        source_hold[probe] = sweep_row_after(index, source_next[test]);
      write_control(CONTROL_RESET);
      skips = 0;
      wait_room(test, room);
      while (!room && skips < 4 && sweep_boundary(test, index, packet_last(test, source_hold[test] + 1) + 1)) begin
        if (test == 1)
          source_hold[probe] = sweep_row_after(index, source_hold[test] + 1);
        source_hold[test] = packet_last(test, source_hold[test] + 1);
        skips++;
        note($sformatf("stop sweep on %s: no room before a tlast beat, held before the next one", input_name(test)));
        wait_room(test, room);
      end
      wait_source_held(test, "stop sweep");
      wait_source_held(probe, "stop sweep");
    end
  endtask

  task automatic sweep_start();
    sweep_seen = '{default: 1'b0};
    sweep_delay = -1;
    sweep_steps = 0;
  endtask

  task automatic sweep_finish(input int test);
    for (int k = 0; k < 4; k++)
      if (!sweep_seen[k])
        fail($sformatf("stop sweep on %s: no stop with the %s in %0d steps", input_name(test), sweep_name(k),
                       sweep_steps));
    note($sformatf("stop sweep on %s done in %0d steps, the probe %s input closed at its boundary", input_name(test),
                   sweep_steps, input_name(1 - test)));
  endtask

  task automatic test_stop_boundary();
    int job;
    int plays;
    load_case("stream_stop", job);
    if (errors != 0)
      return;
    map_case(job);
    power_up();
    check_running();

    // A boundaries among the rows with J = 0, with B idle before column 12 once it has taken the columns of row 0
    start_case(job);
    source_hold[0] = packet_last(0, packet_start(0, job, 1));
    source_hold[1] = packet_start(1, job, 12);
    wait_source_held(0, "stop sweep");
    wait_source_held(1, "stop sweep");
    note("stop sweep on A, with B idle before column 12");
    sweep_start();
    sweep_phase(0, job);
    sweep_finish(0);
    source_hold = '{NO_HOLD, NO_HOLD};
    write_control(CONTROL_RESET);
    wait_case(job, 60000);
    note($sformatf("case %s: %0d C beats compared", case_name[job], case_c_beats[job]));

    // B boundaries among columns 12 to 17, the one column of rows 13 to 18 each, with A idle after the row of the
    // column on offer. A step whose header is taken uses two columns, so the sweep may take a further play.
    sweep_start();
    plays = 1;
    while (!sweep_done() && plays < 4) begin
      start_case(job);
      source_hold[1] = packet_last(1, packet_start(1, job, 12));
      source_hold[0] = sweep_row_after(job, packet_start(1, job, 12));
      wait_source_held(0, "stop sweep");
      wait_source_held(1, "stop sweep");
      note("stop sweep on B, with A idle after the row of the column on offer");
      sweep_phase(1, job);
      source_hold = '{NO_HOLD, NO_HOLD};
      write_control(CONTROL_RESET);
      wait_case(job, 60000);
      note($sformatf("case %s: %0d C beats compared", case_name[job], case_c_beats[job]));
      plays++;
    end
    sweep_finish(1);
    note($sformatf("landing seen %0d to %0d cycles after the node took the write", sweep_delay_least,
                   sweep_delay_most));
    check_totals(case_products[job] * plays, case_c_beats[job] / 32 * plays, case_a_rows[job] * plays, 0);
  endtask

  // Stop while the engine holds one input back with a full skid entry, and let the other input free it
  // The waiting input then goes on up to waiting_last, the end of the columns of the rows that have arrived when it
  // is B.
  task automatic skid_stop(input int held, input int waiting, input int waiting_header, input int held_header,
                           input int waiting_last, input string what);
    stop_streams();
    for (longint c = control_taken_cycle; c <= stop_sure_cycle; c++)
      if (ready_history[held][c % HISTORY]) begin
        fail($sformatf("%s: %s_tready rose before STREAM_EN = 0 had surely landed, so the skid entry was not full",
                       what, (held == 0) ? "s_axis_a" : "s_axis_b"));
        break;
      end
    check_ready_kept(waiting, 1'b1, what);

    // The waiting input ends its packet, then the held input gets room and ends its own at full rate
    source_hold[waiting] = waiting_last + 1;
    wait_streams_settled(300);
    check_closed_after(waiting, waiting_last, what);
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
    skid_stop(1, 0, packet_start(0, job, 13), packet_start(1, job, 12), packet_last(0, packet_start(0, job, 13)),
              "stop with the B skid entry full");

    // A row 18 waits for a resident row to retire while B holds back column 13
    source_hold[0] = NO_HOLD;
    source_hold[1] = packet_start(1, job, 13) + 2;
    write_control(CONTROL_RESET);
    wait_source_held(1, "A skid");
    wait_engine_holds(0, "A skid");
    note("A held with a full skid entry inside row 18, B inside column 13, and rows 14 to 17 need their columns");
    skid_stop(0, 1, packet_start(1, job, 13), packet_start(0, job, 18), packet_last(1, packet_start(1, job, 17)),
              "stop with the A skid entry full");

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
  // The other input's source offers up to other_hold, which is where that input closes, because a malformed A row
  // still asks for its columns.
  task automatic malformed_stop(input int stream, input int header, input int last, input int other_hold,
                                input string what);
    wait_source_reached(0, what);
    wait_source_reached(1, what);
    stop_streams();
    check_ready_kept(stream, 1'b0, what);
    source_hold[stream] = NO_HOLD;
    source_hold[1 - stream] = other_hold;
    wait_streams_settled(64);
    check_closed_after(stream, last, what);
    check_closed_after(1 - stream, other_hold - 1, what);
    check_status(32'h3, what);
    note($sformatf("%s: %0d beats, %0d promised by the header, closed after the beat with tlast", what,
                   last - header + 1, packet_promised(stream, header)));
  endtask

  task automatic test_stop_malformed();
    int job;
    int header;
    int last;
    int promised;
    int next_header;
    load_case("malformed", job);
    if (errors != 0)
      return;
    power_up();
    check_running();

    // A row 0 ends early, B waits at its first header and then takes the two columns of row 0
    start_case(job);
    header = packet_start(0, job, 0);
    last = packet_last(0, header);
    if (last - header + 1 >= packet_promised(0, header))
      fail("case malformed: A row 0 does not end early");
    source_hold[0] = header + 2;
    source_hold[1] = packet_start(1, job, 0);
    malformed_stop(0, header, last, packet_start(1, job, 2), "A tlast early");

    // A row 1 lacks tlast on its last beat, and B then takes column 2
    header = packet_start(0, job, 1);
    promised = packet_promised(0, header);
    last = packet_last(0, header);
    if (last - header + 1 <= promised)
      fail("case malformed: A row 1 has its tlast");
    source_hold[0] = header + promised - 1;
    source_hold[1] = packet_start(1, job, 2);
    write_control(CONTROL_RESET);
    malformed_stop(0, header, last, packet_start(1, job, 3), "A tlast missing");

    // B column 3 ends early, A waits at row 3, and B goes on into column 4, which row 2 asks for, up to its source
    header = packet_start(1, job, 3);
    last = packet_last(1, header);
    if (last - header + 1 >= packet_promised(1, header))
      fail("case malformed: B column 3 does not end early");
    next_header = packet_start(1, job, 4);
    promised = packet_promised(1, next_header);
    if (packet_last(1, next_header) - next_header + 1 <= promised)
      fail("case malformed: B column 4 has its tlast");
    source_hold[0] = packet_start(0, job, 3);
    source_hold[1] = header + 2;
    write_control(CONTROL_RESET);
    wait_source_reached(0, "B tlast early");
    wait_source_reached(1, "B tlast early");
    stop_streams();
    check_ready_kept(1, 1'b0, "B tlast early");
    source_hold[1] = next_header + promised - 1;
    wait_source_reached(1, "B tlast early");
    wait_streams_settled(64);
    if (taken_cycle(1, last) <= stop_sure_cycle || source_next[1] != source_hold[1] || !port_inside[1] ||
        taken_cycle(1, next_header) <= taken_cycle(1, last))
      fail($sformatf("B tlast early: B stopped before beat %0d, expected it inside column 4 before beat %0d",
                     source_next[1], source_hold[1]));
    check_closed_after(0, source_hold[0] - 1, "B tlast early");

    // A closed for good once B had ended column 3 and the engine had taken its beats, before B went on
    check_status(32'h1, "with B inside column 4 and its source idle");
    note($sformatf("B tlast early: %0d beats, %0d promised by the header, then column 4 up to the source",
                   last - header + 1, packet_promised(1, header)));

    // B column 4 lacks tlast on its last beat: B takes it up to the beat with tlast, then column 5, and closes
    source_hold[1] = packet_start(1, job, 6);
    wait_streams_settled(64);
    check_closed_after(1, source_hold[1] - 1, "B tlast missing");
    check_closed_after(0, source_hold[0] - 1, "B tlast missing");
    check_status(32'h3, "B tlast missing");
    note($sformatf("B tlast missing: %0d beats, %0d promised by the header, then column 5, and both inputs closed",
                   packet_last(1, next_header) - next_header + 1, promised));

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
    if ($realtime < control_taken_time + 12.0 * ring_period_ns)
      #(control_taken_time + 12.0 * ring_period_ns - $realtime);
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
    check_closed_after(1, packet_last(1, packet_start(1, job, 11)), "second stop");
    check_full_rate(0, last + 1, packet_last(0, last + 1), stop_sure_cycle, "A after the second STREAM_EN = 0");
    check_status(32'h3, "after the second stop");
    check_streams_held(200);
    note("second stop: A closed at the end of row 2, B after the last column of row 0");

    // STREAM_EN = 0 and 1 back to back while the case runs: whether or not the 0 lands, the case completes
    write_control(CONTROL_RESET);
    while (source_next[1] < packet_start(1, job, 6))
      @(negedge clk);
    ring_push(ring_message(OP_WRITE, 6'd0, CONTROL_ADDRESS, 32'h2));
    ring_push(ring_message(OP_WRITE, 6'd0, CONTROL_ADDRESS, CONTROL_RESET));
    ring_expect(ring_message(OP_WRITE_DONE, 6'd0, CONTROL_ADDRESS, 32'h2), "write of CONTROL = 2");
    ring_expect(ring_message(OP_WRITE_DONE, 6'd0, CONTROL_ADDRESS, CONTROL_RESET), "write of CONTROL = 3");
    control_active_time = control_taken_time + 22.0 * ring_period_ns;
    status_time = $realtime + 22.0 * ring_period_ns;
    check_config_active(CONTROL_RESET);
    check_status(32'h0, "after STREAM_EN = 0 and 1 back to back");
    note("STREAM_EN = 0 and 1 written back to back");
    wait_case(job, 60000);
    note($sformatf("case %s: %0d C beats compared", case_name[job], case_c_beats[job]));
    check_counters(job);
  endtask

  // One input idle at a packet boundary, the other inside a packet that waits for the idle input's data
  // The stop waits with STATUS 0, the idle input's tready high in every other cycle, and completes once the idle
  // source offers its data up to offer_until. The idle input then closes after idle_last and the other after
  // other_last.
  task automatic held_stop(input int idle, input int offer_until, input int idle_last, input int other_last,
                           input string what);
    stop_streams();
    check_status(32'h0, what);
    check_ready_alternate(idle, what);
    check_streams_held(1500);
    check_status(32'h0, {what, ", 1500 cycles later"});
    if (port_inside[idle] || !port_inside[1 - idle])
      fail($sformatf("%s: expected the %s input between packets and the other one inside a packet", what,
                     input_name(idle)));
    note($sformatf("%s: the stop waits for the %s source, STATUS stays 0", what, input_name(idle)));

    // Offer the data, and the stop completes
    source_hold[idle] = offer_until;
    wait_streams_settled(300);
    check_closed_after(idle, idle_last, what);
    check_closed_after(1 - idle, other_last, what);
    check_status(32'h3, {what, ", once the data came"});
    note($sformatf("%s: the stop completed once the %s source offered its data", what, input_name(idle)));
  endtask

  task automatic test_stop_held();
    int job;
    load_case("stream_stop", job);
    if (errors != 0)
      return;
    power_up();
    check_running();

    // A idle before row 13, and B column 12 waits for that row
    start_case(job);
    source_hold[0] = packet_start(0, job, 13);
    source_hold[1] = packet_start(1, job, 13);
    wait_source_held(0, "held B");
    wait_engine_holds(1, "held B");
    held_stop(0, packet_start(0, job, 14), packet_last(0, packet_start(0, job, 13)),
              packet_last(1, packet_start(1, job, 12)), "B column 12 waits for row 13");

    // B idle before column 13, and A row 18 waits for a row to retire
    source_hold[0] = NO_HOLD;
    write_control(CONTROL_RESET);
    wait_source_held(1, "held A");
    wait_engine_holds(0, "held A");
    held_stop(1, NO_HOLD, packet_last(1, packet_start(1, job, 17)), packet_last(0, packet_start(0, job, 18)),
              "A row 18 waits for four resident rows");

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

    // Core reset while A is still inside row 1 and B idles before a column that row 0 needs
    start_case(job);
    source_hold[0] = packet_start(0, job, 1) + 2;
    source_hold[1] = packet_start(1, job, 1);
    wait_source_held(0, "core reset stop");
    wait_source_held(1, "core reset stop");
    stop_streams();
    check_ready_kept(0, 1'b1, "A inside row 1 after STREAM_EN = 0");
    check_ready_alternate(1, "B idle before column 1, which row 0 needs");
    check_status(32'h0, "with A inside row 1 and B idle before a column that row 0 needs");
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
    #(ring_period_ns * (0.2 + 0.6 * fraction(RANDOM_TEST)));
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

    // A inside row 1, B idle after column 0 although row 0 needs more columns
    start_case(job);
    source_hold[0] = packet_start(0, job, 1) + 2;
    source_hold[1] = packet_start(1, job, 1);
    wait_source_held(0, "ring reset stop");
    wait_source_held(1, "ring reset stop");
    stop_streams();
    check_ready_kept(0, 1'b1, "A inside row 1 after STREAM_EN = 0");
    check_ready_alternate(1, "B idle before column 1, which row 0 needs");
    check_status(32'h0, "with A inside row 1 and B idle before a column that row 0 needs");

    // Ring reset, with reads of ID and STATUS from the first edge after it
    note("ring reset in the middle of a stop");
    accepted = port_accepted[1];
    ring_reset_with(ring_message(OP_READ, 6'd0, ID_ADDRESS, 32'h0), ring_message(OP_READ, 6'd0, STATUS_ADDRESS, 32'h0), 2);
    released = cycle;
    ring_expect(ring_message(OP_READ_DONE, 6'd0, ID_ADDRESS, ID_VALUE), "read of ID right after a ring reset");
    ring_pop(message, ok);
    if (!ok || message[15:0] != {STATUS_ADDRESS, OP_READ_DONE, 6'd0} || message[47:16] != 0)
      fail({"read of STATUS right after a ring reset: ", show_message(message)});
    note($sformatf("STATUS right after the ring reset reads %0d", message[47:16]));

    // CONTROL = 3 reaches the core again: the stop is abandoned and B takes column 1
    source_hold[1] = packet_start(1, job, 2);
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
    control_active_time = control_taken_time + 22.0 * ring_period_ns;
    status_time = $realtime + 22.0 * ring_period_ns;
    wait_stop_sure();
    source_hold[0] = packet_last(0, packet_start(0, job, 1)) + 1;
    source_hold[1] = packet_last(1, packet_start(1, job, 11)) + 1;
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

  // Stops in ordinary traffic
  // The sources keep offering their streams in order, with the gaps and C back-pressure of a profile drawn before
  // each stop. Before most stops one source pauses at its next packet boundary until the latest landing has passed,
  // so that its tready shows the landing cycle, and before some the other source holds its next header back until a
  // random time around the landing.
  localparam int POSITION_HEADER = 0;
  localparam int POSITION_OCCUPANCY = 1;
  localparam int POSITION_VALUES = 2;
  localparam int POSITION_BETWEEN = 3;
  localparam int WAIT_B_HEADER = 0;
  localparam int WAIT_A_HEADER = 1;
  localparam int WAIT_A_ROOM = 2;
  localparam int WAIT_B_ROOM = 3;
  localparam int COUNT_ACCEPTED = 0;
  localparam int COUNT_IDLE = 1;
  localparam int COUNT_STALL = 2;

  int traffic_stops = 24;
  int traffic_seed = 0;
  string traffic_profile = "";
  int stops_done = 0;
  int stops_seen = 0;
  int position_count [2][4];
  int wait_count [4];
  int lead_count [3];
  int pressure_count [2];
  int landing_histogram [int];
  longint landing_least = -1;
  longint landing_most = -1;
  longint bound_used = 0;
  longint bound_given = 1;
  real landing_extra = 3.0;
  real ring_least = 0.0;
  real ring_most = 0.0;

  function automatic string position_name(input int position);
    case (position)
      POSITION_HEADER: return "header";
      POSITION_OCCUPANCY: return "occupancy";
      POSITION_VALUES: return "values";
      default: return "between packets";
    endcase
  endfunction

  function automatic string wait_name(input int kind);
    case (kind)
      WAIT_B_HEADER: return "B header for its A row";
      WAIT_A_HEADER: return "A header with four rows resident";
      WAIT_A_ROOM: return "A beats for bitmap entries or lines";
      default: return "B for dense B room and the C sink";
    endcase
  endfunction

  // Counts over the cycles first to last from the port history
  function automatic longint window_count(input int what, input int stream, input longint first, input longint last);
    longint high;
    longint low;
    if (last < first)
      return 0;
    case (what)
      COUNT_ACCEPTED: begin
        high = accepted_total[stream][last % HISTORY];
        low = accepted_total[stream][(first - 1) % HISTORY];
      end
      COUNT_IDLE: begin
        high = idle_total[stream][last % HISTORY];
        low = idle_total[stream][(first - 1) % HISTORY];
      end
      default: begin
        high = stall_total[last % HISTORY];
        low = stall_total[(first - 1) % HISTORY];
      end
    endcase
    return high - low;
  endfunction

  // Cycle in which a moment falls: cycle c runs from the edge that ends cycle c - 1 to the edge that ends it
  function automatic longint cycle_at(input realtime moment);
    longint c;
    c = cycle - 1;
    while (c > cycle - HISTORY + 2 && edge_history[(c - 1) % HISTORY] >= moment)
      c--;
    return c;
  endfunction

  // Last beat of a case that an input took before a cycle, or the case base less one
  function automatic int taken_before(input int stream, input int index, input longint at);
    int base;
    int last;
    base = (stream == 0) ? case_a_base[index] : case_b_base[index];
    last = source_next[stream] - 1;
    while (last >= base && taken_cycle(stream, last) >= at)
      last--;
    return last;
  endfunction

  // Position of an input in a cycle: the beat that it takes in that cycle, else the last beat that it took, which
  // leaves it between packets when that beat had tlast
  function automatic int position_at(input int stream, input int index, input longint at);
    int last;
    logic [259:0] beat;
    last = taken_before(stream, index, at + 1);
    if (last < ((stream == 0) ? case_a_base[index] : case_b_base[index]))
      return POSITION_BETWEEN;
    beat = stream_beat(stream, last);
    if (beat[256] && taken_cycle(stream, last) < at)
      return POSITION_BETWEEN;
    return (stream == 0) ? int'(a_kind[last]) : int'(b_kind[last]);
  endfunction

  // Bound of the Interface specification for a stop that lands in cycle landing and completes in cycle done
  function automatic longint stop_bound(input int index, input longint landing, input longint done);
    longint bound;
    int header;
    int tile_last;
    bound = 256 + 4 * (window_count(COUNT_ACCEPTED, 0, landing, done - 1) +
                       window_count(COUNT_ACCEPTED, 1, landing, done - 1)) +
            window_count(COUNT_STALL, 0, landing, done - 1) + window_count(COUNT_IDLE, 0, landing, done - 1) +
            window_count(COUNT_IDLE, 1, landing, done - 1);
    header = case_b_base[index];
    while (header < source_next[1] && b_taken_cycle[header] < done) begin
      tile_last = case_c_base[index] + 32 * b_column_number[header] + 31;
      if (tile_last >= sink_next || c_taken_cycle[tile_last] >= landing)
        bound += b_column_beats[header] + 40 * b_column_tiles[header] + 48;
      header = packet_last(1, header) + 1;
    end
    return bound;
  endfunction

  // Rows of a case before a given row that still lack the tlast of their last column before a cycle
  function automatic void rows_resident(input int index, input int header, input int column_last, output int rows,
                                        output int lines, output int entries);
    int row;
    rows = 0;
    lines = 0;
    entries = 0;
    row = header;
    while (row > case_a_base[index]) begin
      row = a_header_of[row - 1];
      if (a_columns[row] == 0)
        continue;
      if (a_row_end[row] <= column_last)
        break;
      rows++;
      lines += a_lines_through[packet_last(0, row)];
      entries += a_entries_through[packet_last(0, row)];
    end
  endfunction

  // Next packet boundary of a source: the header that it has not offered yet
  function automatic int next_boundary(input int stream);
    if (source_valid[stream] === 1'b1 || !between_history[stream][(cycle - 1) % HISTORY])
      return packet_last(stream, source_next[stream]) + 1;
    return source_next[stream];
  endfunction

  // Wait cases as the ports show them at the start of a cycle
  // Each holds for sure when it is found: B has begun a column whose A row has not ended, A is inside a row while
  // four earlier rows lack the tlast of their last column, those rows and the tiles of the row so far need more
  // than the lines or bitmap entries, or B is inside a column whose row has ended while the sink holds back C.
  function automatic bit waits_at(input int index, input int kind, input longint at);
    int a_last;
    int b_last;
    int rows;
    int lines;
    int entries;
    bit a_inside;
    bit b_header;
    a_last = taken_before(0, index, at);
    b_last = taken_before(1, index, at);
    b_header = b_last >= case_b_base[index] && packet_last(0, b_row_header[b_header_of[b_last]]) > a_last;
    if (kind == WAIT_B_HEADER)
      return b_header;
    if (kind == WAIT_B_ROOM)
      return !b_header && b_last >= case_b_base[index] && !b_memory[b_last][256] &&
             stall_total[(at - 1) % HISTORY] != stall_total[(at - 2) % HISTORY];
    a_inside = a_last >= case_a_base[index] && !a_memory[a_last][256];
    if (!a_inside || a_columns[a_header_of[a_last]] == 0)
      return 1'b0;
    rows_resident(index, a_header_of[a_last], b_last, rows, lines, entries);
    if (kind == WAIT_A_HEADER)
      return rows >= 4;
    return lines + a_lines_through[a_last] > 256 || entries + a_entries_through[a_last] > 64;
  endfunction

  // Draw the traffic of the next stretch, and the wait case that the stop should meet
  int traffic_target = -1;

  task automatic draw_profile();
    sink_stall_cycles = 0;
    traffic_target = -1;
    case (below(RANDOM_TEST, 8))
      0: begin
        traffic_profile = "full rate";
        set_traffic(0, 0, 0);
      end
      1, 2: begin
        traffic_profile = "B slow";
        traffic_target = chance(RANDOM_TEST, 70) ? WAIT_A_HEADER : WAIT_A_ROOM;
        set_traffic(below(RANDOM_TEST, 10), (traffic_target == WAIT_A_HEADER) ? 96 + below(RANDOM_TEST, 4) :
                    50 + below(RANDOM_TEST, 40), below(RANDOM_TEST, 10));
      end
      3, 4: begin
        traffic_profile = "A slow";
        set_traffic(50 + below(RANDOM_TEST, 40), below(RANDOM_TEST, 10), below(RANDOM_TEST, 10));
        traffic_target = WAIT_B_HEADER;
      end
      5, 6: begin
        traffic_profile = "C held";
        set_traffic(below(RANDOM_TEST, 20), below(RANDOM_TEST, 20), 20 + below(RANDOM_TEST, 30));
        sink_stall_cycles = 100 + below(RANDOM_TEST, 250);
        traffic_target = WAIT_B_ROOM;
      end
      default: begin
        traffic_profile = "gaps";
        set_traffic(10 + below(RANDOM_TEST, 40), 10 + below(RANDOM_TEST, 40), 5 + below(RANDOM_TEST, 20));
      end
    endcase
    if (chance(RANDOM_TEST, 25))
      traffic_target = -1;
    if (ring_vary) begin
      ring_period_ns = 7.0 + 6.0 * fraction(RANDOM_TEST);
      set_reset_lengths();
    end
    if (ring_least == 0.0 || ring_period_ns < ring_least)
      ring_least = ring_period_ns;
    if (ring_period_ns > ring_most)
      ring_most = ring_period_ns;
  endtask

  // One stop in the traffic of a case, its checks and the restart
  task automatic traffic_stop(input int index);
    int probe;
    int aimed;
    int aimed_header;
    int draw_probe;
    int position [2];
    int a_last;
    int b_last;
    int run;
    longint written;
    longint started;
    longint executed_cycle;
    longint landing_first;
    longint landing_last;
    longint landing;
    longint observed_least;
    longint done_least;
    longint closed_cycle;
    longint port_done;
    longint used;
    longint bound;
    longint best_used;
    longint best_bound;
    longint stall;
    bit seen;
    bit waits [4];
    realtime executed;
    realtime aim_time;
    realtime probe_time;
    realtime open_read;
    realtime closed_read;
    logic [31:0] value;
    logic [31:0] previous;
    int reads;
    string trail;
    string what;
    stops_done++;
    what = $sformatf("stop %0d", stops_done);

    // Pause the probe at its next boundary, and hold the aimed input's next header
    draw_probe = below(RANDOM_TEST, 10);
    probe = (draw_probe < 4) ? 0 : ((draw_probe < 8) ? 1 : -1);
    aimed = chance(RANDOM_TEST, 50) ? ((probe < 0) ? below(RANDOM_TEST, 2) : 1 - probe) : -1;
    if (aimed >= 0 && source_next[aimed] >= source_stop[aimed])
      aimed = -1;
    @(negedge clk);
    if (probe >= 0)
      source_hold[probe] = next_boundary(probe);
    if (aimed >= 0) begin
      source_hold[aimed] = next_boundary(aimed);
      aimed_header = source_hold[aimed];
    end

    // Write STREAM_EN = 0 and release the held sources around the landing
    written = control_writes_executed;
    ring_push(ring_message(OP_WRITE, 6'd0, CONTROL_ADDRESS, 32'h2));
    started = cycle;
    while (control_writes_executed == written && cycle - started < 4000)
      @(negedge clk);
    if (control_writes_executed == written) begin
      fail({what, ": the node never executed the write of STREAM_EN = 0"});
      return;
    end
    executed = control_executed_time;
    executed_cycle = control_executed_cycle;
    aim_time = executed + 2.0 * ring_period_ns + clk_period_ns * (landing_extra + real'(below(RANDOM_TEST, 6) - 4));
    probe_time = executed + 10.0 * ring_period_ns + 8.0 * clk_period_ns;
    fork
      begin
        while ((aimed >= 0 && source_hold[aimed] != NO_HOLD) || (probe >= 0 && source_hold[probe] != NO_HOLD)) begin
          @(negedge clk);
          if (aimed >= 0 && $realtime >= aim_time && source_hold[aimed] != NO_HOLD) begin
            source_hold[aimed] = NO_HOLD;
            source_gap_percent[aimed] = 0;
          end
          if (probe >= 0 && $realtime >= probe_time)
            source_hold[probe] = NO_HOLD;
        end
      end
      ring_expect(ring_message(OP_WRITE_DONE, 6'd0, CONTROL_ADDRESS, 32'h2), "write of CONTROL");
    join

    // Limit the gaps from the write done on, so that a stop that waits for the columns of a slow source stays short
    for (int s = 0; s < 2; s++)
      if (source_gap_percent[s] > 60)
        source_gap_percent[s] = 60;

    // Read STATUS from 22 ring_clk periods after the write done until it shows both inputs closed
    if ($realtime < control_done_first_time + 22.0 * ring_period_ns)
      #(control_done_first_time + 22.0 * ring_period_ns - $realtime);
    trail = "";
    open_read = 0.0;
    value = '0;
    reads = 0;
    while (value !== 32'h3 && cycle - executed_cycle < 60000) begin
      previous = value;
      ring_read(STATUS_ADDRESS, value);
      if (reads > 0 && value !== previous)
        trail = {trail, $sformatf(" %0h x%0d", previous, reads)};
      reads = (reads > 0 && value !== previous) ? 1 : reads + 1;
      if (value !== 32'h3)
        open_read = read_executed_time;
    end
    trail = {trail, $sformatf(" %0h x%0d", value, reads)};
    if (value !== 32'h3) begin
      fail($sformatf("%s: STATUS reads%s and never 3 (%s, A %s, B %s)", what, trail, traffic_profile,
                     input_state(0), input_state(1)));
      source_hold = '{NO_HOLD, NO_HOLD};
      write_control(CONTROL_RESET);
      return;
    end
    closed_read = read_executed_time;

    // Keep the inputs closed a while with the sources offering
    repeat (20 + below(RANDOM_TEST, 200))
      @(negedge clk);
    if (cycle - executed_cycle > HISTORY - 256) begin
      fail($sformatf("%s: %0d cycles from the write to the end of the stop are more than the port history holds", what,
                     cycle - executed_cycle));
      source_hold = '{NO_HOLD, NO_HOLD};
      write_control(CONTROL_RESET);
      return;
    end

    // Check the inputs at the completion
    if (port_inside[0] || port_inside[1])
      fail($sformatf("%s: STATUS reads 3 with the %s input inside a packet", what, port_inside[0] ? "A" : "B"));
    if (columns_ended != columns_arrived || columns_begun != columns_ended)
      fail($sformatf("%s: B took %0d columns (%0d begun) while the accepted A rows ask for %0d", what,
                     columns_ended, columns_begun, columns_arrived));

    // Find the landing cycle, or narrow the window of the specification by what tready shows
    landing_first = executed_cycle;
    while (edge_history[(landing_first - 1) % HISTORY] < executed + 2.0 * ring_period_ns - 0.001)
      landing_first++;
    landing_last = landing_first;
    while (edge_history[landing_last % HISTORY] <= executed + 10.0 * ring_period_ns + 0.001)
      landing_last++;
    observed_least = landing_first;
    landing = -1;
    for (longint c = executed_cycle + 1; c <= landing_last + 1 && landing < 0; c++)
      for (int s = 0; s < 2; s++) begin
        if (!ready_history[s][(c - 1) % HISTORY] || !ready_history[s][c % HISTORY] ||
            !between_history[s][(c - 1) % HISTORY])
          continue;
        if (c > observed_least)
          observed_least = c;
        if (!valid_history[s][(c - 1) % HISTORY] && !valid_history[s][c % HISTORY] &&
            !ready_history[s][(c + 1) % HISTORY] && landing < 0)
          landing = c;
      end
    seen = landing >= 0;
    if (seen) begin
      stops_seen++;
      landing_extra = (edge_history[(landing - 1) % HISTORY] - executed - 2.0 * ring_period_ns) / clk_period_ns;
      if (landing < landing_first || landing > landing_last)
        fail($sformatf("%s: the value landed %.3f ns after the node executed the write", what,
                       edge_history[(landing - 1) % HISTORY] - executed));
      landing_histogram[int'(landing - executed_cycle)]++;
      if (landing_least < 0 || landing - executed_cycle < landing_least)
        landing_least = landing - executed_cycle;
      if (landing - executed_cycle > landing_most)
        landing_most = landing - executed_cycle;
      landing_first = landing;
      landing_last = landing;
    end else if (observed_least > landing_last) begin
      fail($sformatf("%s: tready showed STREAM_EN = 1 in cycle %0d, after the latest landing %0d", what,
                     observed_least, landing_last));
    end else begin
      landing_first = observed_least;
    end

    // Check tready between packets from the cycle after landing
    for (longint c = landing_last + 1; c < stop_sure_cycle; c++)
      for (int s = 0; s < 2; s++)
        if (ready_history[s][c % HISTORY] && between_history[s][(c - 1) % HISTORY] && !need_history[s][c % HISTORY])
          fail($sformatf("%s: %s_tready high between packets in cycle %0d after landing, not needed by the other input",
                         what, (s == 0) ? "s_axis_a" : "s_axis_b", c - landing_last));

    // Bound the completion by the last cycle with tready high and by the snapshots that showed the stop open
    port_done = executed_cycle;
    for (longint c = cycle - 1; c > executed_cycle; c--)
      if (ready_history[0][c % HISTORY] || ready_history[1][c % HISTORY]) begin
        port_done = c + 1;
        break;
      end
    done_least = port_done;
    if (open_read > 0.0 && cycle_at(open_read - 12.0 * ring_period_ns) + 1 > done_least)
      done_least = cycle_at(open_read - 12.0 * ring_period_ns) + 1;
    closed_cycle = cycle_at(closed_read);
    for (int s = 0; s < 2; s++)
      if (window_count(COUNT_ACCEPTED, s, closed_cycle, cycle - 1) != 0)
        fail($sformatf("%s: the %s input took a beat after STATUS showed the stop complete", what, input_name(s)));

    // Check the bound, which must hold for one of the landing cycles that the ports allow
    best_used = -1;
    best_bound = 1;
    for (longint l = landing_first; l <= landing_last; l++) begin
      used = done_least - l;
      bound = stop_bound(index, l, done_least);
      if (best_used < 0 || used * best_bound < best_used * bound) begin
        best_used = used;
        best_bound = bound;
      end
    end
    if (best_used > best_bound)
      fail($sformatf("%s: the stop took at least %0d cycles from the landing, the bound is %0d", what, best_used,
                     best_bound));
    if (best_used * bound_given > bound_used * best_bound) begin
      bound_used = best_used;
      bound_given = best_bound;
    end

    // Count positions and wait cases at the landing, or at the latest landing allowed
    landing = landing_last;
    a_last = taken_before(0, index, landing);
    b_last = taken_before(1, index, landing);
    for (int s = 0; s < 2; s++) begin
      position[s] = position_at(s, index, landing);
      position_count[s][position[s]]++;
    end
    waits = '{default: 1'b0};
    for (int k = WAIT_B_HEADER; k <= WAIT_A_ROOM; k++)
      waits[k] = waits_at(index, k, landing);
    stall = window_count(COUNT_STALL, 0, landing, done_least - 1);
    if (position[1] != POSITION_BETWEEN && !waits[WAIT_B_HEADER] && stall > 0) begin
      run = 0;
      for (longint c = landing; c < done_least && run < 16; c++)
        if (valid_history[1][c % HISTORY] && !ready_history[1][c % HISTORY] && !between_history[1][c % HISTORY])
          run++;
        else
          run = 0;
      waits[WAIT_B_ROOM] = run >= 16;
    end
    for (int k = 0; k < 4; k++)
      wait_count[k] += waits[k];
    if (waits[WAIT_B_HEADER])
      lead_count[1]++;
    else if (a_last >= case_a_base[index] && a_columns_before[a_header_of[a_last]] +
             ((position[0] == POSITION_BETWEEN) ? a_columns[a_header_of[a_last]] : 0) >
             ((b_last >= case_b_base[index]) ? b_column_number[b_header_of[b_last]] + 1 : 0))
      lead_count[0]++;
    else
      lead_count[2]++;
    pressure_count[stall > 0]++;
    note($sformatf("%s (%s%s%s, ring_clk %.2f ns): landing %s, A at %s, B at %s,%s%s%s%s STATUS%s, %0d of %0d cycles",
                   what, traffic_profile, (probe < 0) ? "" : {", ", input_name(probe), " paused"},
                   (aimed < 0) ? "" : (source_next[aimed] <= aimed_header) ? {", ", input_name(aimed), " header held"} :
                   $sformatf(", %s header taken %0d cycles from the landing", input_name(aimed),
                             taken_cycle(aimed, aimed_header) - landing), ring_period_ns,
                   seen ? $sformatf("%0d cycles after the write", landing - executed_cycle) :
                          $sformatf("in cycles %0d to %0d after the write", landing_first - executed_cycle,
                                    landing_last - executed_cycle),
                   position_name(position[0]), position_name(position[1]),
                   waits[WAIT_B_HEADER] ? " B header waits," : "", waits[WAIT_A_HEADER] ? " A header waits," : "",
                   waits[WAIT_A_ROOM] ? " A waits for room," : "", waits[WAIT_B_ROOM] ? " B waits for room," : "",
                   trail, best_used, best_bound));

    // Restart, with no beat taken before STREAM_EN = 1 can land
    ring_read(STATUS_ADDRESS, value);
    if (value !== 32'h3)
      fail($sformatf("%s: STATUS reads %h before the restart", what, value));
    source_hold = '{NO_HOLD, NO_HOLD};
    write_control(CONTROL_RESET);
    for (int s = 0; s < 2; s++)
      if (window_count(COUNT_ACCEPTED, s, closed_cycle, cycle_at(control_executed_time + 2.0 * ring_period_ns)) != 0)
        fail($sformatf("%s: the %s input took a beat before STREAM_EN = 1 could have landed", what,
                       input_name(s)));
    started = cycle;
    while (port_accepted[0] + port_accepted[1] == accepted_total[0][(closed_cycle) % HISTORY] +
           accepted_total[1][(closed_cycle) % HISTORY] &&
           (source_next[0] < source_stop[0] || source_next[1] < source_stop[1]) && cycle - started < 2000)
      @(negedge clk);
    if (cycle - started >= 2000)
      fail({what, ": no beat was taken within 2000 cycles of STREAM_EN = 1"});
  endtask

  // Play cases with stops in their traffic
  // Most stops fall in cases of short packets, which are played more than once. key_distance takes two, because a
  // stop there waits for columns of several hundred beats. Stops that a case cannot take, because its traffic ends
  // first, go to the next case but key_distance.
  localparam int PLAYS = 8;

  task automatic test_stop_traffic();
    string pool [6];
    string names [PLAYS];
    int index [PLAYS];
    int planned [PLAYS];
    int length [PLAYS];
    int share [PLAYS];
    int stretch;
    int made;
    int waited;
    int limit;
    int total;
    logic [31:0] products;
    int tiles;
    int rows;
    string line;
    pool = '{"slot_reuse", "revisit", "dense", "empty", "fp_align", "fp_special"};
    names = '{"stream_stop", "pointer_race", "stream_stop", pool[below(RANDOM_TEST, 6)], "stream_stop", "pointer_race",
              "stream_stop", "key_distance"};
    share = '{3, 3, 3, 3, 3, 3, 4, 2};
    for (int n = 0; n < PLAYS; n++)
      load_case(names[n], index[n]);
    total = 0;
    for (int n = 0; n < PLAYS; n++) begin
      if (index[n] < 0)
        return;
      map_case(index[n]);
      if (!case_mapped[index[n]] || case_errors[index[n]] != 0) begin
        fail({"case ", names[n], " is not a well-formed case for the stops in traffic"});
        return;
      end
      length[n] = case_a_beats[index[n]] + case_b_beats[index[n]] + int'(case_products[index[n]] / 8);
      planned[n] = (traffic_stops * share[n] + 12) / 24;
      total += planned[n];
    end
    planned[PLAYS - 1] += traffic_stops - total;
    restart_after(traffic_seed, "stops in traffic");
    check_running();
    products = 0;
    tiles = 0;
    rows = 0;

    // Play each case with its share of the stops
    for (int n = 0; n < PLAYS; n++) begin
      note($sformatf("case %s starts with %0d stops in its traffic", names[n], planned[n]));
      start_case(index[n]);
      stretch = length[n] / (3 * planned[n] + 1) + 1;
      made = 0;
      while (made < planned[n]) begin
        draw_profile();
        waited = 0;
        limit = (traffic_target < 0) ? below(RANDOM_TEST, stretch) : 1500;
        while (waited < limit && sink_next < sink_stop &&
               (traffic_target < 0 || !waits_at(index[n], traffic_target, cycle))) begin
          @(negedge clk);
          waited++;
        end
        if (sink_next >= sink_stop)
          break;
        traffic_stop(index[n]);
        made++;
      end
      if (n < PLAYS - 2)
        planned[n + 1] += planned[n] - made;
      set_traffic(0, 0, 0);
      sink_stall_cycles = 0;
      wait_case(index[n], 40 * case_b_beats[index[n]] + int'(case_products[index[n]] / 2) +
                20 * case_c_beats[index[n]] + 4000);
      note($sformatf("case %s: %0d C beats compared", names[n], case_c_beats[index[n]]));
      products += case_products[index[n]];
      tiles += case_c_beats[index[n]] / 32;
      rows += case_a_rows[index[n]];
    end
    check_totals(products, tiles, rows, 0);

    // Print the summary
    line = $sformatf("spgemm_tb: stops %0d, landing seen in %0d", stops_done, stops_seen);
    for (int s = 0; s < 2; s++) begin
      line = {line, $sformatf(", %s at", input_name(s))};
      for (int p = 0; p < 4; p++)
        line = {line, $sformatf(" %s %0d", position_name(p), position_count[s][p])};
    end
    line = {line, ", wait cases"};
    for (int k = 0; k < 4; k++)
      line = {line, $sformatf(" %s %0d,", wait_name(k), wait_count[k])};
    line = {line, $sformatf(" A ahead %0d, B ahead %0d, level %0d, with C back-pressure %0d, without %0d",
                            lead_count[0], lead_count[1], lead_count[2], pressure_count[1], pressure_count[0])};
    line = {line, $sformatf(", max T used/bound %0d/%0d", bound_used, bound_given)};
    $display("%s", line);
    line = $sformatf("spgemm_tb: landing %0d to %0d clk cycles after the executed write, ring_clk %.2f to %.2f ns, histogram",
                     landing_least, landing_most, ring_least, ring_most);
    foreach (landing_histogram[d])
      line = {line, $sformatf(" %0d:%0d", d, landing_histogram[d])};
    $display("%s", line);
    if (2 * stops_done < traffic_stops)
      fail($sformatf("only %0d of %0d stops in traffic were made", stops_done, traffic_stops));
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

    // Make the stops in ordinary traffic, from both resets whatever came before
    if (traffic_stops > 0) begin
      repeat (20)
        @(posedge clk);
      main_errors = errors;
      test_name = "stop_traffic";
      test_stop_traffic();
      note($sformatf("stops in traffic: %0d errors", errors - main_errors));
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
    traffic_seed = seed + 20;
    void'($value$plusargs("traffic_seed=%d", traffic_seed));
    void'($value$plusargs("stops=%d", traffic_stops));
    backpressure = $test$plusargs("backpressure");
    if ($value$plusargs("period_ns=%f", clk_period_ns) == 0 || clk_period_ns <= 0.0)
      clk_period_ns = 1.111;
    if ($value$plusargs("ring_ns=%f", ring_period_ns) == 0 || ring_period_ns <= 0.0)
      ring_period_ns = 10.0;
    ring_vary = $test$plusargs("ring_vary");
    for (int n = 0; n < 8; n++)
      random_state[n] = mix64(64'(seed) * 64'd8 + 64'(n)) | 64'h1;
    ring_phase_ns = ring_period_ns * fraction(RANDOM_TEST);
    set_reset_lengths();
    $display("spgemm_tb: test %s, seed %0d, clk %.3f ns, ring_clk %.3f ns at phase %.3f ns%s", test_name, seed,
             clk_period_ns, ring_period_ns, ring_phase_ns,
             ring_vary ? ", ring_clk period drawn before each stop in traffic" : "");
    if (stop_option != "")
      $display("spgemm_tb: stop scenario %s follows, seed %0d", stop_option, stop_seed);
    if (traffic_stops > 0)
      $display("spgemm_tb: %0d stops in traffic follow, seed %0d", traffic_stops, traffic_seed);
    fork
      drive_clk();
      drive_ring_clk();
      watchdog();
      run_test();
    join_none
  end

endmodule
