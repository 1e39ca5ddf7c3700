Release 1.3: a stop of the inputs that completes in ordinary traffic (Interface specification, Stopping the inputs).

Between packets, each input takes one more whole packet when the other input needs it: B while an A row that has
arrived lacks B columns, A while a B header waits for its A row. A_CLOSED comes from a new register that is set
only at a moment when the B input holds no beat, and B_CLOSED follows it once every arrived A row has its columns.

diff --git a/rtl/ingest_a.sv b/rtl/ingest_a.sv
index 7384980..f24b97e 100644
--- a/rtl/ingest_a.sv
+++ b/rtl/ingest_a.sv
@@ -12,6 +12,8 @@ module ingest_a (
   input  logic         s_axis_a_tuser,
   output logic         s_axis_a_tready,
   output logic         stream_closed,
+  output logic         beats_held,
+  input  logic         b_waiting,
   input  logic         aval_rd_busy,
   input  logic         abmp_rd_busy,
   input  logic         tptr_rd_busy,
@@ -140,6 +142,7 @@ module ingest_a (
     .scan_en(scan_en),
     .cfg_stream_en(cfg_stream_en),
     .cfg_landed(cfg_landed),
+    .take_more(b_waiting & ~row_done),
     .tdata(s_axis_a_tdata),
     .tvalid(s_axis_a_tvalid),
     .tlast(s_axis_a_tlast),
@@ -158,6 +161,8 @@ module ingest_a (
     .count_ready(count_ready)
   );
 
+  assign beats_held = head_valid;
+
   // Select the lowest remaining tile a cycle ahead, the search over 64 bits is too slow next to the parser
   assign tile_above = tiles_q & any_below64(tiles_q);
   assign tile_low = tiles_q & ~tile_above;
diff --git a/rtl/ingest_b.sv b/rtl/ingest_b.sv
index e3752ba..4ecac25 100644
--- a/rtl/ingest_b.sv
+++ b/rtl/ingest_b.sv
@@ -12,6 +12,8 @@ module ingest_b (
   input  logic         s_axis_b_tuser,
   output logic         s_axis_b_tready,
   output logic         stream_closed,
+  output logic         beats_held,
+  output logic         header_waiting,
   output logic [63:0]  hdr_bitmap,
   input  logic         col_valid,
   input  logic [1:0]   col_rowbuf,
@@ -162,6 +164,7 @@ module ingest_b (
     .scan_en(scan_en),
     .cfg_stream_en(cfg_stream_en),
     .cfg_landed(cfg_landed),
+    .take_more(col_valid),
     .tdata(s_axis_b_tdata),
     .tvalid(s_axis_b_tvalid),
     .tlast(s_axis_b_tlast),
@@ -182,6 +185,10 @@ module ingest_b (
 
   assign head_beats = 5'((nonzeros + 9'd15) >> 4);
 
+  // Report a header that waits for its A row
+  assign beats_held = head_valid;
+  assign header_waiting = head_valid & ~col_valid & ((state_q == HEADER) | ((state_q == WAIT_MARKER) & head_marker));
+
   // Select the lowest remaining tile, after the end of the packet only among the matching ones
   assign tiles_live = ended_q ? (tiles_q & match_q) : tiles_q;
   assign tiles_rest = tiles_live & any_below64(tiles_live);
diff --git a/rtl/spgemm_engine.sv b/rtl/spgemm_engine.sv
index 56607b7..743571e 100644
--- a/rtl/spgemm_engine.sv
+++ b/rtl/spgemm_engine.sv
@@ -54,6 +54,12 @@ module spgemm_engine (
   logic        cfg_landed;
   logic        a_closed;
   logic        b_closed;
+  logic        a_beats_held;
+  logic        b_beats_held;
+  logic        b_waiting;
+  logic        a_final_q;
+  logic        status_a_closed;
+  logic        status_b_closed;
   logic [31:0] count_products;
   logic [31:0] count_c_tiles;
   logic [31:0] count_a_rows;
@@ -206,8 +212,8 @@ module spgemm_engine (
     .c_tiles(count_c_tiles),
     .a_rows(count_a_rows),
     .errors(count_errors),
-    .a_closed(a_closed),
-    .b_closed(b_closed),
+    .a_closed(status_a_closed),
+    .b_closed(status_b_closed),
     .cfg_stream_en(cfg_stream_en),
     .cfg_count_en(cfg_count_en),
     .cfg_landed(cfg_landed)
@@ -241,6 +247,8 @@ module spgemm_engine (
     .s_axis_a_tuser(s_axis_a_tuser),
     .s_axis_a_tready(s_axis_a_tready),
     .stream_closed(a_closed),
+    .beats_held(a_beats_held),
+    .b_waiting(b_waiting),
     .aval_rd_busy(aval_rd_en),
     .abmp_rd_busy(abmp_rd_en),
     .tptr_rd_busy(tptr_rd_en),
@@ -277,6 +285,8 @@ module spgemm_engine (
     .s_axis_b_tuser(s_axis_b_tuser),
     .s_axis_b_tready(s_axis_b_tready),
     .stream_closed(b_closed),
+    .beats_held(b_beats_held),
+    .header_waiting(b_waiting),
     .hdr_bitmap(hdr_bitmap),
     .col_valid(col_valid),
     .col_rowbuf(col_rowbuf),
@@ -300,6 +310,21 @@ module spgemm_engine (
     .b_error(b_error)
   );
 
+  // Close A for good, then B
+  // The A input is closed for good only at a moment when the B input holds no beat, because until then a B header
+  // may still wait for an A row and open the A input again. B closes once every A row that has arrived has its
+  // columns. The flag is set in reset, so that STATUS reads 0x3 until a configuration with STREAM_EN = 1 lands.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      a_final_q <= 1'b1;
+    end else begin
+      a_final_q <= (~cfg_stream_en & a_final_q) | (a_closed & b_closed & ~b_beats_held);
+    end
+  end
+
+  assign status_a_closed = a_final_q & ~cfg_stream_en;
+  assign status_b_closed = a_final_q & b_closed & ~a_beats_held & ~row_done & ~col_valid;
+
   // Front: scheduling and issue
   isect_sched u_isect_sched (
     .clk(clk),
diff --git a/rtl/stream_input.sv b/rtl/stream_input.sv
index 5779459..1aa6b2f 100644
--- a/rtl/stream_input.sv
+++ b/rtl/stream_input.sv
@@ -8,6 +8,7 @@ module stream_input #(
   input  logic         scan_en,
   input  logic         cfg_stream_en,
   input  logic         cfg_landed,
+  input  logic         take_more,
   input  logic [255:0] tdata,
   input  logic         tvalid,
   input  logic         tlast,
@@ -132,8 +133,11 @@ module stream_input #(
   end
 
   // Assume a beat arrives whenever ready was high
-  // Only a stop reads the port's valid, and only for the ready of the next cycle.
-  assign ready_next = cfg_landed & ~(skid_valid_next & (in_hold_next | ready_q)) & (cfg_stream_en | packet_open);
+  // Only a stop reads the port's valid, and only for the ready of the next cycle. During a stop the other input
+  // can ask for one more packet. Ready then rises only while both beat registers are empty and ready was low, so
+  // the engine has taken every beat before it, and there is room without the usual terms.
+  assign ready_next = cfg_landed & ((~(skid_valid_next & (in_hold_next | ready_q)) & (cfg_stream_en | packet_open))
+                                    | (take_more & ~head_valid & ~ready_q));
   assign closed = ~cfg_stream_en & ~packet_open_q & ~ready_q;
 
   always_ff @(posedge clk) begin
