// Step arithmetic units

module step_math (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // Multiplier, product three cycles after issue
  input  wire        mul_issue,
  input  wire [32:0] mul_a,
  input  wire [32:0] mul_b,
  output logic [65:0] mul_product,

  // Divide and square-root unit A
  input  wire        unit_a_start,
  input  wire        unit_a_root,
  input  wire        unit_a_short,
  input  wire [47:0] unit_a_operand,
  input  wire [23:0] unit_a_divisor,
  output wire [23:0] unit_a_result,

  // Divide and square-root unit B
  input  wire        unit_b_start,
  input  wire        unit_b_root,
  input  wire        unit_b_short,
  input  wire [47:0] unit_b_operand,
  input  wire [23:0] unit_b_divisor,
  output wire [23:0] unit_b_result,

  // Normalizer, result one cycle after its input
  input  wire [65:0] norm_value,
  output logic [23:0] norm_mantissa,
  output logic signed [7:0] norm_exponent
);

  // Multiplier pipeline
  // Stage 1 forms the 17 radix-4 Booth rows and reduces them in a
  // carry-save tree to two vectors, stage 2 adds the two.
  logic signed [32:0] mul_a_q;
  logic signed [32:0] mul_b_q;
  logic [34:0]        booth_bits;
  logic [65:0]        rows [18];
  logic [65:0]        level1 [12];
  logic [65:0]        level2 [8];
  logic [65:0]        level3 [6];
  logic [65:0]        level4 [4];
  logic [65:0]        level5 [3];
  logic [65:0]        partial_sum;
  logic [65:0]        partial_carry;

  function automatic logic [131:0] compress(input logic [65:0] first, input logic [65:0] second,
                                            input logic [65:0] third);
    logic [65:0] sum;
    logic [65:0] carry;
    sum = first ^ second ^ third;
    carry = (first & second) | (first & third) | (second & third);
    return {carry[64:0], 1'b0, sum};
  endfunction

  // Keep each row at 34 bits with its sign bit inverted
  // The constant is minus the sum of 2^(33 + 2i) over the 17 rows, which
  // stands for every row's sign extension. It has no bit below 33, so it
  // shares the last row with the negation carries.
  localparam logic [65:0] SIGN_OFFSET = 66'h1_5555_5556_0000_0000;

  assign booth_bits = {mul_b_q[32], mul_b_q, 1'b0};

  // Select each row and collect the negation carries in the last one
  always_comb begin
    rows[17] = SIGN_OFFSET;
    for (int digit = 0; digit < 17; digit++) begin
      logic               negative;
      logic               single;
      logic               double;
      logic signed [33:0] magnitude;
      logic signed [33:0] row;
      negative = booth_bits[2 * digit + 2];
      single = booth_bits[2 * digit + 1] ^ booth_bits[2 * digit];
      double = (booth_bits[2 * digit + 2] & ~booth_bits[2 * digit + 1] & ~booth_bits[2 * digit])
               | (~booth_bits[2 * digit + 2] & booth_bits[2 * digit + 1] & booth_bits[2 * digit]);
      magnitude = single ? 34'(mul_a_q) : (double ? 34'(mul_a_q) <<< 1 : 34'sd0);
      row = negative ? ~magnitude : magnitude;
      rows[digit] = 66'({~row[33], row[32:0]}) << (2 * digit);
      rows[17][2 * digit] = negative;
    end
  end

  // Reduce 18 rows to two in six carry-save levels
  always_comb begin
    for (int group = 0; group < 6; group++) begin
      {level1[2 * group + 1], level1[2 * group]} = compress(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end
    for (int group = 0; group < 4; group++) begin
      {level2[2 * group + 1], level2[2 * group]} = compress(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    end
    for (int group = 0; group < 2; group++) begin
      {level3[2 * group + 1], level3[2 * group]} = compress(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int group = 0; group < 2; group++) begin
      {level4[2 * group + 1], level4[2 * group]} = compress(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]);
    end
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
  end

  wire operand_clock;

  clock_gate u_operand_gate (
    .clk(clk),
    .enable(mul_issue),
    .test_enable(scan_en),
    .gated_clk(operand_clock)
  );

  always_ff @(posedge operand_clock or negedge rst_n) begin
    if (!rst_n) begin
      mul_a_q <= 33'sd0;
      mul_b_q <= 33'sd0;
    end else begin
      mul_a_q <= mul_a;
      mul_b_q <= mul_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= 66'd0;
      partial_carry <= 66'd0;
      mul_product <= 66'd0;
    end else begin
      {partial_carry, partial_sum} <= compress(level5[0], level5[1], level5[2]);
      mul_product <= partial_sum + partial_carry;
    end
  end

  // Zero divisors are replaced by a saturating divide
  logic        unit_a_zero;
  logic        unit_b_zero;
  logic [47:0] unit_a_safe_operand;
  logic [23:0] unit_a_safe_divisor;
  logic [47:0] unit_b_safe_operand;
  logic [23:0] unit_b_safe_divisor;

  assign unit_a_zero = !unit_a_root && unit_a_divisor == 24'd0;
  assign unit_b_zero = !unit_b_root && unit_b_divisor == 24'd0;
  assign unit_a_safe_operand = unit_a_zero ? {48{1'b1}} : unit_a_operand;
  assign unit_a_safe_divisor = unit_a_zero ? 24'd1 : unit_a_divisor;
  assign unit_b_safe_operand = unit_b_zero ? {48{1'b1}} : unit_b_operand;
  assign unit_b_safe_divisor = unit_b_zero ? 24'd1 : unit_b_divisor;

  div_sqrt_unit u_unit_a (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(unit_a_start),
    .square_root(unit_a_root),
    .short_op(unit_a_short),
    .operand(unit_a_safe_operand),
    .divisor(unit_a_safe_divisor),
    .result(unit_a_result)
  );

  div_sqrt_unit u_unit_b (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(unit_b_start),
    .square_root(unit_b_root),
    .short_op(unit_b_short),
    .operand(unit_b_safe_operand),
    .divisor(unit_b_safe_divisor),
    .result(unit_b_result)
  );

  // Leading one and 24-bit window
  logic [7:0]  norm_top;
  logic [89:0] norm_window;

  assign norm_top = arith_pkg::top_bit({62'd0, norm_value});
  assign norm_window = {norm_value, 24'd0} >> norm_top[6:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_mantissa <= 24'd0;
      norm_exponent <= 8'sd0;
    end else begin
      norm_mantissa <= norm_window[24:1];
      norm_exponent <= norm_top[7] ? 8'($signed({1'b0, norm_top[6:0]}) - 8'sd23) : 8'sd0;
    end
  end

endmodule
