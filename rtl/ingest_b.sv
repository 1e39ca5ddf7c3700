// B stream ingest and expansion
module ingest_b (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,
  input  logic         cfg_stream_en,
  input  logic         cfg_landed,
  input  logic [255:0] s_axis_b_tdata,
  input  logic         s_axis_b_tvalid,
  input  logic         s_axis_b_tlast,
  input  logic         s_axis_b_tuser,
  output logic         s_axis_b_tready,
  output logic         stream_closed,
  output logic         beats_held,
  output logic         header_waiting,
  output logic [63:0]  hdr_bitmap,
  input  logic         col_valid,
  input  logic [1:0]   col_rowbuf,
  input  logic [63:0]  col_match,
  output logic         col_take,
  output logic         evt_valid,
  output logic         evt_token,
  output logic [5:0]   evt_k,
  output logic [3:0]   evt_bslot,
  output logic [1:0]   evt_rowbuf,
  output logic [15:0]  evt_j,
  output logic         evt_error,
  input  logic         evt_ready,
  input  logic         bden_rd_busy_0,
  input  logic         bden_rd_busy_1,
  output logic         bden_wr_en_0,
  output logic         bden_wr_en_1,
  output logic [7:0]   bden_wr_addr,
  output logic [127:0] bden_wr_data,
  input  logic         bslot_free,
  output logic         b_error
);

  import spgemm_pkg::*;

  typedef enum logic [2:0] {
    WAIT_MARKER,
    HEADER,
    TILE,
    SKIP,
    EXPAND,
    DISCARD
  } parse_state_t;

  function automatic logic [3:0] count_ones8(input logic [7:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int b = 0; b < 8; b++) begin
      total = total + {3'd0, bits[b]};
    end
    return total;
  endfunction

  // Head beat
  logic         head_valid;
  logic [255:0] head_data;
  logic         head_last;
  logic         head_marker;
  logic         skid_valid;
  logic         input_valid;
  logic [255:0] input_data;
  logic         pop;
  logic [8:0]   nonzeros;
  logic         count_ready;
  logic [4:0]   head_beats;

  // Column
  parse_state_t state_q;
  parse_state_t state_next;
  logic [63:0]  tiles_q;
  logic [63:0]  tiles_next;
  logic [63:0]  match_q;
  logic [1:0]   rowbuf_q;
  logic [15:0]  column_j_q;
  logic         column_clk;
  logic         event_clk;
  logic         column_error_q;
  logic         column_error_next;
  logic         ended_q;
  logic         ended_next;
  logic         drop_q;
  logic         drop_next;

  // Tile selection
  logic [63:0]  tiles_live;
  logic [63:0]  tile_low;
  logic [63:0]  tiles_rest;
  logic         live_empty;
  logic [5:0]   tile_k;
  logic         tile_matched;
  logic [63:0]  tiles_rest_q;
  logic         rest_empty_q;
  logic         live_empty_q;
  logic [5:0]   tile_k_q_ahead;
  logic         tile_matched_q;
  logic         selection_fresh_q;

  // Tile
  logic [5:0]   tile_k_q;
  logic [5:0]   tile_k_next;
  logic [4:0]   tile_beats_q;
  logic [4:0]   tile_beats_next;
  logic [4:0]   popped_q;
  logic [4:0]   popped_next;
  logic         occupancy_load;
  logic         occupancy_clear;
  logic         occupancy_enable;
  logic         occupancy_clk;
  logic [255:0] occupancy_q;
  logic [3:0]   mask_ones_q;

  // Expansion
  logic [4:0]   half_row_q;
  logic [4:0]   half_row_next;
  logic         rows_done_q;
  logic         rows_done_next;
  logic [8:0]   values_left_q;
  logic [8:0]   values_left_next;
  logic [3:0]   low_index_q;
  logic [3:0]   low_index_next;
  logic [7:0]   mask;
  logic [3:0]   mask_ones;
  logic [4:0]   window_end;
  logic         crossing;
  logic         straddle;
  logic         have_values;
  logic         macro_free;
  logic         write;
  logic         value_pop;
  logic         cleanup_pop;
  logic         cut_pop;
  logic         beat_is_last;
  logic [511:0] window;
  logic [127:0] shifted;
  logic [3:0]   value_rank;
  logic [127:0] half_row_data;

  // Dense B slots
  logic [3:0]   slot_q;
  logic [3:0]   slot_next;
  logic [3:0]   slot_write_q;
  logic [4:0]   slots_used_q;
  logic         slot_take;
  logic         slot_room;

  // Event to the scheduler
  logic         event_free;
  logic         post_pair;
  logic         post_token;

  // Input register, skid entry and count of the head beat's ones
  stream_input #(
    .READY_AGE(2)
  ) u_input (
    .clk(clk),
    .rst(rst),
    .rst_early(rst_early),
    .scan_en(scan_en),
    .cfg_stream_en(cfg_stream_en),
    .cfg_landed(cfg_landed),
    .take_more(col_valid),
    .tdata(s_axis_b_tdata),
    .tvalid(s_axis_b_tvalid),
    .tlast(s_axis_b_tlast),
    .tuser(s_axis_b_tuser),
    .tready(s_axis_b_tready),
    .closed(stream_closed),
    .pop(pop),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_last(head_last),
    .head_marker(head_marker),
    .skid_valid(skid_valid),
    .input_valid(input_valid),
    .input_data(input_data),
    .nonzeros(nonzeros),
    .count_ready(count_ready)
  );

  assign head_beats = 5'((nonzeros + 9'd15) >> 4);

  // Report a header that waits for its A row
  assign beats_held = head_valid;
  assign header_waiting = head_valid & ~col_valid & ((state_q == HEADER) | ((state_q == WAIT_MARKER) & head_marker));

  // Select the lowest remaining tile, after the end of the packet only among the matching ones
  assign tiles_live = ended_q ? (tiles_q & match_q) : tiles_q;
  assign tiles_rest = tiles_live & any_below64(tiles_live);
  assign tile_low = tiles_live & ~tiles_rest;
  assign tile_k = encode64(tile_low);
  assign tile_matched = (tile_low & match_q) != 64'd0;
  assign live_empty = tiles_live == 64'd0;

  // Register the selection, the search over 64 bits is too slow next to the parser
  always_ff @(posedge clk) begin
    tiles_rest_q <= tiles_rest;
    rest_empty_q <= tiles_rest == 64'd0;
    live_empty_q <= live_empty;
    tile_k_q_ahead <= tile_k;
    tile_matched_q <= tile_matched;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      selection_fresh_q <= 1'b0;
    end else begin
      selection_fresh_q <= ~(pop | slot_take | col_take);
    end
  end

  assign hdr_bitmap = head_data[63:0];

  // Expand one half-row
  assign mask = occupancy_q[7:0];
  assign mask_ones = mask_ones_q;
  assign window_end = {1'b0, low_index_q} + {1'b0, mask_ones};
  assign crossing = window_end >= 5'd16;
  assign straddle = window_end > 5'd16;
  assign have_values = ((mask_ones == 4'd0) | head_valid) & (~straddle | (skid_valid & input_valid & ~head_last));
  assign macro_free = half_row_q[0] ? ~bden_rd_busy_1 : ~bden_rd_busy_0;
  assign write = (state_q == EXPAND) & ~rows_done_q & have_values & macro_free;
  assign value_pop = write & (mask_ones != 4'd0) & crossing;

  // Pop a beat left part-used by the tile's last values in a later cycle, expansion needs no beat by then
  assign cleanup_pop = (state_q == EXPAND) & ~ended_q & (values_left_q == 9'd0) & (popped_q != tile_beats_q)
                     & head_valid;

  // A half-row that runs past a beat with tlast belongs to a cut tile, so pop that beat at once
  assign cut_pop = (state_q == EXPAND) & ~rows_done_q & head_valid & straddle & head_last;

  assign beat_is_last = (popped_q + 5'd1) == tile_beats_q;

  // Align the values of this half-row, the head beat first
  assign window = {input_data, head_data};
  assign shifted = 128'(window >> {low_index_q, 4'd0});

  // Place the value of each set mask bit
  // The value is shifted down by its rank rather than selected by index, so no select can reach past the eight
  // values and read unknown.
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      value_rank = count_ones8(mask & ((8'd1 << e) - 8'd1));
      half_row_data[16*e +: 16] = mask[e] ? 16'(shifted >> {value_rank, 4'd0}) : 16'h0000;
    end
  end

  assign bden_wr_en_0 = write & ~half_row_q[0];
  assign bden_wr_en_1 = write & half_row_q[0];
  assign bden_wr_addr = {slot_q, half_row_q[4:1]};
  assign bden_wr_data = half_row_data;

  assign slot_room = slots_used_q != 5'd16;
  assign event_free = ~evt_valid;

  // Parse one beat
  always_comb begin
    state_next = state_q;
    tiles_next = tiles_q;
    column_error_next = column_error_q;
    ended_next = ended_q;
    drop_next = drop_q;
    tile_k_next = tile_k_q;
    tile_beats_next = tile_beats_q;
    popped_next = popped_q;
    half_row_next = half_row_q;
    rows_done_next = rows_done_q;
    values_left_next = values_left_q;
    low_index_next = low_index_q;
    slot_next = slot_q;
    slot_take = 1'b0;
    occupancy_load = 1'b0;
    occupancy_clear = 1'b0;
    pop = 1'b0;
    col_take = 1'b0;
    post_pair = 1'b0;
    post_token = 1'b0;

    case (state_q)
      WAIT_MARKER, HEADER: begin
        if (head_valid & (state_q == HEADER | head_marker)) begin
          if (col_valid) begin
            pop = 1'b1;
            col_take = 1'b1;
            tiles_next = head_data[63:0];
            column_error_next = 1'b0;
            ended_next = 1'b0;
            drop_next = 1'b0;
            if (head_data[63:0] == 64'd0) begin
              ended_next = 1'b1;
              column_error_next = ~head_last;
              drop_next = ~head_last;
            end else if (head_last) begin
              ended_next = 1'b1;
              column_error_next = 1'b1;
            end
            state_next = TILE;
          end
        end else if (head_valid) begin
          pop = 1'b1;
        end
      end

      TILE: begin
        if (~selection_fresh_q) begin
          state_next = TILE;
        end else if (live_empty_q) begin
          if (event_free) begin
            post_token = 1'b1;
            state_next = drop_q ? DISCARD : HEADER;
          end
        end else if (ended_q) begin
          if (slot_room) begin
            slot_take = 1'b1;
            tiles_next = tiles_rest_q;
            tile_k_next = tile_k_q_ahead;
            tile_beats_next = 5'd0;
            popped_next = 5'd0;
            values_left_next = 9'd0;
            occupancy_clear = 1'b1;
            half_row_next = 5'd0;
            rows_done_next = 1'b0;
            state_next = EXPAND;
          end
        end else if (head_valid & count_ready & (~tile_matched_q | slot_room)) begin
          pop = 1'b1;
          tiles_next = tiles_rest_q;
          tile_k_next = tile_k_q_ahead;
          tile_beats_next = head_beats;
          popped_next = 5'd0;
          half_row_next = 5'd0;
          rows_done_next = 1'b0;
          values_left_next = nonzeros;
          low_index_next = 4'd0;
          if (tile_matched_q) begin
            slot_take = 1'b1;
            occupancy_load = 1'b1;
            state_next = EXPAND;
          end else if (head_beats != 5'd0) begin
            state_next = SKIP;
          end
          if (head_last) begin
            ended_next = 1'b1;
            if ((head_beats != 5'd0) | ~rest_empty_q) begin
              column_error_next = 1'b1;
            end
            if (head_beats != 5'd0) begin
              tile_beats_next = 5'd0;
              values_left_next = 9'd0;
              occupancy_load = 1'b0;
              occupancy_clear = tile_matched_q;
              state_next = tile_matched_q ? EXPAND : TILE;
            end
          end else if ((head_beats == 5'd0) & rest_empty_q) begin
            ended_next = 1'b1;
            column_error_next = 1'b1;
            drop_next = 1'b1;
          end
        end
      end

      SKIP: begin
        if (head_valid) begin
          pop = 1'b1;
          tile_beats_next = tile_beats_q - 5'd1;
          if (head_last) begin
            ended_next = 1'b1;
            state_next = TILE;
            if ((tile_beats_q != 5'd1) | (tiles_q != 64'd0)) begin
              column_error_next = 1'b1;
            end
          end else if (tile_beats_q == 5'd1) begin
            state_next = TILE;
            if (tiles_q == 64'd0) begin
              ended_next = 1'b1;
              column_error_next = 1'b1;
              drop_next = 1'b1;
            end
          end
        end
      end

      EXPAND: begin
        if (write) begin
          half_row_next = half_row_q + 5'd1;
          values_left_next = values_left_q - {5'd0, mask_ones};
          low_index_next = low_index_q + mask_ones;
          if (half_row_q == 5'd31) begin
            rows_done_next = 1'b1;
          end
        end
        if (value_pop | cleanup_pop | cut_pop) begin
          pop = 1'b1;
          popped_next = popped_q + 5'd1;
          if (head_last) begin
            ended_next = 1'b1;
            if (~beat_is_last | (tiles_q != 64'd0)) begin
              column_error_next = 1'b1;
            end
            if (~beat_is_last) begin
              tile_beats_next = 5'd0;
              popped_next = 5'd0;
              values_left_next = 9'd0;
              occupancy_clear = 1'b1;
              half_row_next = 5'd0;
              rows_done_next = 1'b0;
            end
          end else if (beat_is_last & (tiles_q == 64'd0)) begin
            ended_next = 1'b1;
            column_error_next = 1'b1;
            drop_next = 1'b1;
          end
        end
        if (rows_done_q & (popped_q == tile_beats_q) & event_free) begin
          post_pair = 1'b1;
          state_next = TILE;
        end
      end

      DISCARD: begin
        if (head_valid) begin
          pop = 1'b1;
          if (head_last) begin
            state_next = HEADER;
          end
        end
      end

      default: begin
        state_next = WAIT_MARKER;
      end
    endcase

    if (slot_take) begin
      slot_next = slot_write_q;
    end
  end

  // Shift the occupancy bitmap down one half-row per write
  assign occupancy_enable = occupancy_load | occupancy_clear | write;

  clock_gate u_occupancy_gate (
    .clk(clk),
    .enable(occupancy_enable),
    .test_enable(scan_en),
    .gated_clk(occupancy_clk)
  );

  always_ff @(posedge occupancy_clk) begin
    if (occupancy_clear) begin
      occupancy_q <= 256'd0;
      mask_ones_q <= 4'd0;
    end else if (occupancy_load) begin
      occupancy_q <= head_data;
      mask_ones_q <= count_ones8(head_data[7:0]);
    end else begin
      occupancy_q <= occupancy_q >> 8;
      mask_ones_q <= count_ones8(occupancy_q[15:8]);
    end
  end

  // Parser state
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= WAIT_MARKER;
      tiles_q <= 64'd0;
      ended_q <= 1'b0;
      drop_q <= 1'b0;
      rows_done_q <= 1'b0;
      half_row_q <= 5'd0;
      popped_q <= 5'd0;
      tile_beats_q <= 5'd0;
    end else begin
      state_q <= state_next;
      tiles_q <= tiles_next;
      ended_q <= ended_next;
      drop_q <= drop_next;
      rows_done_q <= rows_done_next;
      half_row_q <= half_row_next;
      popped_q <= popped_next;
      tile_beats_q <= tile_beats_next;
    end
  end

  always_ff @(posedge clk) begin
    column_error_q <= column_error_next;
    tile_k_q <= tile_k_next;
    values_left_q <= values_left_next;
    low_index_q <= low_index_next;
    slot_q <= slot_next;
  end

  // Hold the column's match, row buffer and j from its header
  clock_gate u_column_gate (
    .clk(clk),
    .enable(col_take),
    .test_enable(scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    match_q <= col_match;
    rowbuf_q <= col_rowbuf;
    column_j_q <= head_data[79:64];
  end

  // Dense B slots, freed in order by issue
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_write_q <= 4'd0;
      slots_used_q <= 5'd0;
    end else begin
      if (slot_take) begin
        slot_write_q <= slot_write_q + 4'd1;
      end
      slots_used_q <= slots_used_q + {4'd0, slot_take} - {4'd0, bslot_free};
    end
  end

  // Post tiles and column ends
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_valid <= 1'b0;
      b_error <= 1'b0;
    end else begin
      if (post_pair | post_token) begin
        evt_valid <= 1'b1;
      end else if (evt_ready) begin
        evt_valid <= 1'b0;
      end
      b_error <= post_token & column_error_q;
    end
  end

  clock_gate u_event_gate (
    .clk(clk),
    .enable(post_pair | post_token),
    .test_enable(scan_en),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk) begin
    evt_token <= post_token;
    evt_k <= tile_k_q;
    evt_bslot <= slot_q;
    evt_rowbuf <= rowbuf_q;
    evt_j <= column_j_q;
    evt_error <= column_error_q;
  end

endmodule
