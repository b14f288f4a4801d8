// Cubic basis with derivatives

module basis_unit (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire [21:0]  t,
  input  wire [21:0]  a1,
  input  wire [21:0]  a2,
  input  wire [21:0]  b0,
  input  wire [21:0]  b1,
  input  wire [21:0]  b2,
  input  wire [21:0]  c0,
  input  wire [21:0]  c1,
  input  wire [21:0]  c2,
  input  wire [21:0]  g1,
  input  wire [21:0]  g2,

  // Four values per order: Q2.22, Q4.20 and Q5.19
  output logic [95:0] value,
  output logic [95:0] slope,
  output logic [95:0] curve
);

  localparam logic signed [24:0] UNIT = 25'sd4194304;

  logic [2:0] step;

  // Count seven steps from the start pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start) begin
      step <= 3'd1;
    end else if (step != 0 && step != 3'd7) begin
      step <= step + 1'b1;
    end else begin
      step <= '0;
    end
  end

  logic signed [24:0] first0;
  logic signed [24:0] first1;
  logic signed [24:0] rho [3];
  logic signed [24:0] ratio1;
  logic signed [24:0] ratio2;
  logic signed [24:0] second [3];
  logic signed [24:0] second_slope [3];
  logic signed [24:0] half_slope;
  logic signed [47:0] product [3];
  logic signed [24:0] left [3];
  logic signed [24:0] right [3];

  // Three multipliers, operands chosen by step
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      left[j] = '0;
      right[j] = '0;
    end
    case (step)
      3'd1: begin
        left[0] = $signed({3'b000, a1});
        right[0] = first0;
        left[1] = $signed({3'b000, a2});
        right[1] = first1;
        left[2] = ratio1;
        right[2] = first0;
      end
      3'd2: begin
        left[2] = ratio2;
        right[2] = first1;
      end
      3'd3: begin
        left[0] = $signed({3'b000, b0});
        right[0] = second[0];
        left[1] = $signed({3'b000, b1});
        right[1] = second[1];
        left[2] = $signed({3'b000, b2});
        right[2] = second[2];
      end
      3'd4: begin
        for (int j = 0; j < 3; j++) begin
          left[j] = rho[j];
          right[j] = second[j];
        end
      end
      3'd5: begin
        for (int j = 0; j < 3; j++) begin
          left[j] = rho[j];
          right[j] = second_slope[j];
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      product[j] <= left[j] * right[j];
    end
  end

  // Truncated products at the three output scales
  logic signed [24:0] scaled22 [3];
  logic signed [24:0] scaled24 [3];
  logic signed [24:0] scaled25 [3];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      scaled22[j] = product[j][46:22];
      scaled24[j] = $signed({1'b0, product[j][47:24]});
      scaled25[j] = 25'($signed(product[j][47:25]));
    end
  end

  // Combine each level so that the sums stay exact
  always_ff @(posedge clk) begin
    case (step)
      3'd0: begin
        if (start) begin
          first0 <= UNIT - $signed({3'b000, t});
          first1 <= $signed({3'b000, t});
          rho[0] <= UNIT - $signed({3'b000, c0});
          rho[1] <= UNIT - $signed({3'b000, c1});
          rho[2] <= UNIT - $signed({3'b000, c2});
          ratio1 <= UNIT - $signed({3'b000, g1});
          ratio2 <= UNIT - $signed({3'b000, g2});
        end
      end
      3'd2: begin
        second[0] <= first0 - scaled22[0];
        second[1] <= scaled22[0] + first1 - scaled22[1];
        second[2] <= scaled22[1];
        half_slope <= scaled22[2];
      end
      3'd3: begin
        second_slope[0] <= -(half_slope <<< 1);
        second_slope[1] <= (half_slope - scaled22[2]) <<< 1;
        second_slope[2] <= scaled22[2] <<< 1;
      end
      3'd4: begin
        value[23:0] <= 24'(second[0] - scaled22[0]);
        value[47:24] <= 24'(scaled22[0] + second[1] - scaled22[1]);
        value[71:48] <= 24'(scaled22[1] + second[2] - scaled22[2]);
        value[95:72] <= 24'(scaled22[2]);
      end
      3'd5: begin
        slope[23:0] <= 24'(-25'sd3 * scaled24[0]);
        slope[47:24] <= 24'(25'sd3 * (scaled24[0] - scaled24[1]));
        slope[71:48] <= 24'(25'sd3 * (scaled24[1] - scaled24[2]));
        slope[95:72] <= 24'(25'sd3 * scaled24[2]);
      end
      3'd6: begin
        curve[23:0] <= 24'(-25'sd3 * scaled25[0]);
        curve[47:24] <= 24'(25'sd3 * (scaled25[0] - scaled25[1]));
        curve[71:48] <= 24'(25'sd3 * (scaled25[1] - scaled25[2]));
        curve[95:72] <= 24'(25'sd3 * scaled25[2]);
      end
      default: begin
      end
    endcase
  end

endmodule
