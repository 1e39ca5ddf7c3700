// Same-key write distances
module key_distance_monitor (
  input logic       clk,
  input logic       rst,
  input logic       beat_valid,
  input logic [7:0] beat_key,
  input logic       write_due,
  input logic [1:0] write_enable
);

  localparam int FAR = 8;
  localparam int DEPTH = 16;

  // Beats of the last cycles, with the fate of their writes
  logic       seen_valid [DEPTH];
  logic [7:0] seen_key [DEPTH];
  logic       seen_dropped [DEPTH];
  logic       due_before;
  longint     cycle;

  // Counts by distance to the next beat of the same key
  longint pairs [FAR + 1];
  longint dropped [FAR + 1];
  longint dropped_far;
  longint beats;
  longint writes;
  longint dropped_all;

  initial begin
    foreach (pairs[d]) begin
      pairs[d] = 0;
      dropped[d] = 0;
    end
    dropped_far = 0;
    beats = 0;
    writes = 0;
    dropped_all = 0;
    cycle = 0;
    due_before = 1'b0;
    foreach (seen_valid[n]) begin
      seen_valid[n] = 1'b0;
      seen_dropped[n] = 1'b0;
    end
  end

  function automatic int slot(input longint at);
    return int'(at % DEPTH);
  endfunction

  always @(posedge clk) begin
    int oldest;
    int distance;
    if (rst) begin
      foreach (seen_valid[n])
        seen_valid[n] = 1'b0;
      due_before = 1'b0;
    end else begin
      // Record this cycle's beat
      seen_valid[slot(cycle)] = beat_valid;
      seen_key[slot(cycle)] = beat_key;
      seen_dropped[slot(cycle)] = 1'b0;
      if (beat_valid)
        beats++;

      // Mark the write decided in the cycle before, for the beat issued six cycles ago
      if (due_before && cycle >= 6) begin
        seen_dropped[slot(cycle - 6)] = write_enable == 2'b00;
        if (write_enable == 2'b00)
          dropped_all++;
        else
          writes++;
      end
      due_before = write_due;

      // Settle the beat that has its next FAR cycles and its write decision behind it
      if (cycle >= FAR) begin
        oldest = slot(cycle - FAR);
        if (seen_valid[oldest]) begin
          distance = 0;
          for (int d = 1; d <= FAR && distance == 0; d++)
            if (seen_valid[slot(cycle - FAR + d)] && seen_key[slot(cycle - FAR + d)] == seen_key[oldest])
              distance = d;
          if (distance != 0) begin
            pairs[distance]++;
            if (seen_dropped[oldest])
              dropped[distance]++;
          end else if (seen_dropped[oldest]) begin
            dropped_far++;
          end
          seen_valid[oldest] = 1'b0;
        end
      end
    end
    cycle++;
  end

  // Print the histogram and hold the drops to the rule of distances 2 to 5
  final begin
    string pair_line;
    string drop_line;
    bit off_rule;
    pair_line = "";
    drop_line = "";
    off_rule = dropped_far != 0;
    for (int d = 1; d <= FAR; d++) begin
      pair_line = {pair_line, $sformatf(" %0d", pairs[d])};
      drop_line = {drop_line, $sformatf(" %0d", dropped[d])};
      if ((d >= 2 && d <= 5) ? dropped[d] != pairs[d] : dropped[d] != 0)
        off_rule = 1'b1;
    end
    $display("key_distance: monitor in %m");
    $display("key_distance: distance 1 to %0d", FAR);
    $display("key_distance: pairs  %s", pair_line);
    $display("key_distance: dropped%s", drop_line);
    $display("key_distance: %0d beats, %0d writes kept, %0d dropped, %0d dropped with no same-key beat within %0d",
             beats, writes, dropped_all, dropped_far, FAR);
    if (off_rule)
      $display("key_distance: drops differ from the rule of distances 2 to 5");
    else
      $display("key_distance: drops follow the rule of distances 2 to 5");
  end

endmodule

bind acc_ctrl key_distance_monitor u_key_distance (
  .clk(clk),
  .rst(rst),
  .beat_valid(beat_valid),
  .beat_key(beat_key),
  .write_due(stage_valid[4]),
  .write_enable(write_enable)
);
