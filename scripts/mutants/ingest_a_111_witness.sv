// Mutant 111 witness
`timescale 1ns/1ps

module ingest_a_111_witness;

  localparam int TILES = 18;
  localparam int MARKED_TILE = 16;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [255:0] tdata = '0;
  logic tvalid = 1'b0;
  logic tlast = 1'b0;
  logic tuser = 1'b0;
  wire ready [2];
  wire [674:0] seen [2];

  always #0.5 clk = ~clk;

  // Original and mutant on the same stream, every output compared
  for (genvar side = 0; side < 2; side++) begin : g_side
    wire closed;
    wire aval_wr_en, abmp_wr_en, tptr_wr_en, row_done, row_error, zero_row, a_error;
    wire [7:0] aval_wr_addr, tptr_wr_addr;
    wire [255:0] aval_wr_data, abmp_wr_data;
    wire [5:0] abmp_wr_addr;
    wire [33:0] tptr_wr_data;
    wire [1:0] row_buf;
    wire [63:0] row_bitmap;
    wire [15:0] row_i, row_count;
    if (side == 0) begin : g_original
      ingest_a u_dut (.clk, .rst, .rst_early(1'b0), .scan_en(1'b0), .cfg_stream_en(1'b1), .cfg_landed(1'b1),
        .s_axis_a_tdata(tdata), .s_axis_a_tvalid(tvalid), .s_axis_a_tlast(tlast), .s_axis_a_tuser(tuser),
        .s_axis_a_tready(ready[side]), .stream_closed(closed), .aval_rd_busy(1'b0), .abmp_rd_busy(1'b0),
        .tptr_rd_busy(1'b0), .aval_wr_en, .aval_wr_addr, .aval_wr_data, .abmp_wr_en, .abmp_wr_addr, .abmp_wr_data,
        .tptr_wr_en, .tptr_wr_addr, .tptr_wr_data, .row_done, .row_buf, .row_bitmap, .row_i, .row_count,
        .row_error, .row_retire(1'b0), .zero_row, .a_error);
    end else begin : g_mutant
      ingest_a_mutant u_dut (.clk, .rst, .rst_early(1'b0), .scan_en(1'b0), .cfg_stream_en(1'b1), .cfg_landed(1'b1),
        .s_axis_a_tdata(tdata), .s_axis_a_tvalid(tvalid), .s_axis_a_tlast(tlast), .s_axis_a_tuser(tuser),
        .s_axis_a_tready(ready[side]), .stream_closed(closed), .aval_rd_busy(1'b0), .abmp_rd_busy(1'b0),
        .tptr_rd_busy(1'b0), .aval_wr_en, .aval_wr_addr, .aval_wr_data, .abmp_wr_en, .abmp_wr_addr, .abmp_wr_data,
        .tptr_wr_en, .tptr_wr_addr, .tptr_wr_data, .row_done, .row_buf, .row_bitmap, .row_i, .row_count,
        .row_error, .row_retire(1'b0), .zero_row, .a_error);
    end
    assign seen[side] = {ready[side], closed, aval_wr_en, aval_wr_addr, aval_wr_data, abmp_wr_en, abmp_wr_addr,
                         abmp_wr_data, tptr_wr_en, tptr_wr_addr, tptr_wr_data, row_done, row_buf, row_bitmap, row_i,
                         row_count, row_error, zero_row, a_error};
  end

  // Beats of one A row: 15 full tiles and one of 10 lines fill 250 lines, the 17th tile needs 16 more and is too
  // large, a value beat of it carries the marker, and the last tile needs 6 lines
  logic [257:0] beats [$];

  function automatic int tile_lines(input int tile);
    if (tile < 15)
      return 16;
    if (tile == 15)
      return 10;
    if (tile == 16)
      return 16;
    return 6;
  endfunction

  initial begin
    logic [255:0] header;
    logic [255:0] occupancy;
    int lines;
    header = '0;
    header[63:0] = (64'd1 << TILES) - 64'd1;
    header[79:64] = 16'd5;
    header[95:80] = 16'd1;
    beats.push_back({1'b1, 1'b0, header});
    for (int tile = 0; tile < TILES; tile++) begin
      lines = tile_lines(tile);
      occupancy = '0;
      for (int row = 0; row < lines; row++)
        occupancy[16 * row +: 16] = 16'hFFFF;
      beats.push_back({1'b0, 1'b0, occupancy});
      for (int line = 0; line < lines; line++)
        beats.push_back({tile == MARKED_TILE && line == 3, tile == TILES - 1 && line == lines - 1,
                         256'(tile * 256 + line)});
    end
    $display("witness: %0d beats in one row of %0d tiles", beats.size(), TILES);
  end

  // Offer the beats while both inputs agree
  int cycle = 0;
  int taken = 0;
  int first_difference = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (seen[0] !== seen[1] && first_difference < 0) begin
        first_difference = cycle;
        $display("witness: outputs part in cycle %0d after %0d beats (abmp_wr_en %b against %b, tptr_wr_en %b against %b)",
                 cycle, taken, g_side[0].abmp_wr_en, g_side[1].abmp_wr_en, g_side[0].tptr_wr_en,
                 g_side[1].tptr_wr_en);
      end
      if (tvalid && ready[0])
        taken = taken + 1;
    end
  end

  always @(negedge clk) begin
    if (!rst && taken < beats.size()) begin
      {tuser, tlast, tdata} = beats[taken];
      tvalid = 1'b1;
    end else begin
      tvalid = 1'b0;
    end
  end

  initial begin
    repeat (4)
      @(posedge clk);
    #0.1 rst = 1'b0;
    wait (taken == beats.size());
    repeat (64)
      @(posedge clk);
    if (first_difference < 0)
      $display("witness: no difference in %0d cycles", cycle);
    $finish;
  end

endmodule
