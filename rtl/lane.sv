// Multiply-accumulate lane
module lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        valid_multiply,
  input  logic        valid_first,
  input  logic        valid_sum,
  input  logic        valid_history,
  input  logic        valid_history_old,
  input  logic [15:0] a_value,
  input  logic [15:0] b_value,
  input  logic [4:0]  addend_select,
  input  logic        sum_select,
  input  logic [31:0] acc_word_0,
  input  logic [31:0] acc_word_1,
  output logic [31:0] sum
);

  logic [31:0] product;
  logic [4:0]  base_select;
  logic        sum_select_next;
  logic [31:0] base_next;
  logic [31:0] addend_next;
  logic [31:0] addend;
  logic [31:0] sum_next;
  logic [31:0] history;
  logic [31:0] history_old;
  logic        addend_clk;
  logic        history_clk;
  logic        history_old_clk;

  // Multiply at I+2
  bf16_mul u_mul (
    .clk(clk),
    .scan_en(scan_en),
    .enable(valid_multiply),
    .a(a_value),
    .b(b_value),
    .product(product)
  );

  // Take a local copy of the forwarding selects
  always_ff @(posedge clk) begin
    base_select <= addend_select;
    sum_select_next <= sum_select;
  end

  // Select the older sums, bank data or +0 at I+2
  always_comb begin
    base_next = 32'd0;
    if (base_select[0]) begin
      base_next = base_next | acc_word_0;
    end
    if (base_select[1]) begin
      base_next = base_next | acc_word_1;
    end
    if (base_select[2]) begin
      base_next = base_next | sum;
    end
    if (base_select[3]) begin
      base_next = base_next | history;
    end
    if (base_select[4]) begin
      base_next = base_next | history_old;
    end
  end

  // Take the sum two beats back as it leaves the adder, so that no select is left in I+3
  assign addend_next = sum_select_next ? sum_next : base_next;

  clock_gate u_gate_addend (
    .clk(clk),
    .enable(valid_multiply),
    .test_enable(scan_en),
    .gated_clk(addend_clk)
  );

  always_ff @(posedge addend_clk) begin
    addend <= addend_next;
  end

  // Add at I+3 and I+4
  fp32_add u_add (
    .clk(clk),
    .scan_en(scan_en),
    .enable_first(valid_first),
    .enable_sum(valid_sum),
    .x(product),
    .y(addend),
    .sum_next(sum_next),
    .sum(sum)
  );

  // Keep the two previous sums
  clock_gate u_gate_history (
    .clk(clk),
    .enable(valid_history),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    history <= sum;
  end

  clock_gate u_gate_history_old (
    .clk(clk),
    .enable(valid_history_old),
    .test_enable(scan_en),
    .gated_clk(history_old_clk)
  );

  always_ff @(posedge history_old_clk) begin
    history_old <= history;
  end

endmodule
