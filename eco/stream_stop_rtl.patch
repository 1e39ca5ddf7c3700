diff --git a/rtl/ingest_a.sv b/rtl/ingest_a.sv
index 00c9c55..7384980 100644
--- a/rtl/ingest_a.sv
+++ b/rtl/ingest_a.sv
@@ -11,6 +11,7 @@ module ingest_a (
   input  logic         s_axis_a_tlast,
   input  logic         s_axis_a_tuser,
   output logic         s_axis_a_tready,
+  output logic         stream_closed,
   input  logic         aval_rd_busy,
   input  logic         abmp_rd_busy,
   input  logic         tptr_rd_busy,
@@ -144,6 +145,7 @@ module ingest_a (
     .tlast(s_axis_a_tlast),
     .tuser(s_axis_a_tuser),
     .tready(s_axis_a_tready),
+    .closed(stream_closed),
     .pop(pop),
     .head_valid(head_valid),
     .head_data(head_data),
diff --git a/rtl/ingest_b.sv b/rtl/ingest_b.sv
index 2abfbc4..e3752ba 100644
--- a/rtl/ingest_b.sv
+++ b/rtl/ingest_b.sv
@@ -11,6 +11,7 @@ module ingest_b (
   input  logic         s_axis_b_tlast,
   input  logic         s_axis_b_tuser,
   output logic         s_axis_b_tready,
+  output logic         stream_closed,
   output logic [63:0]  hdr_bitmap,
   input  logic         col_valid,
   input  logic [1:0]   col_rowbuf,
@@ -166,6 +167,7 @@ module ingest_b (
     .tlast(s_axis_b_tlast),
     .tuser(s_axis_b_tuser),
     .tready(s_axis_b_tready),
+    .closed(stream_closed),
     .pop(pop),
     .head_valid(head_valid),
     .head_data(head_data),
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index 314ca4d..23f3dab 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -20,6 +20,8 @@ module ring_node (
   input  logic [31:0] c_tiles,
   input  logic [31:0] a_rows,
   input  logic [31:0] errors,
+  input  logic        a_closed,
+  input  logic        b_closed,
   output logic        cfg_stream_en,
   output logic        cfg_count_en,
   output logic        cfg_landed
@@ -27,7 +29,7 @@ module ring_node (
 
   import spgemm_pkg::*;
 
-  localparam int SNAPSHOT_WIDTH = CONTROL_BITS + 128;
+  localparam int SNAPSHOT_WIDTH = STATUS_BITS + CONTROL_BITS + 128;
 
   typedef enum logic [1:0] {
     COLLECT,
@@ -61,6 +63,7 @@ module ring_node (
   logic [SNAPSHOT_WIDTH-1:0] core_snapshot;
   logic [SNAPSHOT_WIDTH-1:0] ring_snapshot;
   logic              ring_snapshot_valid;
+  logic [STATUS_BITS-1:0]    snapshot_status;
   logic [CONTROL_BITS-1:0]   snapshot_config;
   logic [31:0]       snapshot_products;
   logic [31:0]       snapshot_c_tiles;
@@ -93,7 +96,8 @@ module ring_node (
   assign control_written = write_here & (message_address == REG_CONTROL);
 
   // Split the latest snapshot
-  assign snapshot_config = ring_snapshot[SNAPSHOT_WIDTH-1 -: CONTROL_BITS];
+  assign snapshot_status = ring_snapshot[SNAPSHOT_WIDTH-1 -: STATUS_BITS];
+  assign snapshot_config = ring_snapshot[128 +: CONTROL_BITS];
   assign snapshot_products = ring_snapshot[127:96];
   assign snapshot_c_tiles = ring_snapshot[95:64];
   assign snapshot_a_rows = ring_snapshot[63:32];
@@ -107,6 +111,7 @@ module ring_node (
       REG_CONTROL: read_value = 32'(control_q);
       REG_SCRATCH: read_value = scratch_q;
       REG_CONFIG_ACTIVE: read_value = ring_snapshot_valid ? 32'(snapshot_config) : 32'd0;
+      REG_STATUS: read_value = ring_snapshot_valid ? 32'(snapshot_status) : 32'd0;
       REG_PRODUCTS: read_value = ring_snapshot_valid ? snapshot_products : 32'd0;
       REG_C_TILES: read_value = ring_snapshot_valid ? snapshot_c_tiles : 32'd0;
       REG_A_ROWS: read_value = ring_snapshot_valid ? snapshot_a_rows : 32'd0;
@@ -244,7 +249,7 @@ module ring_node (
   assign cfg_count_en = core_config[CONTROL_COUNT_EN];
 
   // Cross the counters out to the ring
-  assign core_snapshot = {core_config, products, c_tiles, a_rows, errors};
+  assign core_snapshot = {b_closed, a_closed, core_config, products, c_tiles, a_rows, errors};
 
   snapshot_crossing #(
     .WIDTH(SNAPSHOT_WIDTH)
diff --git a/rtl/spgemm_engine.sv b/rtl/spgemm_engine.sv
index 823c6e2..9ac12ab 100644
--- a/rtl/spgemm_engine.sv
+++ b/rtl/spgemm_engine.sv
@@ -52,6 +52,8 @@ module spgemm_engine (
   logic        cfg_stream_en;
   logic        cfg_count_en;
   logic        cfg_landed;
+  logic        a_closed;
+  logic        b_closed;
   logic [31:0] count_products;
   logic [31:0] count_c_tiles;
   logic [31:0] count_a_rows;
@@ -204,6 +206,8 @@ module spgemm_engine (
     .c_tiles(count_c_tiles),
     .a_rows(count_a_rows),
     .errors(count_errors),
+    .a_closed(a_closed),
+    .b_closed(b_closed),
     .cfg_stream_en(cfg_stream_en),
     .cfg_count_en(cfg_count_en),
     .cfg_landed(cfg_landed)
@@ -236,6 +240,7 @@ module spgemm_engine (
     .s_axis_a_tlast(s_axis_a_tlast),
     .s_axis_a_tuser(s_axis_a_tuser),
     .s_axis_a_tready(s_axis_a_tready),
+    .stream_closed(a_closed),
     .aval_rd_busy(aval_rd_en),
     .abmp_rd_busy(abmp_rd_en),
     .tptr_rd_busy(tptr_rd_en),
@@ -271,6 +276,7 @@ module spgemm_engine (
     .s_axis_b_tlast(s_axis_b_tlast),
     .s_axis_b_tuser(s_axis_b_tuser),
     .s_axis_b_tready(s_axis_b_tready),
+    .stream_closed(b_closed),
     .hdr_bitmap(hdr_bitmap),
     .col_valid(col_valid),
     .col_rowbuf(col_rowbuf),
diff --git a/rtl/spgemm_pkg.sv b/rtl/spgemm_pkg.sv
index c6763a9..69ebfa3 100644
--- a/rtl/spgemm_pkg.sv
+++ b/rtl/spgemm_pkg.sv
@@ -14,17 +14,19 @@ package spgemm_pkg;
   localparam logic [7:0] REG_CONTROL = 8'h01;
   localparam logic [7:0] REG_SCRATCH = 8'h02;
   localparam logic [7:0] REG_CONFIG_ACTIVE = 8'h03;
+  localparam logic [7:0] REG_STATUS = 8'h04;
   localparam logic [7:0] REG_PRODUCTS = 8'h10;
   localparam logic [7:0] REG_C_TILES = 8'h11;
   localparam logic [7:0] REG_A_ROWS = 8'h12;
   localparam logic [7:0] REG_ERRORS = 8'h13;
 
   // Register values
-  localparam logic [31:0] ID_VALUE = 32'h5347_0108;
+  localparam logic [31:0] ID_VALUE = {16'h5347, 8'h02, 8'(LANES)};
   localparam int CONTROL_BITS = 2;
   localparam logic [CONTROL_BITS-1:0] CONTROL_RESET = 2'b11;
   localparam int CONTROL_STREAM_EN = 0;
   localparam int CONTROL_COUNT_EN = 1;
+  localparam int STATUS_BITS = 2;
 
   // Tile selection
   function automatic logic [63:0] any_below64(input logic [63:0] bits);
diff --git a/rtl/stream_input.sv b/rtl/stream_input.sv
index 1c2dcd5..5779459 100644
--- a/rtl/stream_input.sv
+++ b/rtl/stream_input.sv
@@ -13,6 +13,7 @@ module stream_input #(
   input  logic         tlast,
   input  logic         tuser,
   output logic         tready,
+  output logic         closed,
   input  logic         pop,
   output logic         head_valid,
   output logic [255:0] head_data,
@@ -51,6 +52,8 @@ module stream_input #(
   logic         in_hold_next;
   logic         ready_next;
   logic [257:0] head;
+  logic         packet_open_q;
+  logic         packet_open;
 
   // Occupancy count of the head beat
   logic [1:0]   head_age_q;
@@ -115,8 +118,23 @@ module stream_input #(
     skid_beat_q <= in_beat_q;
   end
 
-  // Assume a beat arrives whenever ready was high, so ready never depends on tvalid
-  assign ready_next = cfg_stream_en & cfg_landed & ~(skid_valid_next & (in_hold_next | ready_q));
+  // Follow the packets taken at the port
+  // The port's valid and last reach this register and, through it, ready, so that a stop keeps ready up until the
+  // edge that takes the last beat of the packet.
+  assign packet_open = (ready_q & tvalid) ? ~tlast : packet_open_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      packet_open_q <= 1'b0;
+    end else begin
+      packet_open_q <= packet_open;
+    end
+  end
+
+  // Assume a beat arrives whenever ready was high
+  // Only a stop reads the port's valid, and only for the ready of the next cycle.
+  assign ready_next = cfg_landed & ~(skid_valid_next & (in_hold_next | ready_q)) & (cfg_stream_en | packet_open);
+  assign closed = ~cfg_stream_en & ~packet_open_q & ~ready_q;
 
   always_ff @(posedge clk) begin
     if (rst_early | rst) begin
