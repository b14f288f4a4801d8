// Radix-4 divide and square-root unit

module div_sqrt_unit (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        start,
  input  wire        square_root,
  input  wire        short_op,
  input  wire [47:0] operand,
  input  wire [23:0] divisor,
  output wire [23:0] result
);

  logic [3:0]  count;
  logic        root_mode;
  logic        short_mode;
  logic        saturated;
  logic [27:0] remainder;
  logic [47:0] shifter;
  logic [23:0] quotient;
  logic [23:0] divisor_held;

  // Two restoring steps per cycle, shared by divide and square root
  // The second step is formed for both outcomes of the first and then
  // selected, so only one subtraction lies on the path to the remainder.
  logic [27:0] trial1;
  logic [27:0] subtrahend1;
  logic [28:0] difference1;
  logic        bit1;
  logic [27:0] rest1;
  logic [29:0] extended;
  logic [29:0] subtrahend1_scaled;
  logic [27:0] subtrahend2_one;
  logic [27:0] subtrahend2_zero;
  logic [30:0] difference_one;
  logic [30:0] difference_zero;
  logic [27:0] trial2_one;
  logic [27:0] trial2_zero;
  logic        bit2_one;
  logic        bit2_zero;
  logic        bit2;
  logic [27:0] rest2;

  assign trial1 = root_mode ? {remainder[25:0], shifter[47:46]} : {3'd0, remainder[23:0], shifter[47]};
  assign subtrahend1 = root_mode ? {2'b00, quotient, 2'b01} : {4'd0, divisor_held};
  assign difference1 = {1'b0, trial1} - {1'b0, subtrahend1};
  assign bit1 = !difference1[28];
  assign rest1 = difference1[27:0];

  assign extended = root_mode ? {trial1, shifter[45:44]} : {1'b0, trial1, shifter[46]};
  assign subtrahend1_scaled = root_mode ? {subtrahend1, 2'b00} : {1'b0, subtrahend1, 1'b0};
  assign subtrahend2_one = root_mode ? {2'b00, quotient[22:0], 1'b1, 2'b01} : {4'd0, divisor_held};
  assign subtrahend2_zero = root_mode ? {2'b00, quotient[22:0], 1'b0, 2'b01} : {4'd0, divisor_held};
  assign difference_one = {1'b0, extended} - {1'b0, subtrahend1_scaled} - {3'd0, subtrahend2_one};
  assign difference_zero = {1'b0, extended} - {3'd0, subtrahend2_zero};
  assign trial2_one = root_mode ? {rest1[25:0], shifter[45:44]} : {3'd0, rest1[23:0], shifter[46]};
  assign trial2_zero = root_mode ? {trial1[25:0], shifter[45:44]} : {3'd0, trial1[23:0], shifter[46]};
  assign bit2_one = !difference_one[30];
  assign bit2_zero = !difference_zero[30];
  assign bit2 = bit1 ? bit2_one : bit2_zero;

  always_comb begin
    if (bit1) begin
      rest2 = bit2_one ? difference_one[27:0] : trial2_one;
    end else begin
      rest2 = bit2_zero ? difference_zero[27:0] : trial2_zero;
    end
  end

  // Load and iterate
  logic first_iteration;

  assign first_iteration = count == (short_mode ? 4'd8 : 4'd12);

  wire step_clock;
  wire operand_clock;

  clock_gate u_step_gate (
    .clk(clk),
    .enable(start || count != 4'd0),
    .test_enable(scan_en),
    .gated_clk(step_clock)
  );

  clock_gate u_operand_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(operand_clock)
  );

  always_ff @(posedge operand_clock or negedge rst_n) begin
    if (!rst_n) begin
      root_mode <= 1'b0;
      short_mode <= 1'b0;
      divisor_held <= 24'd0;
    end else begin
      root_mode <= square_root;
      short_mode <= short_op;
      divisor_held <= divisor;
    end
  end

  always_ff @(posedge step_clock or negedge rst_n) begin
    if (!rst_n) begin
      count <= 4'd0;
      remainder <= 28'd0;
      shifter <= 48'd0;
      quotient <= 24'd0;
    end else if (start) begin
      quotient <= 24'd0;
      count <= short_op ? 4'd8 : 4'd12;
      if (square_root) begin
        remainder <= 28'd0;
        shifter <= operand;
      end else if (short_op) begin
        remainder <= {12'd0, operand[31:16]};
        shifter <= {operand[15:0], 32'd0};
      end else begin
        remainder <= {4'd0, operand[47:24]};
        shifter <= {operand[23:0], 24'd0};
      end
    end else begin
      count <= count - 4'd1;
      remainder <= rest2;
      quotient <= {quotient[21:0], bit1, bit2};
      if (root_mode) begin
        shifter <= {shifter[43:0], 4'd0};
      end else begin
        shifter <= {shifter[45:0], 2'd0};
      end
    end
  end

  // Test the loaded dividend for overflow in the first iteration
  // The operand reaches the unit late, so the test reads the registered
  // copies. Every result is read after the last iteration.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else if (start) begin
      saturated <= 1'b0;
    end else if (!root_mode && first_iteration) begin
      if (short_mode) begin
        saturated <= remainder[15:0] >= divisor_held[15:0];
      end else begin
        saturated <= remainder[23:0] >= divisor_held;
      end
    end
  end

  // Saturate an oversized quotient to all ones
  assign result = saturated ? (short_mode ? 24'h00FFFF : 24'hFFFFFF) : quotient;

  // No divide starts with a zero divisor outside scan shift
  always_ff @(posedge clk) begin
    if (start && !square_root) begin
      zero_divisor: assert (scan_en || divisor != 24'd0);
    end
  end

endmodule
