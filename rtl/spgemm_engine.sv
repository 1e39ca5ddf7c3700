// SpGEMM engine
module spgemm_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out,

  input  logic [255:0] s_axis_a_tdata,
  input  logic         s_axis_a_tvalid,
  input  logic         s_axis_a_tlast,
  input  logic         s_axis_a_tuser,
  output logic         s_axis_a_tready,

  input  logic [255:0] s_axis_b_tdata,
  input  logic         s_axis_b_tvalid,
  input  logic         s_axis_b_tlast,
  input  logic         s_axis_b_tuser,
  output logic         s_axis_b_tready,

  output logic [255:0] m_axis_c_tdata,
  output logic [32:0]  m_axis_c_tuser,
  output logic         m_axis_c_tvalid,
  output logic         m_axis_c_tlast,
  input  logic         m_axis_c_tready,

  input  logic [511:0] rbus_in,
  output logic [511:0] rbus_out,

  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_ready,
  output logic         ring_out_valid,
  output logic         ring_out_first,
  output logic [7:0]   ring_out_data,
  input  logic         ring_in_ready
);

  // Resets
  logic rst_early;
  logic rst;
  logic ring_rst_early;
  logic ring_rst;

  // Configuration and counters
  logic        cfg_stream_en;
  logic        cfg_count_en;
  logic        cfg_landed;
  logic        a_closed;
  logic        b_closed;
  logic        a_beats_held;
  logic        b_beats_held;
  logic        b_waiting;
  logic        a_final_q;
  logic        status_a_closed;
  logic        status_b_closed;
  logic [31:0] count_products;
  logic [31:0] count_c_tiles;
  logic [31:0] count_a_rows;
  logic [31:0] count_errors;
  logic        ev_products_beat;
  logic        ev_c_tile;
  logic        ev_a_row;
  logic        ev_error;

  // Memory ports
  logic         aval_rd_en;
  logic [7:0]   aval_rd_addr;
  logic [255:0] aval_rd_data;
  logic         aval_wr_en;
  logic [7:0]   aval_wr_addr;
  logic [255:0] aval_wr_data;
  logic         abmp_rd_en;
  logic [5:0]   abmp_rd_addr;
  logic [255:0] abmp_rd_data;
  logic         abmp_wr_en;
  logic [5:0]   abmp_wr_addr;
  logic [255:0] abmp_wr_data;
  logic         tptr_rd_en;
  logic [7:0]   tptr_rd_addr;
  logic [33:0]  tptr_rd_data;
  logic         tptr_wr_en;
  logic [7:0]   tptr_wr_addr;
  logic [33:0]  tptr_wr_data;
  logic         bden_rd_en_0;
  logic         bden_rd_en_1;
  logic [7:0]   bden_rd_addr;
  logic [127:0] bden_rdata_0;
  logic [127:0] bden_rdata_1;
  logic         bden_wr_en_0;
  logic         bden_wr_en_1;
  logic [7:0]   bden_wr_addr;
  logic [127:0] bden_wr_data;

  // Ingest A to the scheduler
  logic         row_done;
  logic [1:0]   row_buf;
  logic [63:0]  row_bitmap;
  logic [15:0]  row_i;
  logic [15:0]  row_count;
  logic         row_error;
  logic         row_retire;
  logic         zero_row;
  logic         a_error;

  // Ingest B to the scheduler
  logic [63:0]  hdr_bitmap;
  logic         col_valid;
  logic [1:0]   col_rowbuf;
  logic [63:0]  col_match;
  logic         col_take;
  logic         evt_valid;
  logic         evt_token;
  logic [5:0]   evt_k;
  logic [3:0]   evt_bslot;
  logic [1:0]   evt_rowbuf;
  logic [15:0]  evt_j;
  logic         evt_error;
  logic         evt_ready;
  logic         bslot_free;
  logic [3:0]   bslot_free_id_unused;
  logic         b_error;

  // Issue queue
  logic         iq_valid;
  logic         iq_token;
  logic [5:0]   iq_k;
  logic [1:0]   iq_rowbuf;
  logic [3:0]   iq_bslot;
  logic [2:0]   iq_cslot;
  logic [32:0]  iq_info;
  logic         iq_ready;

  // Beat stream at I-1
  logic         beat_valid;
  logic         beat_token;
  logic         beat_half;
  logic [3:0]   beat_row;
  logic [2:0]   beat_cslot;
  logic [15:0]  beat_aval;
  logic [32:0]  beat_info;

  // Accumulator loop and drain
  logic [255:0] sum_data;
  logic [255:0] acc_rdata_0;
  logic [255:0] acc_rdata_1;
  logic [4:0]   addend_select;
  logic         sum_select;
  logic         token_done;
  logic         drain_request;
  logic         drain_bank;
  logic [2:0]   drain_slot;
  logic [3:0]   drain_row;
  logic         drain_grant;
  logic         drain_rvalid;
  logic [255:0] drain_rdata;
  logic         slot_free;
  logic [2:0]   slot_free_id;

  // Tie the scan outputs until the chains are stitched in layout
  assign scan_out = '0;

  // Synchronize both resets
  reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .rst_early(rst_early),
    .rst(rst)
  );

  reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_early(ring_rst_early),
    .rst(ring_rst)
  );

  // Pass the reduction bus through
  rbus_pipe #(
    .WIDTH(512)
  ) u_rbus_pipe (
    .clk(clk),
    .rbus_in(rbus_in),
    .rbus_out(rbus_out)
  );

  // Ring node with its crossings
  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_early(ring_rst_early),
    .ring_rst(ring_rst),
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_out_ready(ring_out_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .ring_in_ready(ring_in_ready),
    .products(count_products),
    .c_tiles(count_c_tiles),
    .a_rows(count_a_rows),
    .errors(count_errors),
    .a_closed(status_a_closed),
    .b_closed(status_b_closed),
    .cfg_stream_en(cfg_stream_en),
    .cfg_count_en(cfg_count_en),
    .cfg_landed(cfg_landed)
  );

  event_counters u_event_counters (
    .clk(clk),
    .rst(rst),
    .count_en(cfg_count_en),
    .ev_products_beat(ev_products_beat),
    .ev_c_tile(ev_c_tile),
    .ev_a_row(ev_a_row),
    .ev_error(ev_error),
    .products(count_products),
    .c_tiles(count_c_tiles),
    .a_rows(count_a_rows),
    .errors(count_errors)
  );

  // Front: stream ingest
  ingest_a u_ingest_a (
    .clk(clk),
    .rst(rst),
    .rst_early(rst_early),
    .scan_en(scan_en),
    .cfg_stream_en(cfg_stream_en),
    .cfg_landed(cfg_landed),
    .s_axis_a_tdata(s_axis_a_tdata),
    .s_axis_a_tvalid(s_axis_a_tvalid),
    .s_axis_a_tlast(s_axis_a_tlast),
    .s_axis_a_tuser(s_axis_a_tuser),
    .s_axis_a_tready(s_axis_a_tready),
    .stream_closed(a_closed),
    .beats_held(a_beats_held),
    .b_waiting(b_waiting),
    .aval_rd_busy(aval_rd_en),
    .abmp_rd_busy(abmp_rd_en),
    .tptr_rd_busy(tptr_rd_en),
    .aval_wr_en(aval_wr_en),
    .aval_wr_addr(aval_wr_addr),
    .aval_wr_data(aval_wr_data),
    .abmp_wr_en(abmp_wr_en),
    .abmp_wr_addr(abmp_wr_addr),
    .abmp_wr_data(abmp_wr_data),
    .tptr_wr_en(tptr_wr_en),
    .tptr_wr_addr(tptr_wr_addr),
    .tptr_wr_data(tptr_wr_data),
    .row_done(row_done),
    .row_buf(row_buf),
    .row_bitmap(row_bitmap),
    .row_i(row_i),
    .row_count(row_count),
    .row_error(row_error),
    .row_retire(row_retire),
    .zero_row(zero_row),
    .a_error(a_error)
  );

  ingest_b u_ingest_b (
    .clk(clk),
    .rst(rst),
    .rst_early(rst_early),
    .scan_en(scan_en),
    .cfg_stream_en(cfg_stream_en),
    .cfg_landed(cfg_landed),
    .s_axis_b_tdata(s_axis_b_tdata),
    .s_axis_b_tvalid(s_axis_b_tvalid),
    .s_axis_b_tlast(s_axis_b_tlast),
    .s_axis_b_tuser(s_axis_b_tuser),
    .s_axis_b_tready(s_axis_b_tready),
    .stream_closed(b_closed),
    .beats_held(b_beats_held),
    .header_waiting(b_waiting),
    .hdr_bitmap(hdr_bitmap),
    .col_valid(col_valid),
    .col_rowbuf(col_rowbuf),
    .col_match(col_match),
    .col_take(col_take),
    .evt_valid(evt_valid),
    .evt_token(evt_token),
    .evt_k(evt_k),
    .evt_bslot(evt_bslot),
    .evt_rowbuf(evt_rowbuf),
    .evt_j(evt_j),
    .evt_error(evt_error),
    .evt_ready(evt_ready),
    .bden_rd_busy_0(bden_rd_en_0),
    .bden_rd_busy_1(bden_rd_en_1),
    .bden_wr_en_0(bden_wr_en_0),
    .bden_wr_en_1(bden_wr_en_1),
    .bden_wr_addr(bden_wr_addr),
    .bden_wr_data(bden_wr_data),
    .bslot_free(bslot_free),
    .b_error(b_error)
  );

  // Close A for good, then B
  // The A input is closed for good only at a moment when the B input holds no beat, because until then a B header
  // may still wait for an A row and open the A input again. B closes once every A row that has arrived has its
  // columns. The flag is set in reset, so that STATUS reads 0x3 until a configuration with STREAM_EN = 1 lands.
  always_ff @(posedge clk) begin
    if (rst) begin
      a_final_q <= 1'b1;
    end else begin
      a_final_q <= (~cfg_stream_en & a_final_q) | (a_closed & b_closed & ~b_beats_held);
    end
  end

  assign status_a_closed = a_final_q & ~cfg_stream_en;
  assign status_b_closed = a_final_q & b_closed & ~a_beats_held & ~row_done & ~col_valid;

  // Front: scheduling and issue
  isect_sched u_isect_sched (
    .clk(clk),
    .rst(rst),
    .row_done(row_done),
    .row_buf(row_buf),
    .row_bitmap(row_bitmap),
    .row_i(row_i),
    .row_count(row_count),
    .row_error(row_error),
    .row_retire(row_retire),
    .zero_row(zero_row),
    .a_error(a_error),
    .b_error(b_error),
    .hdr_bitmap(hdr_bitmap),
    .col_take(col_take),
    .col_valid(col_valid),
    .col_rowbuf(col_rowbuf),
    .col_match(col_match),
    .evt_valid(evt_valid),
    .evt_token(evt_token),
    .evt_k(evt_k),
    .evt_bslot(evt_bslot),
    .evt_rowbuf(evt_rowbuf),
    .evt_j(evt_j),
    .evt_error(evt_error),
    .evt_ready(evt_ready),
    .iq_valid(iq_valid),
    .iq_token(iq_token),
    .iq_k(iq_k),
    .iq_rowbuf(iq_rowbuf),
    .iq_bslot(iq_bslot),
    .iq_cslot(iq_cslot),
    .iq_info(iq_info),
    .iq_ready(iq_ready),
    .beat_token(beat_token),
    .slot_free(slot_free),
    .slot_free_id(slot_free_id),
    .ev_a_row(ev_a_row),
    .ev_error(ev_error)
  );

  nz_issue u_nz_issue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .iq_valid(iq_valid),
    .iq_token(iq_token),
    .iq_k(iq_k),
    .iq_rowbuf(iq_rowbuf),
    .iq_bslot(iq_bslot),
    .iq_cslot(iq_cslot),
    .iq_info(iq_info),
    .iq_ready(iq_ready),
    .tptr_rd_en(tptr_rd_en),
    .tptr_rd_addr(tptr_rd_addr),
    .tptr_rd_data(tptr_rd_data),
    .abmp_rd_en(abmp_rd_en),
    .abmp_rd_addr(abmp_rd_addr),
    .abmp_rd_data(abmp_rd_data),
    .aval_rd_en(aval_rd_en),
    .aval_rd_addr(aval_rd_addr),
    .aval_rd_data(aval_rd_data),
    .beat_valid(beat_valid),
    .beat_token(beat_token),
    .beat_half(beat_half),
    .beat_row(beat_row),
    .beat_cslot(beat_cslot),
    .beat_aval(beat_aval),
    .beat_info(beat_info),
    .bden_rd_en_0(bden_rd_en_0),
    .bden_rd_en_1(bden_rd_en_1),
    .bden_rd_addr(bden_rd_addr),
    .bslot_free(bslot_free),
    .bslot_free_id(bslot_free_id_unused),
    .ev_products_beat(ev_products_beat)
  );

  // Front memories
  // SPGEMM_AVAL_ONE_MACRO keeps the A values in one 256-bit macro, as the 13-macro derivative does. Without it
  // they take two 128-bit macros, bits 127:0 and 255:128.
