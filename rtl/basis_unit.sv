// Cubic basis with derivatives

module basis_unit #(
  parameter int LANES = 3
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire                 start,
  input  wire                 taylor,
  input  wire [21:0]          t,
  input  wire [21:0]          a1,
  input  wire [21:0]          a2,
  input  wire [21:0]          b0,
  input  wire [21:0]          b1,
  input  wire [21:0]          b2,
  input  wire [21:0]          c0,
  input  wire [21:0]          c1,
  input  wire [21:0]          c2,
  input  wire [21:0]          g1,
  input  wire [21:0]          g2,

  // Products on the evaluator lanes, three cycles from issue to result. A
  // lane without a product this cycle gets zero operands.
  output logic [32*LANES-1:0] issue_left,
  output logic [24*LANES-1:0] issue_right,
  input  wire  [48*LANES-1:0] lane_product,

  // Four values per order: Q2.22, Q4.20 and Q5.19
  output logic [95:0]         value,
  output logic [95:0]         slope,
  output logic [95:0]         curve
);

  localparam logic signed [24:0] UNIT = 25'sd4194304;
  localparam int PRODUCTS = 13;
  localparam int LATENCY = 3;
  localparam int SECOND_LEVEL = LATENCY + 1;

  // Products 0 to 3 split degree one, 4 to 12 build degree three. The slope
  // products Q0 to Q2 come last, after the registered N2' is ready in step
  // 3 / LANES + 5.
  function automatic int issue_step(input int product);
    return (product < 4) ? product / LANES : SECOND_LEVEL + (product - 4) / LANES;
  endfunction

  function automatic int issue_lane(input int product);
    return (product < 4) ? product % LANES : (product - 4) % LANES;
  endfunction

  localparam int LAST_STEP = issue_step(PRODUCTS - 1) + LATENCY;

  // Steps at which a product, or degree two, leaves the lanes
  function automatic logic capture_step(input int step_number);
    if (step_number == LATENCY) begin
      return 1'b1;
    end
    for (int product = 2; product < PRODUCTS; product++) begin
      if (issue_step(product) + LATENCY == step_number) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Count steps from the start pulse
  logic [3:0] count;
  logic [3:0] step;
  logic       active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= 4'd1;
    end else if (count != 0 && count != 4'(LAST_STEP)) begin
      count <= count + 1'b1;
    end else begin
      count <= '0;
    end
  end

  assign step = start ? 4'd0 : count;
  assign active = start || (count != 0);

  // Degree-one values and knot ratios, registered as they arrive from the
  // span unit. The quotients are final one cycle before the start pulse.
  logic signed [24:0] first0;
  logic signed [24:0] first1;
  logic signed [23:0] alpha1;
  logic signed [23:0] alpha2;
  logic signed [23:0] ratio1;
  logic signed [23:0] ratio2;
  logic signed [23:0] rho [3];
  logic signed [23:0] beta [3];

  always_ff @(posedge clk) begin
    first0 <= UNIT - $signed({3'b000, t});
    first1 <= $signed({3'b000, t});
    alpha1 <= $signed({2'b00, a1});
    alpha2 <= $signed({2'b00, a2});
    ratio1 <= 24'(UNIT - $signed({3'b000, g1}));
    ratio2 <= 24'(UNIT - $signed({3'b000, g2}));
    rho[0] <= 24'(UNIT - $signed({3'b000, c0}));
    rho[1] <= 24'(UNIT - $signed({3'b000, c1}));
    rho[2] <= 24'(UNIT - $signed({3'b000, c2}));
    beta[0] <= $signed({2'b00, b0});
    beta[1] <= $signed({2'b00, b1});
    beta[2] <= $signed({2'b00, b2});
  end

  // Scaled products as they leave the lanes
  logic signed [24:0] scaled22 [LANES];
  logic signed [24:0] scaled24 [LANES];
  logic signed [24:0] scaled25 [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      scaled22[lane] = lane_product[48*lane+22 +: 25];
      scaled24[lane] = $signed({1'b0, lane_product[48*lane+24 +: 24]});
      scaled25[lane] = 25'($signed(lane_product[48*lane+25 +: 23]));
    end
  end

  // Degree two, registered as it leaves the lanes so that no adder sits
  // between a lane result and a lane operand
  logic signed [24:0] second_next [3];
  logic signed [24:0] second [3];
  logic signed [24:0] split_left;
  logic signed [24:0] split_right;
  logic signed [24:0] second_slope [3];

  assign second_next[0] = first0 - scaled22[0];
  assign second_next[1] = scaled22[0] + first1 - scaled22[1];
  assign second_next[2] = scaled22[1];

  always_ff @(posedge clk) begin
    second_slope[0] <= -(split_left <<< 1);
    second_slope[1] <= (split_left - split_right) <<< 1;
    second_slope[2] <= split_right <<< 1;
  end

  // Issue operands by step and lane. A correction skips the products of the
  // second derivative, which it never reads.
  always_comb begin
    issue_left = '0;
    issue_right = '0;
    for (int product = 0; product < PRODUCTS; product++) begin
      // Clear the operands at every product, so that synthesis sees no path
      // from one product's operands to the next
      logic signed [31:0] left;
      logic signed [23:0] right;
      left = '0;
      right = '0;
      if (active && step == 4'(issue_step(product)) && (taylor || product < 10)) begin
        case (product)
          0: begin
            left = 32'(first0);
            right = alpha1;
          end
          1: begin
            left = 32'(first1);
            right = alpha2;
          end
          2: begin
            left = 32'(first0);
            right = ratio1;
          end
          3: begin
            left = 32'(first1);
            right = ratio2;
          end
          4, 5, 6: begin
            left = 32'(second[product - 4]);
            right = beta[product - 4];
          end
          7, 8, 9: begin
            left = 32'(second[product - 7]);
            right = rho[product - 7];
          end
          default: begin
            left = 32'(second_slope[product - 10]);
            right = rho[product - 10];
          end
        endcase
        issue_left[32*issue_lane(product) +: 32] = left;
        issue_right[24*issue_lane(product) +: 24] = right;
      end
    end
  end

  // Capture each product as it leaves its lane, the first and second
  // derivative terms already tripled, so that each output needs one adder
  // The product words are packed, because synthesis cannot map a memory
  // whose words have clocks of their own
  typedef logic signed [24:0] term_t;

  term_t [2:0] split_value;
  term_t [2:0] split_rest;
  term_t [2:0] split_first;
  term_t [2:0] split_second;

  // Gate each capture step
  wire [LAST_STEP:LATENCY] capture_clock;

  for (genvar capture = LATENCY; capture <= LAST_STEP; capture++) begin : g_capture
    if (capture_step(capture)) begin : g_gate
      clock_gate u_capture_gate (
        .clk(clk),
        .enable(active && step == 4'(capture)),
        .test_enable(scan_en),
        .gated_clk(capture_clock[capture])
      );
    end else begin : g_unused
      assign capture_clock[capture] = 1'b0;
    end
  end

  always_ff @(posedge capture_clock[LATENCY]) begin
    for (int j = 0; j < 3; j++) begin
      second[j] <= second_next[j];
    end
  end

  for (genvar product = 2; product < PRODUCTS; product++) begin : g_product
    localparam int CAPTURE = issue_step(product) + LATENCY;
    localparam int LANE = issue_lane(product);

    if (product == 2) begin : g_left
      always_ff @(posedge capture_clock[CAPTURE]) begin
        split_left <= scaled22[LANE];
      end
    end else if (product == 3) begin : g_right
      always_ff @(posedge capture_clock[CAPTURE]) begin
        split_right <= scaled22[LANE];
      end
    end else if (product < 7) begin : g_value
      always_ff @(posedge capture_clock[CAPTURE]) begin
        split_value[product - 4] <= scaled22[LANE];
        split_rest[product - 4] <= second[product - 4] - scaled22[LANE];
      end
    end else if (product < 10) begin : g_first
      always_ff @(posedge capture_clock[CAPTURE]) begin
        split_first[product - 7] <= 25'sd3 * scaled24[LANE];
      end
    end else begin : g_second
      always_ff @(posedge capture_clock[CAPTURE]) begin
        split_second[product - 10] <= 25'sd3 * scaled25[LANE];
      end
    end
  end

  // Combine each level so that the sums stay exact. Only the outer values
  // are read in the first round of the point sums, so the inner two and the
  // derivatives are registered once more to keep the adders off the lane
  // operand path.
  logic [23:0] value_inner [2];

  always_ff @(posedge clk) begin
    value_inner[0] <= 24'(split_value[0] + split_rest[1]);
    value_inner[1] <= 24'(split_value[1] + split_rest[2]);
  end

  assign value = {24'(split_value[2]), value_inner[1], value_inner[0], 24'(split_rest[0])};

  always_ff @(posedge clk) begin
    slope[23:0] <= 24'(-split_first[0]);
    slope[47:24] <= 24'(split_first[0] - split_first[1]);
    slope[71:48] <= 24'(split_first[1] - split_first[2]);
    slope[95:72] <= 24'(split_first[2]);
    curve[23:0] <= 24'(-split_second[0]);
    curve[47:24] <= 24'(split_second[0] - split_second[1]);
    curve[71:48] <= 24'(split_second[1] - split_second[2]);
    curve[95:72] <= 24'(split_second[2]);
  end

endmodule
