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

  typedef enum logic [2:0] {
    WAIT_MARKER,
    HEADER,
    TILE,
    SKIP,
    EXPAND,
    DISCARD
  } parse_state_t;

  function automatic logic [4:0] count_ones16(input logic [15:0] bits);
    logic [4:0] total;
    total = 5'd0;
    for (int b = 0; b < 16; b++) begin
      total = total + {4'd0, bits[b]};
    end
    return total;
  endfunction

  function automatic logic [3:0] count_ones8(input logic [7:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int b = 0; b < 8; b++) begin
      total = total + {3'd0, bits[b]};
    end
    return total;
  endfunction

  function automatic logic [63:0] any_below64(input logic [63:0] bits);
    logic [63:0] below;
    below = {bits[62:0], 1'b0};
    for (int step = 1; step < 64; step = step * 2) begin
      below = below | (below << step);
    end
    return below;
  endfunction

  function automatic logic [5:0] encode64(input logic [63:0] onehot);
    logic [5:0] index;
    index = 6'd0;
    for (int b = 0; b < 64; b++) begin
      if (onehot[b]) begin
        index = index | b[5:0];
      end
    end
    return index;
  endfunction

  // Input register and skid entry
  logic         ready_q;
  logic         in_clk;
  logic [257:0] in_beat_q;
  logic         in_tvalid_q;
  logic         in_taken_q;
  logic         in_hold_q;
  logic         in_item;
  logic         skid_clk;
  logic         skid_load;
  logic [257:0] skid_beat_q;
  logic         skid_valid_q;
  logic [3:0]   skid_select_q;
  logic         skid_valid_next;
  logic         in_hold_next;
  logic         ready_next;
  logic         head_valid;
  logic [257:0] head;
  logic [255:0] head_data;
  logic         head_last;
  logic         head_marker;
  logic         pop;

  // Occupancy count of the head beat
  logic [1:0]   head_age_q;
  logic [4:0]   in_ones_q [16];
  logic [4:0]   skid_ones_q [16];
  logic [4:0]   head_ones [16];
  logic [8:0]   nonzeros_q;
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
  logic [511:0] shifted;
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

  // Capture the port while ready, with no logic in front of the registers
  clock_gate u_in_gate (
    .clk(clk),
    .enable(ready_q),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_beat_q <= {s_axis_b_tuser, s_axis_b_tlast, s_axis_b_tdata};
  end

  // Sample valid raw, it is qualified by the registered ready
  always_ff @(posedge clk) begin
    in_tvalid_q <= s_axis_b_tvalid;
  end

  assign in_item = (in_tvalid_q & in_taken_q) | in_hold_q;
  assign head_valid = skid_valid_q | in_item;

  // Select the head beat from four copies of the skid valid flag, each for a quarter of the bits
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      head[64*q +: 64] = skid_select_q[q] ? skid_beat_q[64*q +: 64] : in_beat_q[64*q +: 64];
    end
    head[257:256] = skid_valid_q ? skid_beat_q[257:256] : in_beat_q[257:256];
  end

  assign head_data = head[255:0];
  assign head_last = head[256];
  assign head_marker = head[257];

  // Move the input beat to the skid entry when it is not taken
  always_comb begin
    if (skid_valid_q) begin
      skid_load = pop & in_item;
      skid_valid_next = ~pop | in_item;
      in_hold_next = ~pop & in_item;
    end else begin
      skid_load = ~pop & in_item;
      skid_valid_next = ~pop & in_item;
      in_hold_next = 1'b0;
    end
  end

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat_q <= in_beat_q;
  end

  // Assume a beat arrives whenever ready was high, so ready never depends on tvalid
  assign ready_next = cfg_stream_en & cfg_landed & ~(skid_valid_next & (in_hold_next | ready_q));

  always_ff @(posedge clk) begin
    if (rst_early | rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_taken_q <= 1'b0;
      in_hold_q <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_select_q <= 4'd0;
    end else begin
      in_taken_q <= ready_q;
      in_hold_q <= in_hold_next;
      skid_valid_q <= skid_valid_next;
      skid_select_q <= {4{skid_valid_next}};
    end
  end

  assign s_axis_b_tready = ready_q;

  // Count the head beat's ones in two cycles
  always_ff @(posedge clk) begin
    if (rst | pop | ~head_valid) begin
      head_age_q <= 2'd0;
    end else if (head_age_q != 2'd2) begin
      head_age_q <= head_age_q + 2'd1;
    end
  end

  // Count the input beat's rows, and keep the counts with the beat when it moves to the skid entry
  always_ff @(posedge clk) begin
    for (int r = 0; r < 16; r++) begin
      in_ones_q[r] <= count_ones16(in_beat_q[16*r +: 16]);
    end
  end

  always_ff @(posedge skid_clk) begin
    for (int r = 0; r < 16; r++) begin
      skid_ones_q[r] <= count_ones16(in_beat_q[16*r +: 16]);
    end
  end

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      head_ones[r] = skid_valid_q ? skid_ones_q[r] : in_ones_q[r];
    end
  end

  always_ff @(posedge clk) begin
    nonzeros_q <= {4'd0, head_ones[0]} + {4'd0, head_ones[1]} + {4'd0, head_ones[2]} + {4'd0, head_ones[3]}
                + {4'd0, head_ones[4]} + {4'd0, head_ones[5]} + {4'd0, head_ones[6]} + {4'd0, head_ones[7]}
                + {4'd0, head_ones[8]} + {4'd0, head_ones[9]} + {4'd0, head_ones[10]} + {4'd0, head_ones[11]}
                + {4'd0, head_ones[12]} + {4'd0, head_ones[13]} + {4'd0, head_ones[14]} + {4'd0, head_ones[15]};
  end

  assign count_ready = head_age_q == 2'd2;
  assign head_beats = 5'((nonzeros_q + 9'd15) >> 4);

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
  assign have_values = ((mask_ones == 4'd0) | head_valid) & (~straddle | (skid_valid_q & in_item & ~head_last));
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
  assign window = {in_beat_q[255:0], head_data};
  assign shifted = window >> {low_index_q, 4'd0};

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      half_row_data[16*e +: 16] = mask[e] ? shifted[16*count_ones8(mask & ((8'd1 << e) - 8'd1)) +: 16] : 16'h0000;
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
          values_left_next = nonzeros_q;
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
