// Chord-error feed limiter

module feed_limit (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,

  // Schedule of the Taylor arithmetic
  input  wire               active,
  input  wire [6:0]         step,

  // Operands from the sequencer
  input  wire [15:0]        tolerance,
  input  wire [31:0]        command,
  input  wire [60:0]        sum_s,
  input  wire signed [5:0]  shift1,
  input  wire signed [5:0]  shift2,
  input  wire [23:0]        x_mantissa,
  input  wire signed [9:0]  x_exponent,

  // Shared units
  input  wire [65:0]        mul_product,
  output logic              unit_start,
  output wire               unit_root,
  output logic              unit_short,
  output logic [47:0]       unit_operand,
  output logic [23:0]       unit_divisor,
  input  wire [23:0]        unit_result,
  input  wire [23:0]        norm_mantissa,
  input  wire signed [7:0]  norm_exponent,
  output logic signed [9:0] travel_shift,
  input  wire [31:0]        travel_limit,

  // Results
  output logic              limited,
  output logic [15:0]       x_root,
  output logic signed [9:0] root_exponent,
  output logic [31:0]       travel
);

  logic [65:0]        product_sq;
  logic [65:0]        product_dot;
  logic [63:0]        curvature;
  logic               curvature_negative;
  logic               limit_on;
  logic [6:0]         curvature_length;
  logic [15:0]        tolerance_mantissa;
  logic signed [9:0]  tolerance_exponent;

  // Even bit length of the curvature term, taken as 0 when negative
  logic [63:0] curvature_value;
  logic [7:0]  curvature_top;
  logic [6:0]  even_length;
  logic [31:0] curvature_radicand;

  assign curvature_value = curvature_negative ? 64'd0 : curvature;
  assign curvature_top = arith_pkg::top_bit({64'd0, curvature_value});
  assign even_length = curvature_top[7] ? {curvature_top[6:1] + 6'd1, 1'b0} : 7'd0;
  assign curvature_radicand = 32'({curvature_value, 30'd0} >> {curvature_top[6:1], 1'b0});

  // Exponent of xmax^2 and the parity split for its root
  logic signed [9:0] z_exponent;
  logic [31:0]       z_radicand;
  logic signed [9:0] z_root_exponent;

  assign z_exponent = tolerance_exponent - ($signed({3'd0, curvature_length}) - 10'sd48) / 10'sd2 - 10'sd26 - 10'(shift2);
  assign z_radicand = z_exponent[0] ? {1'b0, unit_result[15:0], 15'd0} : {unit_result[15:0], 16'd0};
  assign z_root_exponent = z_exponent[0] ? (z_exponent - 10'sd15) >>> 1 : (z_exponent - 10'sd16) >>> 1;

  // Compare xmax with the commanded travel in t
  logic [4:0]        root_zeros;
  logic [4:0]        x_zeros;
  logic [23:0]       root_normal;
  logic [23:0]       x_normal;
  logic signed [10:0] root_scale;
  logic signed [10:0] x_scale;
  logic              root_below;

  always_comb begin
    root_zeros = 5'd0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (unit_result[bit_index]) begin
        root_zeros = 5'(23 - bit_index);
      end
    end
    x_zeros = 5'd0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (x_mantissa[bit_index]) begin
        x_zeros = 5'(23 - bit_index);
      end
    end
  end

  assign root_normal = {8'd0, unit_result[15:0]} << root_zeros;
  assign x_normal = x_mantissa << x_zeros;
  assign root_scale = 11'(root_exponent) - 11'($signed({1'b0, root_zeros}));
  assign x_scale = 11'(x_exponent) - 11'($signed({1'b0, x_zeros}));
  assign root_below = (unit_result[15:0] == 16'd0) || (root_scale < x_scale) || (root_scale == x_scale && root_normal < x_normal);

  // Limited travel in Q16.16, scaled by the sequencer's shared scaler
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      travel_shift <= 10'sd0;
    end else begin
      travel_shift <= root_exponent + 10'(shift1) + 10'sd7;
    end
  end

  // Unit requests by step
  // The root of G starts a step after G is formed, and its radicand is
  // shifted on the way into the unit.
  always_comb begin
    unit_start = 1'b0;
    unit_short = 1'b1;
    unit_operand = 48'd0;
    unit_divisor = 24'd0;
    if (active) begin
      case (step)
        7'd24: begin
          unit_start = 1'b1;
          unit_operand = {curvature_radicand, 16'd0};
        end
        7'd33: begin
          unit_start = 1'b1;
          unit_operand = {17'd0, tolerance_mantissa, 15'd0};
          unit_divisor = {8'd0, unit_result[15:0]};
        end
        7'd42: begin
          unit_start = 1'b1;
          unit_operand = {z_radicand, 16'd0};
        end
        default: begin
        end
      endcase
    end
  end

  // Unit B runs roots at steps 24 and 42 and the divide at 33
  assign unit_root = step != 7'd33;

  // G as a wide difference, so its sign comes from the same subtraction
  logic signed [66:0] curvature_difference;

  assign curvature_difference = 67'($signed(product_sq)) - 67'($signed(product_dot));

  // Limiter registers, each gated on the step that loads it
  function automatic logic limit_load(input int at);
    return at inside {19, 22, 23, 24, 26, 42, 51, 58};
  endfunction

  wire [58:19] step_clock;

  for (genvar at = 19; at <= 58; at++) begin : g_step
    if (limit_load(at)) begin : g_gate
      clock_gate u_step_gate (
        .clk(clk),
        .enable(active && step == 7'(at)),
        .test_enable(scan_en),
        .gated_clk(step_clock[at])
      );
    end else begin : g_unused
      assign step_clock[at] = 1'b0;
    end
  end

  always_ff @(posedge step_clock[19] or negedge rst_n) begin
    if (!rst_n) begin
      product_sq <= 66'd0;
    end else begin
      product_sq <= mul_product;
    end
  end

  // Take (C'.C'')^2 straight into a register, since the product comes from
  // the far side of the step arithmetic
  always_ff @(posedge step_clock[22] or negedge rst_n) begin
    if (!rst_n) begin
      product_dot <= 66'd0;
    end else begin
      product_dot <= mul_product;
    end
  end

  always_ff @(posedge step_clock[23] or negedge rst_n) begin
    if (!rst_n) begin
      curvature <= 64'd0;
      curvature_negative <= 1'b0;
    end else begin
      curvature <= curvature_difference[63:0];
      curvature_negative <= curvature_difference[66];
    end
  end

  always_ff @(posedge step_clock[24] or negedge rst_n) begin
    if (!rst_n) begin
      limit_on <= 1'b0;
      curvature_length <= 7'd0;
    end else begin
      limit_on <= curvature_value != 64'd0 && tolerance != 16'd0 && sum_s != 61'd0;
      curvature_length <= even_length;
    end
  end

  always_ff @(posedge step_clock[26] or negedge rst_n) begin
    if (!rst_n) begin
      tolerance_mantissa <= 16'd0;
      tolerance_exponent <= 10'sd0;
    end else begin
      tolerance_mantissa <= norm_mantissa[23:8];
      tolerance_exponent <= 10'(norm_exponent) + 10'sd8;
    end
  end

  always_ff @(posedge step_clock[42] or negedge rst_n) begin
    if (!rst_n) begin
      root_exponent <= 10'sd0;
    end else begin
      root_exponent <= z_root_exponent;
    end
  end

  always_ff @(posedge step_clock[51] or negedge rst_n) begin
    if (!rst_n) begin
      x_root <= 16'd0;
      limited <= 1'b0;
    end else begin
      x_root <= unit_result[15:0];
      limited <= limit_on && x_mantissa != 24'd0 && root_below;
    end
  end

  always_ff @(posedge step_clock[58] or negedge rst_n) begin
    if (!rst_n) begin
      travel <= 32'd0;
    end else if (limited) begin
      travel <= (travel_limit < command) ? travel_limit : command;
    end else begin
      travel <= command;
    end
  end

endmodule
