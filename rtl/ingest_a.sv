// A stream ingest
module ingest_a (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,
  input  logic         cfg_stream_en,
  input  logic         cfg_landed,
  input  logic [255:0] s_axis_a_tdata,
  input  logic         s_axis_a_tvalid,
  input  logic         s_axis_a_tlast,
  input  logic         s_axis_a_tuser,
  output logic         s_axis_a_tready,
  output logic         stream_closed,
  output logic         beats_held,
  input  logic         b_waiting,
  input  logic         aval_rd_busy,
  input  logic         abmp_rd_busy,
  input  logic         tptr_rd_busy,
  output logic         aval_wr_en,
  output logic [7:0]   aval_wr_addr,
  output logic [255:0] aval_wr_data,
  output logic         abmp_wr_en,
  output logic [5:0]   abmp_wr_addr,
  output logic [255:0] abmp_wr_data,
  output logic         tptr_wr_en,
  output logic [7:0]   tptr_wr_addr,
  output logic [33:0]  tptr_wr_data,
  output logic         row_done,
  output logic [1:0]   row_buf,
  output logic [63:0]  row_bitmap,
  output logic [15:0]  row_i,
  output logic [15:0]  row_count,
  output logic         row_error,
  input  logic         row_retire,
  output logic         zero_row,
  output logic         a_error
);

  import spgemm_pkg::*;

  typedef enum logic [2:0] {
    WAIT_MARKER,
    HEADER,
    OCCUPANCY,
    VALUES,
    DISCARD
  } parse_state_t;

  // Head beat
  logic         head_valid;
  logic [255:0] head_data;
  logic         head_last;
  logic         head_marker;
  logic         pop;
  logic [8:0]   nonzeros;
  logic         count_ready;

  // Parser
  parse_state_t state_q;
  parse_state_t state_next;
  logic [63:0]  tiles_q;
  logic [63:0]  tiles_next;
  logic [63:0]  stored_q;
  logic [63:0]  stored_next;
  logic [15:0]  row_i_q;
  logic [15:0]  row_i_next;
  logic [15:0]  row_count_q;
  logic [15:0]  row_count_next;
  logic         row_error_q;
  logic         row_error_next;
  logic         keep_row_q;
  logic         keep_row_next;
  logic [8:0]   row_lines_q;
  logic [8:0]   row_lines_next;
  logic         row_full_q;
  logic         row_full_next;
  logic [5:0]   tile_k_q;
  logic [5:0]   tile_k_next;
  logic         tile_keep_q;
  logic         tile_keep_next;
  logic [4:0]   tile_beats_q;
  logic [4:0]   tile_beats_next;
  logic [7:0]   tile_line_q;
  logic [7:0]   tile_line_next;
  logic         finish;
  logic         open_row;

  // Tile selection
  logic [63:0]  tile_low;
  logic [63:0]  tile_above;
  logic [63:0]  tiles_rest_q;
  logic         rest_empty_q;
  logic [5:0]   tile_k_q_ahead;
  logic         selection_fresh_q;

  // Occupancy decision
  logic [4:0]   lines_needed;
  logic [9:0]   row_lines_sum;
  logic [9:0]   line_used_sum;
  logic [8:0]   line_used;
  logic [6:0]   bmp_used;
  logic         tile_empty;
  logic         tile_fits_row;
  logic [4:0]   lines_needed_q;
  logic [8:0]   row_lines_sum_q;
  logic         count_tile_q;
  logic         store_tile_q;
  logic         oversize_q;
  logic         space_q;
  logic         room;

  // Capacity pointers
  logic [8:0]   line_head_q;
  logic [8:0]   line_head_next;
  logic [8:0]   line_tail_q;
  logic [6:0]   bmp_head_q;
  logic [6:0]   bmp_head_next;
  logic [6:0]   bmp_tail_q;
  logic [8:0]   line_end_q [4];
  logic [6:0]   bmp_end_q [4];
  logic [1:0]   row_write_q;
  logic [1:0]   row_oldest_q;
  logic [2:0]   resident_q;
  logic         header_takes_buffer;

  // Tile pointer write buffer
  logic         tptr_pending_q;
  logic [7:0]   tptr_addr_q;
  logic [33:0]  tptr_data_q;
  logic         tptr_post;
  logic         tptr_clk;

  // Input register, skid entry and count of the head beat's ones
  // The count waits a third cycle, in which the room for the tile is checked.
  stream_input #(
    .READY_AGE(3)
  ) u_input (
    .clk(clk),
    .rst(rst),
    .rst_early(rst_early),
    .scan_en(scan_en),
    .cfg_stream_en(cfg_stream_en),
    .cfg_landed(cfg_landed),
    .take_more(b_waiting & ~row_done),
    .tdata(s_axis_a_tdata),
    .tvalid(s_axis_a_tvalid),
    .tlast(s_axis_a_tlast),
    .tuser(s_axis_a_tuser),
    .tready(s_axis_a_tready),
    .closed(stream_closed),
    .pop(pop),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_last(head_last),
    .head_marker(head_marker),
    .skid_valid(),
    .input_valid(),
    .input_data(),
    .nonzeros(nonzeros),
    .count_ready(count_ready)
  );

  assign beats_held = head_valid;

  // Select the lowest remaining tile a cycle ahead, the search over 64 bits is too slow next to the parser
  assign tile_above = tiles_q & any_below64(tiles_q);
  assign tile_low = tiles_q & ~tile_above;

  always_ff @(posedge clk) begin
    tiles_rest_q <= tile_above;
    rest_empty_q <= tile_above == 64'd0;
    tile_k_q_ahead <= encode64(tile_low);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      selection_fresh_q <= 1'b0;
    end else begin
      selection_fresh_q <= ~pop;
    end
  end

  // Check room for the tile
  assign lines_needed = 5'((nonzeros + 9'd15) >> 4);
  assign tile_empty = nonzeros == 9'd0;
  assign row_lines_sum = {1'b0, row_lines_q} + {5'd0, lines_needed};
  assign tile_fits_row = ~row_full_q & (row_lines_sum <= 10'd256);
  assign line_used = line_head_q - line_tail_q;
  assign line_used_sum = {1'b0, line_used} + {5'd0, lines_needed};
  assign bmp_used = bmp_head_q - bmp_tail_q;
  // Register the checks, the pointers they read only move while the head beat is young
  always_ff @(posedge clk) begin
    lines_needed_q <= lines_needed;
    row_lines_sum_q <= row_lines_sum[8:0];
    count_tile_q <= ~tile_empty & tile_fits_row;
    store_tile_q <= keep_row_q & ~tile_empty & tile_fits_row;
    oversize_q <= ~tile_empty & ~row_full_q & ~tile_fits_row;
    space_q <= (line_used_sum <= 10'd256) & (bmp_used != 7'd64);
  end

  assign room = space_q & ~abmp_rd_busy & ~tptr_pending_q;

  assign header_takes_buffer = head_data[95:80] != 16'd0;

  // Parse one beat
  always_comb begin
    state_next = state_q;
    tiles_next = tiles_q;
    stored_next = stored_q;
    row_i_next = row_i_q;
    row_count_next = row_count_q;
    row_error_next = row_error_q;
    keep_row_next = keep_row_q;
    row_lines_next = row_lines_q;
    row_full_next = row_full_q;
    tile_k_next = tile_k_q;
    tile_keep_next = tile_keep_q;
    tile_beats_next = tile_beats_q;
    tile_line_next = tile_line_q;
    line_head_next = line_head_q;
    bmp_head_next = bmp_head_q;
    pop = 1'b0;
    finish = 1'b0;
    open_row = 1'b0;
    tptr_post = 1'b0;
    abmp_wr_en = 1'b0;
    aval_wr_en = 1'b0;

    case (state_q)
      WAIT_MARKER, HEADER: begin
        if (head_valid & (state_q == HEADER | head_marker)) begin
          if (~header_takes_buffer | (resident_q != 3'd4)) begin
            pop = 1'b1;
            open_row = 1'b1;
            tiles_next = head_data[63:0];
            stored_next = 64'd0;
            row_i_next = head_data[79:64];
            row_count_next = head_data[95:80];
            row_error_next = 1'b0;
            keep_row_next = header_takes_buffer;
            row_lines_next = 9'd0;
            row_full_next = 1'b0;
            if (head_data[63:0] == 64'd0) begin
              finish = 1'b1;
              row_error_next = ~head_last;
              state_next = head_last ? HEADER : DISCARD;
            end else if (head_last) begin
              finish = 1'b1;
              row_error_next = 1'b1;
              state_next = HEADER;
            end else begin
              state_next = OCCUPANCY;
            end
          end
        end else if (head_valid) begin
          pop = 1'b1;
        end
      end

      OCCUPANCY: begin
        if (head_valid & count_ready & selection_fresh_q & (~store_tile_q | room)) begin
          pop = 1'b1;
          tiles_next = tiles_rest_q;
          tile_k_next = tile_k_q_ahead;
          tile_keep_next = store_tile_q;
          tile_beats_next = lines_needed_q;
          tile_line_next = line_head_q[7:0];
          if (store_tile_q) begin
            abmp_wr_en = 1'b1;
            tptr_post = 1'b1;
            bmp_head_next = bmp_head_q + 7'd1;
            line_head_next = line_head_q + {4'd0, lines_needed_q};
          end
          if (count_tile_q) begin
            row_lines_next = row_lines_sum_q;
          end
          if (oversize_q) begin
            row_error_next = 1'b1;
            row_full_next = 1'b1;
          end
          if (lines_needed_q == 5'd0) begin
            if (rest_empty_q) begin
              finish = 1'b1;
              row_error_next = row_error_next | ~head_last;
              state_next = head_last ? HEADER : DISCARD;
            end else if (head_last) begin
              finish = 1'b1;
              row_error_next = 1'b1;
              state_next = HEADER;
            end
          end else if (head_last) begin
            finish = 1'b1;
            row_error_next = 1'b1;
            state_next = HEADER;
          end else begin
            state_next = VALUES;
          end
        end
      end

      VALUES: begin
        aval_wr_en = head_valid & tile_keep_q;
        if (head_valid & (~tile_keep_q | ~aval_rd_busy)) begin
          pop = 1'b1;
          tile_beats_next = tile_beats_q - 5'd1;
          tile_line_next = tile_line_q + 8'd1;
          if (tile_beats_q == 5'd1) begin
            if (tile_keep_q) begin
              stored_next = stored_q | (64'd1 << tile_k_q);
            end
            if (tiles_q == 64'd0) begin
              finish = 1'b1;
              row_error_next = row_error_next | ~head_last;
              state_next = head_last ? HEADER : DISCARD;
            end else if (head_last) begin
              finish = 1'b1;
              row_error_next = 1'b1;
              state_next = HEADER;
            end else begin
              state_next = OCCUPANCY;
            end
          end else if (head_last) begin
            finish = 1'b1;
            row_error_next = 1'b1;
            state_next = HEADER;
          end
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
  end

  // Memory writes
  assign aval_wr_addr = tile_line_q;
  assign aval_wr_data = head_data;
  assign abmp_wr_addr = bmp_head_q[5:0];
  assign abmp_wr_data = head_data;
  assign tptr_wr_en = tptr_pending_q;
  assign tptr_wr_addr = tptr_addr_q;
  assign tptr_wr_data = tptr_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tptr_pending_q <= 1'b0;
    end else if (tptr_post) begin
      tptr_pending_q <= 1'b1;
    end else if (~tptr_rd_busy) begin
      tptr_pending_q <= 1'b0;
    end
  end

  clock_gate u_tptr_gate (
    .clk(clk),
    .enable(tptr_post),
    .test_enable(scan_en),
    .gated_clk(tptr_clk)
  );

  always_ff @(posedge tptr_clk) begin
    tptr_addr_q <= {row_write_q, tile_k_q_ahead};
    tptr_data_q <= {10'd0, 1'b1, bmp_head_q[5:0], line_head_q[7:0], nonzeros};
  end

  // Parser state
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= WAIT_MARKER;
      tiles_q <= 64'd0;
      keep_row_q <= 1'b0;
      tile_keep_q <= 1'b0;
      tile_beats_q <= 5'd0;
    end else begin
      state_q <= state_next;
      tiles_q <= tiles_next;
      keep_row_q <= keep_row_next;
      tile_keep_q <= tile_keep_next;
      tile_beats_q <= tile_beats_next;
    end
  end

  always_ff @(posedge clk) begin
    stored_q <= stored_next;
    row_i_q <= row_i_next;
    row_count_q <= row_count_next;
    row_error_q <= row_error_next;
    row_lines_q <= row_lines_next;
    row_full_q <= row_full_next;
    tile_k_q <= tile_k_next;
    tile_line_q <= tile_line_next;
  end

  // Allocate and free row buffers, lines and bitmap slots
  always_ff @(posedge clk) begin
    if (rst) begin
      line_head_q <= 9'd0;
      line_tail_q <= 9'd0;
      bmp_head_q <= 7'd0;
      bmp_tail_q <= 7'd0;
      row_write_q <= 2'd0;
      row_oldest_q <= 2'd0;
      resident_q <= 3'd0;
    end else begin
      line_head_q <= line_head_next;
      bmp_head_q <= bmp_head_next;
      if (finish & keep_row_next) begin
        row_write_q <= row_write_q + 2'd1;
      end
      if (row_retire) begin
        line_tail_q <= line_end_q[row_oldest_q];
        bmp_tail_q <= bmp_end_q[row_oldest_q];
        row_oldest_q <= row_oldest_q + 2'd1;
      end
      resident_q <= resident_q + {2'd0, open_row & keep_row_next} - {2'd0, row_retire};
    end
  end

  always_ff @(posedge clk) begin
    if (finish & keep_row_next) begin
      line_end_q[row_write_q] <= line_head_next;
      bmp_end_q[row_write_q] <= bmp_head_next;
    end
  end

  // Hand the finished row to the scheduler
  always_ff @(posedge clk) begin
    if (rst) begin
      row_done <= 1'b0;
      zero_row <= 1'b0;
      a_error <= 1'b0;
    end else begin
      row_done <= finish & keep_row_next;
      zero_row <= open_row & ~keep_row_next;
      a_error <= finish & row_error_next;
    end
  end

  // Load the row fields every cycle, the scheduler reads them with row_done only
  always_ff @(posedge clk) begin
    row_buf <= row_write_q;
    row_bitmap <= stored_next;
    row_i <= row_i_next;
    row_count <= row_count_next;
    row_error <= row_error_next;
  end

endmodule