`ifdef SPGEMM_AVAL_ONE_MACRO
  sram_aval u_aval_ram (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rd_en(aval_rd_en),
    .rd_addr(aval_rd_addr),
    .wr_en(aval_wr_en),
    .wr_addr(aval_wr_addr),
    .wr_data(aval_wr_data),
    .rd_data(aval_rd_data)
  );
`else
  sram_256x128 u_aval_ram_0 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rd_en(aval_rd_en),
    .rd_addr(aval_rd_addr),
    .wr_en(aval_wr_en),
    .wr_addr(aval_wr_addr),
    .wr_data(aval_wr_data[127:0]),
    .rd_data(aval_rd_data[127:0])
  );

  sram_256x128 u_aval_ram_1 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rd_en(aval_rd_en),
    .rd_addr(aval_rd_addr),
    .wr_en(aval_wr_en),
    .wr_addr(aval_wr_addr),
    .wr_data(aval_wr_data[255:128]),
    .rd_data(aval_rd_data[255:128])
  );
`endif

  sram_abmp u_abmp_ram (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rd_en(abmp_rd_en),
    .rd_addr(abmp_rd_addr),
    .wr_en(abmp_wr_en),
    .wr_addr(abmp_wr_addr),
    .wr_data(abmp_wr_data),
    .rd_data(abmp_rd_data)
  );

  sram_tptr u_tptr_ram (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rd_en(tptr_rd_en),
    .rd_addr(tptr_rd_addr),
    .wr_en(tptr_wr_en),
    .wr_addr(tptr_wr_addr),
    .wr_data(tptr_wr_data),
    .rd_data(tptr_rd_data)
  );

  sram_256x128 u_bden_ram_0 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rd_en(bden_rd_en_0),
    .rd_addr(bden_rd_addr),
    .wr_en(bden_wr_en_0),
    .wr_addr(bden_wr_addr),
    .wr_data(bden_wr_data),
    .rd_data(bden_rdata_0)
  );

  sram_256x128 u_bden_ram_1 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rd_en(bden_rd_en_1),
    .rd_addr(bden_rd_addr),
    .wr_en(bden_wr_en_1),
    .wr_addr(bden_wr_addr),
    .wr_data(bden_wr_data),
    .rd_data(bden_rdata_1)
  );

  // Back: lanes, accumulators and drain
  window_dp u_window_dp (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_half(beat_half),
    .beat_aval(beat_aval),
    .bden_rdata_0(bden_rdata_0),
    .bden_rdata_1(bden_rdata_1),
    .acc_rdata_0(acc_rdata_0),
    .acc_rdata_1(acc_rdata_1),
    .addend_select(addend_select),
    .sum_select(sum_select),
    .sum_data(sum_data)
  );

  acc_ctrl u_acc_ctrl (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_token(beat_token),
    .beat_half(beat_half),
    .beat_row(beat_row),
    .beat_cslot(beat_cslot),
    .sum_data(sum_data),
    .acc_rdata_0(acc_rdata_0),
    .acc_rdata_1(acc_rdata_1),
    .addend_select(addend_select),
    .sum_select(sum_select),
    .token_done(token_done),
    .drain_request(drain_request),
    .drain_bank(drain_bank),
    .drain_slot(drain_slot),
    .drain_row(drain_row),
    .drain_grant(drain_grant),
    .drain_rvalid(drain_rvalid),
    .drain_rdata(drain_rdata),
    .slot_free(slot_free),
    .slot_free_id(slot_free_id)
  );

  drain u_drain (
    .clk(clk),
    .rst(rst),
    .rst_early(rst_early),
    .scan_en(scan_en),
    .beat_token(beat_token),
    .beat_cslot(beat_cslot),
    .beat_info(beat_info),
    .token_done(token_done),
    .drain_request(drain_request),
    .drain_bank(drain_bank),
    .drain_slot(drain_slot),
    .drain_row(drain_row),
    .drain_grant(drain_grant),
    .drain_rvalid(drain_rvalid),
    .drain_rdata(drain_rdata),
    .m_axis_c_tdata(m_axis_c_tdata),
    .m_axis_c_tuser(m_axis_c_tuser),
    .m_axis_c_tvalid(m_axis_c_tvalid),
    .m_axis_c_tlast(m_axis_c_tlast),
    .m_axis_c_tready(m_axis_c_tready),
    .slot_free(slot_free),
    .slot_free_id(slot_free_id),
    .ev_c_tile(ev_c_tile)
  );

endmodule
