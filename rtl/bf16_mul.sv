// BF16 multiplier
module bf16_mul (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  logic       a_sign;
  logic       b_sign;
  logic [7:0] a_exp;
  logic [7:0] b_exp;
  logic [6:0] a_frac;
  logic [6:0] b_frac;
  logic       a_zero;
  logic       b_zero;
  logic       a_inf;
  logic       b_inf;
  logic       a_nan;
  logic       b_nan;
  logic       sign;
  logic       is_nan;
  logic       is_inf;
  logic       is_zero;
  logic [15:0] mantissa;
  logic [9:0] exp_low;
  logic [9:0] exp_high;
  logic [9:0] exponent;
  logic [22:0] fraction;
  logic       overflow;
  logic       underflow;
  logic [31:0] result;
  logic       gated_clk;

  // Unpack, subnormals count as zero
  assign a_sign = a[15];
  assign b_sign = b[15];
  assign a_exp = a[14:7];
  assign b_exp = b[14:7];
  assign a_frac = a[6:0];
  assign b_frac = b[6:0];
  assign a_zero = (a_exp == 8'd0);
  assign b_zero = (b_exp == 8'd0);
  assign a_inf = (a_exp == 8'hFF) && (a_frac == 7'd0);
  assign b_inf = (b_exp == 8'hFF) && (b_frac == 7'd0);
  assign a_nan = (a_exp == 8'hFF) && (a_frac != 7'd0);
  assign b_nan = (b_exp == 8'hFF) && (b_frac != 7'd0);

  // Classify the result
  assign sign = a_sign ^ b_sign;
  assign is_nan = a_nan || b_nan || (a_inf && b_zero) || (b_inf && a_zero);
  assign is_inf = a_inf || b_inf;
  assign is_zero = a_zero || b_zero;

  // Multiply the significands, exact in 16 bits
  assign mantissa = {1'b1, a_frac} * {1'b1, b_frac};

  // Form both exponents ahead of the normalization bit
  assign exp_low = {2'b00, a_exp} + {2'b00, b_exp} - 10'd127;
  assign exp_high = {2'b00, a_exp} + {2'b00, b_exp} - 10'd126;
  assign exponent = mantissa[15] ? exp_high : exp_low;
  assign fraction = mantissa[15] ? {mantissa[14:0], 8'd0} : {mantissa[13:0], 9'd0};

  // Exponent is signed here, so bit 9 marks a product below 2^-126
  assign underflow = exponent[9] || (exponent == 10'd0);
  assign overflow = !exponent[9] && (exponent[8] || (exponent[7:0] == 8'hFF));

  // Pack
  always_comb begin
    if (is_nan) begin
      result = CANONICAL_NAN;
    end else if (is_inf || (!is_zero && overflow)) begin
      result = {sign, 8'hFF, 23'd0};
    end else if (is_zero || underflow) begin
      result = {sign, 31'd0};
    end else begin
      result = {sign, exponent[7:0], fraction};
    end
  end

  // Register the product
  clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // The low eight fraction bits are always zero, so they are not stored
  logic [23:0] product_high;

  always_ff @(posedge gated_clk) begin
    product_high <= result[31:8];
  end

  assign product = {product_high, 8'd0};

endmodule
