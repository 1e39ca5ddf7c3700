// Intersection scheduler
module isect_sched (
  input  logic         clk,
  input  logic         rst,
  input  logic         row_done,
  input  logic [1:0]   row_buf,
  input  logic [63:0]  row_bitmap,
  input  logic [15:0]  row_i,
  input  logic [15:0]  row_count,
  input  logic         row_error,
  output logic         row_retire,
  input  logic         zero_row,
  input  logic         a_error,
  input  logic         b_error,
  input  logic [63:0]  hdr_bitmap,
  input  logic         col_take,
  output logic         col_valid,
  output logic [1:0]   col_rowbuf,
  output logic [63:0]  col_match,
  input  logic         evt_valid,
  input  logic         evt_token,
  input  logic [5:0]   evt_k,
  input  logic [3:0]   evt_bslot,
  input  logic [1:0]   evt_rowbuf,
  input  logic [15:0]  evt_j,
  input  logic         evt_error,
  output logic         evt_ready,
  output logic         iq_valid,
  output logic         iq_token,
  output logic [5:0]   iq_k,
  output logic [1:0]   iq_rowbuf,
  output logic [3:0]   iq_bslot,
  output logic [2:0]   iq_cslot,
  output logic [32:0]  iq_info,
  input  logic         iq_ready,
  input  logic         beat_token,
  input  logic         slot_free,
  input  logic [2:0]   slot_free_id,
  output logic         ev_a_row,
  output logic         ev_error
);

  // Resident A rows by row buffer
  logic [3:0]   row_valid_q;
  logic [3:0]   row_taken_q;
  logic [63:0]  row_bitmap_q [4];
  logic [15:0]  row_i_q [4];
  logic [15:0]  row_last_q [4];
  logic [3:0]   row_error_q;

  // Column and retire pointers
  logic [1:0]   column_row_q;
  logic [15:0]  columns_taken_q;
  logic         last_column;
  logic [1:0]   retire_row_q;
  logic [15:0]  tokens_passed_q;
  logic         retire_now;

  // C slots
  logic [7:0]   cslot_free_q;
  logic [2:0]   cslot_alloc_q;
  logic         column_open_q;
  logic         cslot_ok;
  logic         event_take;

  // Issue queue
  logic         queue_token_q [2];
  logic [5:0]   queue_k_q [2];
  logic [1:0]   queue_rowbuf_q [2];
  logic [3:0]   queue_bslot_q [2];
  logic [2:0]   queue_cslot_q [2];
  logic [32:0]  queue_info_q [2];
  logic         queue_write_q;
  logic         queue_read_q;
  logic [1:0]   queue_count_q;
  logic         queue_pop;
  logic         queue_room;

  // Event merging
  logic [3:0]   a_row_pending_q;
  logic [3:0]   a_row_total;
  logic [3:0]   error_pending_q;
  logic [3:0]   error_total;

  // Offer the next column's row to ingest
  assign col_valid = row_valid_q[column_row_q] & ~row_taken_q[column_row_q];
  assign col_rowbuf = column_row_q;
  assign col_match = row_bitmap_q[column_row_q] & hdr_bitmap;
  assign last_column = columns_taken_q == row_last_q[column_row_q];

  // Retire a row once its last token has passed issue
  assign retire_now = beat_token & (tokens_passed_q == row_last_q[retire_row_q]);

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid_q <= 4'd0;
      row_taken_q <= 4'd0;
      column_row_q <= 2'd0;
      columns_taken_q <= 16'd0;
      retire_row_q <= 2'd0;
      tokens_passed_q <= 16'd0;
      row_retire <= 1'b0;
    end else begin
      if (row_done) begin
        row_valid_q[row_buf] <= 1'b1;
        row_taken_q[row_buf] <= 1'b0;
      end
      if (col_take) begin
        if (last_column) begin
          row_taken_q[column_row_q] <= 1'b1;
          column_row_q <= column_row_q + 2'd1;
          columns_taken_q <= 16'd0;
        end else begin
          columns_taken_q <= columns_taken_q + 16'd1;
        end
      end
      if (beat_token) begin
        if (retire_now) begin
          row_valid_q[retire_row_q] <= 1'b0;
          retire_row_q <= retire_row_q + 2'd1;
          tokens_passed_q <= 16'd0;
        end else begin
          tokens_passed_q <= tokens_passed_q + 16'd1;
        end
      end
      row_retire <= retire_now;
    end
  end

  always_ff @(posedge clk) begin
    if (row_done) begin
      row_bitmap_q[row_buf] <= row_bitmap;
      row_i_q[row_buf] <= row_i;
      row_last_q[row_buf] <= row_count - 16'd1;
      row_error_q[row_buf] <= row_error;
    end
  end

  // Take one event a cycle, opening a C slot at a column's first event
  assign queue_pop = iq_valid & iq_ready;
  assign queue_room = (queue_count_q != 2'd2) | queue_pop;
  assign cslot_ok = column_open_q | cslot_free_q[cslot_alloc_q];
  assign evt_ready = queue_room & cslot_ok;
  assign event_take = evt_valid & evt_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      cslot_free_q <= 8'hff;
      cslot_alloc_q <= 3'd0;
      column_open_q <= 1'b0;
    end else begin
      if (event_take) begin
        column_open_q <= ~evt_token;
        if (evt_token) begin
          cslot_alloc_q <= cslot_alloc_q + 3'd1;
        end
      end
      for (int s = 0; s < 8; s++) begin
        if (event_take & ~column_open_q & (cslot_alloc_q == s[2:0])) begin
          cslot_free_q[s] <= 1'b0;
        end else if (slot_free & (slot_free_id == s[2:0])) begin
          cslot_free_q[s] <= 1'b1;
        end
      end
    end
  end

  // Issue queue
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_q <= 1'b0;
      queue_read_q <= 1'b0;
      queue_count_q <= 2'd0;
    end else begin
      if (event_take) begin
        queue_write_q <= ~queue_write_q;
      end
      if (queue_pop) begin
        queue_read_q <= ~queue_read_q;
      end
      queue_count_q <= queue_count_q + {1'b0, event_take} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (event_take) begin
      queue_token_q[queue_write_q] <= evt_token;
      queue_k_q[queue_write_q] <= evt_k;
      queue_rowbuf_q[queue_write_q] <= evt_rowbuf;
      queue_bslot_q[queue_write_q] <= evt_bslot;
      queue_cslot_q[queue_write_q] <= cslot_alloc_q;
      queue_info_q[queue_write_q] <= {evt_error | row_error_q[evt_rowbuf], row_i_q[evt_rowbuf], evt_j};
    end
  end

  assign iq_valid = queue_count_q != 2'd0;
  assign iq_token = queue_token_q[queue_read_q];
  assign iq_k = queue_k_q[queue_read_q];
  assign iq_rowbuf = queue_rowbuf_q[queue_read_q];
  assign iq_bslot = queue_bslot_q[queue_read_q];
  assign iq_cslot = queue_cslot_q[queue_read_q];
  assign iq_info = queue_info_q[queue_read_q];

  // Merge events that can meet in one cycle, sending one a cycle
  assign a_row_total = a_row_pending_q + {3'd0, retire_now} + {3'd0, zero_row};
  assign error_total = error_pending_q + {3'd0, a_error} + {3'd0, b_error};

  always_ff @(posedge clk) begin
    if (rst) begin
      a_row_pending_q <= 4'd0;
      error_pending_q <= 4'd0;
      ev_a_row <= 1'b0;
      ev_error <= 1'b0;
    end else begin
      ev_a_row <= a_row_total != 4'd0;
      ev_error <= error_total != 4'd0;
      a_row_pending_q <= a_row_total - {3'd0, a_row_total != 4'd0};
      error_pending_q <= error_total - {3'd0, error_total != 4'd0};
    end
  end

endmodule
