// Step arithmetic units

module step_math (
  input  wire        clk,
  input  wire        rst_n,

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

  // Radix-4 Booth product of a signed multiplicand and an 18-bit signed multiplier
  function automatic logic signed [50:0] booth_product(input logic signed [32:0] multiplicand,
                                                       input logic [17:0] multiplier);
    logic [18:0]        extended;
    logic signed [33:0] magnitude;
    logic signed [33:0] row;
    logic [50:0]        sum;
    logic [50:0]        corrections;
    extended = {multiplier, 1'b0};
    sum = 51'd0;
    corrections = 51'd0;
    for (int digit = 0; digit < 9; digit++) begin
      logic negative;
      logic single;
      logic double;
      negative = extended[2 * digit + 2];
      single = extended[2 * digit + 1] ^ extended[2 * digit];
      double = (extended[2 * digit + 2] & ~extended[2 * digit + 1] & ~extended[2 * digit])
               | (~extended[2 * digit + 2] & extended[2 * digit + 1] & extended[2 * digit]);
      magnitude = single ? 34'(multiplicand) : (double ? 34'(multiplicand) <<< 1 : 34'sd0);
      row = negative ? ~magnitude : magnitude;
      sum = sum + (51'($signed(row)) << (2 * digit));
      corrections[2 * digit] = negative;
    end
    return $signed(sum + corrections);
  endfunction

  // Multiplier pipeline
  logic signed [32:0] mul_a_q;
  logic signed [32:0] mul_b_q;
  logic signed [50:0] partial_low;
  logic signed [48:0] partial_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_a_q <= 33'sd0;
      mul_b_q <= 33'sd0;
      partial_low <= 51'sd0;
      partial_high <= 49'sd0;
      mul_product <= 66'd0;
    end else begin
      if (mul_issue) begin
        mul_a_q <= mul_a;
        mul_b_q <= mul_b;
      end
      partial_low <= booth_product(mul_a_q, {1'b0, mul_b_q[16:0]});
      partial_high <= 49'(booth_product(mul_a_q, {{2{mul_b_q[32]}}, mul_b_q[32:17]}));
      mul_product <= 66'($signed(partial_low) + ($signed(partial_high) <<< 17));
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
    .start(unit_b_start),
    .square_root(unit_b_root),
    .short_op(unit_b_short),
    .operand(unit_b_safe_operand),
    .divisor(unit_b_safe_divisor),
    .result(unit_b_result)
  );

  // Leading one and 24-bit window
  logic [6:0]  norm_length;
  logic [89:0] norm_window;

  always_comb begin
    norm_length = 7'd0;
    for (int bit_index = 0; bit_index < 66; bit_index++) begin
      if (norm_value[bit_index]) begin
        norm_length = 7'(bit_index + 1);
      end
    end
  end

  assign norm_window = {norm_value, 24'd0} >> norm_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_mantissa <= 24'd0;
      norm_exponent <= 8'sd0;
    end else begin
      norm_mantissa <= norm_window[23:0];
      norm_exponent <= (norm_length == 7'd0) ? 8'sd0 : 8'($signed({1'b0, norm_length}) - 8'sd24);
    end
  end

endmodule
