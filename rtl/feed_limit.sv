// Chord-error feed limiter

module feed_limit (
  input  wire               clk,
  input  wire               rst_n,

  // Schedule of the Taylor arithmetic
  input  wire               active,
  input  wire [6:0]         step,

  // Operands from the sequencer
  input  wire [15:0]        tolerance,
  input  wire [31:0]        command,
  input  wire [60:0]        sum_s,
  input  wire [60:0]        sum_q,
  input  wire signed [61:0] sum_p,
  input  wire [23:0]        root_s,
  input  wire signed [5:0]  shift1,
  input  wire signed [5:0]  shift2,
  input  wire [23:0]        x_mantissa,
  input  wire signed [9:0]  x_exponent,

  // Shared units
  input  wire [65:0]        mul_product,
  output logic              mul_issue,
  output logic [32:0]       mul_a,
  output logic [32:0]       mul_b,
  output logic              unit_start,
  output wire               unit_root,
  output logic              unit_short,
  output logic [47:0]       unit_operand,
  output logic [23:0]       unit_divisor,
  input  wire [23:0]        unit_result,
  output logic              norm_request,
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
  logic [63:0]        curvature;
  logic               limit_on;
  logic [6:0]         curvature_length;
  logic [15:0]        tolerance_mantissa;
  logic signed [9:0]  tolerance_exponent;

  // Even bit length of the curvature term
  logic [6:0]  raw_length;
  logic [6:0]  even_length;
  logic [31:0] curvature_radicand;

  always_comb begin
    raw_length = 7'd0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (curvature[bit_index]) begin
        raw_length = 7'(bit_index + 1);
      end
    end
  end

  assign even_length = raw_length + {6'd0, raw_length[0]};
  assign curvature_radicand = 32'({curvature, 32'd0} >> even_length);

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
  assign travel_shift = root_exponent + 10'(shift1) + 10'sd7;

  // Multiplier and unit requests by step
  always_comb begin
    mul_issue = 1'b0;
    mul_a = 33'd0;
    mul_b = 33'd0;
    unit_start = 1'b0;
    unit_short = 1'b1;
    unit_operand = 48'd0;
    unit_divisor = 24'd0;
    norm_request = 1'b0;
    if (active) begin
      case (step)
        7'd16: begin
          mul_issue = 1'b1;
          mul_a = {1'b0, sum_s[60:29]};
          mul_b = {1'b0, sum_q[60:29]};
        end
        7'd19: begin
          mul_issue = 1'b1;
          mul_a = sum_p[61:29];
          mul_b = sum_p[61:29];
        end
        7'd22: begin
          mul_issue = 1'b1;
          mul_a = {9'd0, root_s};
          mul_b = {17'd0, tolerance};
        end
        7'd23: begin
          unit_start = 1'b1;
          unit_operand = {curvature_radicand, 16'd0};
        end
        7'd25: begin
          norm_request = 1'b1;
        end
        7'd32: begin
          unit_start = 1'b1;
          unit_operand = {17'd0, tolerance_mantissa, 15'd0};
          unit_divisor = {8'd0, unit_result[15:0]};
        end
        7'd41: begin
          unit_start = 1'b1;
          unit_operand = {z_radicand, 16'd0};
        end
        7'd53: begin
          mul_issue = 1'b1;
          mul_a = {17'd0, x_root};
          mul_b = {9'd0, root_s};
        end
        default: begin
        end
      endcase
    end
  end

  // Unit B runs roots at steps 23 and 41 and the divide at 32
  assign unit_root = step != 7'd32;

  // Limiter registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_sq <= 66'd0;
      curvature <= 64'd0;
      limit_on <= 1'b0;
      curvature_length <= 7'd0;
      tolerance_mantissa <= 16'd0;
      tolerance_exponent <= 10'sd0;
      x_root <= 16'd0;
      root_exponent <= 10'sd0;
      limited <= 1'b0;
      travel <= 32'd0;
    end else if (active) begin
      case (step)
        7'd19: begin
          product_sq <= mul_product;
        end
        7'd22: begin
          if ($signed(product_sq) > $signed(mul_product)) begin
            curvature <= 64'(product_sq - mul_product);
          end else begin
            curvature <= 64'd0;
          end
        end
        7'd23: begin
          limit_on <= curvature != 64'd0 && tolerance != 16'd0 && sum_s != 61'd0;
          curvature_length <= even_length;
        end
        7'd26: begin
          tolerance_mantissa <= norm_mantissa[23:8];
          tolerance_exponent <= 10'(norm_exponent) + 10'sd8;
        end
        7'd41: begin
          root_exponent <= z_root_exponent;
        end
        7'd50: begin
          x_root <= unit_result[15:0];
          limited <= limit_on && x_mantissa != 24'd0 && root_below;
        end
        7'd56: begin
          if (limited) begin
            travel <= (travel_limit < command) ? travel_limit : command;
          end else begin
            travel <= command;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
