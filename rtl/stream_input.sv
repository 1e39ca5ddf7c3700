// Stream input register and skid entry
module stream_input #(
  parameter int READY_AGE = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,
  input  logic         cfg_stream_en,
  input  logic         cfg_landed,
  input  logic         take_more,
  input  logic [255:0] tdata,
  input  logic         tvalid,
  input  logic         tlast,
  input  logic         tuser,
  output logic         tready,
  output logic         closed,
  input  logic         pop,
  output logic         head_valid,
  output logic [255:0] head_data,
  output logic         head_last,
  output logic         head_marker,
  output logic         skid_valid,
  output logic         input_valid,
  output logic [255:0] input_data,
  output logic [8:0]   nonzeros,
  output logic         count_ready
);

  function automatic logic [4:0] count_ones16(input logic [15:0] bits);
    logic [4:0] total;
    total = 5'd0;
    for (int b = 0; b < 16; b++) begin
      total = total + {4'd0, bits[b]};
    end
    return total;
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
  logic [257:0] head;
  logic         packet_open_q;
  logic         packet_open;

  // Occupancy count of the head beat
  logic [1:0]   head_age_q;
  logic [4:0]   in_ones_q [16];
  logic [4:0]   skid_ones_q [16];
  logic [4:0]   head_ones [16];
  logic [8:0]   nonzeros_q;

  // Capture the port while ready, with no logic in front of the registers
  clock_gate u_in_gate (
    .clk(clk),
    .enable(ready_q),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_beat_q <= {tuser, tlast, tdata};
  end

  // Sample valid raw, it is qualified by the registered ready
  always_ff @(posedge clk) begin
    in_tvalid_q <= tvalid;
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

  // Follow the packets taken at the port
  // The port's valid and last reach this register and, through it, ready, so that a stop keeps ready up until the
  // edge that takes the last beat of the packet.
  assign packet_open = (ready_q & tvalid) ? ~tlast : packet_open_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open_q <= 1'b0;
    end else begin
      packet_open_q <= packet_open;
    end
  end

  // Assume a beat arrives whenever ready was high
  // Only a stop reads the port's valid, and only for the ready of the next cycle. During a stop the other input
  // can ask for one more packet. Ready then rises only while both beat registers are empty and ready was low, so
  // the engine has taken every beat before it, and there is room without the usual terms.
  assign ready_next = cfg_landed & ((~(skid_valid_next & (in_hold_next | ready_q)) & (cfg_stream_en | packet_open))
                                    | (take_more & ~head_valid & ~ready_q));
  assign closed = ~cfg_stream_en & ~packet_open_q & ~ready_q;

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

  assign tready = ready_q;
  assign skid_valid = skid_valid_q;
  assign input_valid = in_item;
  assign input_data = in_beat_q[255:0];

  // Age the head beat, its ones are counted in two cycles
  always_ff @(posedge clk) begin
    if (rst | pop | ~head_valid) begin
      head_age_q <= 2'd0;
    end else if (head_age_q != 2'(READY_AGE)) begin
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

  assign nonzeros = nonzeros_q;
  assign count_ready = head_age_q == 2'(READY_AGE);

endmodule
