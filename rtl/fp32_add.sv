// FP32 adder, two stages
module fp32_add (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable_first,
  input  logic        enable_sum,
  input  logic [31:0] x,
  input  logic [31:0] y,
  output logic [31:0] sum_next,
  output logic [31:0] sum
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Count leading zeros of 25 bits, 25 for zero
  function automatic logic [4:0] leading_zeros_25(input logic [24:0] value);
    logic [4:0] count;
    count = 5'd25;
    for (int i = 0; i <= 24; i++) begin
      if (value[i]) begin
        count = 5'(24 - i);
      end
    end
    return count;
  endfunction

  // First half: order, align, add

  logic        x_sign;
  logic        y_sign;
  logic [7:0]  x_exp;
  logic [7:0]  y_exp;
  logic        x_zero;
  logic        y_zero;
  logic        x_special;
  logic        y_special;
  logic        x_nan;
  logic        y_nan;
  logic        x_inf;
  logic        y_inf;
  logic [23:0] x_mant;
  logic [23:0] y_mant;
  logic        x_larger;
  logic [7:0]  x_minus_y;
  logic [7:0]  y_minus_x;
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [23:0] large_mant;
  logic [23:0] small_mant;
  logic [7:0]  large_exp;
  logic        large_sign;
  logic [49:0] shifted;
  logic [26:0] aligned;
  logic [27:0] addend;
  logic        subtract;
  logic [27:0] raw_sum;
  logic        nan_next;
  logic        inf_next;
  logic        inf_sign_next;
  logic        zero_sign_next;

  // Unpack, subnormal inputs count as zero
  assign x_sign = x[31];
  assign y_sign = y[31];
  assign x_exp = x[30:23];
  assign y_exp = y[30:23];
  assign x_zero = (x_exp == 8'd0);
  assign y_zero = (y_exp == 8'd0);
  assign x_special = (x_exp == 8'hFF);
  assign y_special = (y_exp == 8'hFF);
  assign x_nan = x_special && (x[22:0] != 23'd0);
  assign y_nan = y_special && (y[22:0] != 23'd0);
  assign x_inf = x_special && (x[22:0] == 23'd0);
  assign y_inf = y_special && (y[22:0] == 23'd0);
  assign x_mant = x_zero ? 24'd0 : {1'b1, x[22:0]};
  assign y_mant = y_zero ? 24'd0 : {1'b1, y[22:0]};

  // Order by magnitude, the bit patterns compare as magnitudes
  assign x_larger = (x[30:0] >= y[30:0]);
  assign x_minus_y = x_exp - y_exp;
  assign y_minus_x = y_exp - x_exp;
  assign distance = x_larger ? x_minus_y : y_minus_x;
  assign shift = (distance > 8'd26) ? 5'd26 : distance[4:0];
  assign large_mant = x_larger ? x_mant : y_mant;
  assign small_mant = x_larger ? y_mant : x_mant;
  assign large_exp = x_larger ? x_exp : y_exp;
  assign large_sign = x_larger ? x_sign : y_sign;

  // Align the smaller operand, guard and round bits kept, the rest folded into sticky
  assign shifted = {small_mant, 26'd0} >> shift;
  assign aligned = {shifted[49:24], (shifted[23:0] != 24'd0)};

  // Add or subtract, the result is never negative
  assign subtract = x_sign ^ y_sign;
  assign addend = subtract ? ~{1'b0, aligned} : {1'b0, aligned};
  assign raw_sum = {1'b0, large_mant, 3'd0} + addend + {27'd0, subtract};

  // Special operands
  assign nan_next = x_nan || y_nan || (x_inf && y_inf && subtract);
  assign inf_next = x_inf || y_inf;
  assign inf_sign_next = x_inf ? x_sign : y_sign;
  assign zero_sign_next = x_sign && y_sign;

  // Register the first half
  logic        first_clk;
  logic [27:0] mid_sum;
  logic [7:0]  mid_exp;
  logic        mid_sign;
  logic        mid_nan;
  logic        mid_inf;
  logic        mid_inf_sign;
  logic        mid_zero_sign;

  clock_gate u_gate_first (
    .clk(clk),
    .enable(enable_first),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    mid_sum <= raw_sum;
    mid_exp <= large_exp;
    mid_sign <= large_sign;
    mid_nan <= nan_next;
    mid_inf <= inf_next;
    mid_inf_sign <= inf_sign_next;
    mid_zero_sign <= zero_sign_next;
  end

  // Second half: round a result that lost at most one bit, or normalize a cancellation

  logic        carry_high;
  logic        carry_mid;
  logic [23:0] round_mant;
  logic        round_guard;
  logic        round_sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic        round_carry;
  logic [7:0]  exp_minus_one;
  logic [7:0]  exp_plus_one;
  logic [7:0]  exp_plus_two;
  logic [7:0]  round_exp;
  logic        round_overflow;
  logic        round_underflow;
  logic        cancel;
  logic [4:0]  leading_zeros;
  logic [24:0] cancel_norm;
  logic [7:0]  cancel_exp;
  logic        cancel_underflow;
  logic        result_zero;
  logic        flush;
  logic        saturate;
  logic [7:0]  final_exp;
  logic [22:0] final_frac;
  logic [31:0] result;

  // Pick the normalization by the top bits
  assign carry_high = mid_sum[27];
  assign carry_mid = !mid_sum[27] && mid_sum[26];

  always_comb begin
    if (carry_high) begin
      round_mant = mid_sum[27:4];
      round_guard = mid_sum[3];
      round_sticky = (mid_sum[2:0] != 3'd0);
    end else if (carry_mid) begin
      round_mant = mid_sum[26:3];
      round_guard = mid_sum[2];
      round_sticky = (mid_sum[1:0] != 2'd0);
    end else begin
      round_mant = mid_sum[25:2];
      round_guard = mid_sum[1];
      round_sticky = mid_sum[0];
    end
  end

  // Round to nearest even, a carry out leaves the fraction at zero
  assign round_up = round_guard && (round_sticky || round_mant[0]);
  assign rounded = {1'b0, round_mant} + {24'd0, round_up};
  assign round_carry = rounded[24];

  // Exponent and its limits for each normalization
  assign exp_minus_one = mid_exp - 8'd1;
  assign exp_plus_one = mid_exp + 8'd1;
  assign exp_plus_two = mid_exp + 8'd2;

  always_comb begin
    if (carry_high) begin
      round_exp = round_carry ? exp_plus_two : exp_plus_one;
      round_overflow = round_carry ? (mid_exp >= 8'd253) : (mid_exp >= 8'd254);
      round_underflow = 1'b0;
    end else if (carry_mid) begin
      round_exp = round_carry ? exp_plus_one : mid_exp;
      round_overflow = round_carry && (mid_exp >= 8'd254);
      round_underflow = 1'b0;
    end else begin
      round_exp = round_carry ? mid_exp : exp_minus_one;
      round_overflow = 1'b0;
      round_underflow = !round_carry && (mid_exp <= 8'd1);
    end
  end

  // Normalize a cancellation of two bits or more, which is exact
  assign cancel = (mid_sum[27:25] == 3'd0);
  assign leading_zeros = leading_zeros_25(mid_sum[24:0]);
  assign cancel_norm = mid_sum[24:0] << leading_zeros;
  assign cancel_exp = mid_exp - 8'd2 - {3'd0, leading_zeros};
  assign cancel_underflow = ({3'd0, leading_zeros} + 8'd2) >= mid_exp;

  // Pack, flushing results below 2^-126
  assign result_zero = (mid_sum == 28'd0);
  assign flush = cancel ? cancel_underflow : round_underflow;
  assign saturate = !cancel && round_overflow;
  assign final_exp = cancel ? cancel_exp : round_exp;
  assign final_frac = cancel ? cancel_norm[23:1] : rounded[22:0];

  always_comb begin
    if (mid_nan) begin
      result = CANONICAL_NAN;
    end else if (mid_inf) begin
      result = {mid_inf_sign, 8'hFF, 23'd0};
    end else if (result_zero) begin
      result = {mid_zero_sign, 31'd0};
    end else if (flush) begin
      result = {mid_sign, 31'd0};
    end else if (saturate) begin
      result = {mid_sign, 8'hFF, 23'd0};
    end else begin
      result = {mid_sign, final_exp, final_frac};
    end
  end

  // Register the sum
  logic sum_clk;

  clock_gate u_gate_sum (
    .clk(clk),
    .enable(enable_sum),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= result;
  end

  assign sum_next = result;

endmodule
