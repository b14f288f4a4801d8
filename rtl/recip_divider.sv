// Fractional divider

module recip_divider #(
  parameter int QUOTIENT_BITS = 22,
  parameter int PATHS = 1
) (
  input  wire                                clk,
  input  wire                                rst_n,
  input  wire                                start,
  input  wire [31:0]                         divisor,
  input  wire [32*PATHS-1:0]                 numerator,
  output logic [QUOTIENT_BITS*PATHS-1:0]     quotient
);

  localparam int STEPS = QUOTIENT_BITS / 2;

  logic [32:0] divisor_held;
  logic [32:0] remainder [PATHS];
  logic [$clog2(STEPS+1)-1:0] count;

  // Run two restoring steps a cycle for a fixed count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= STEPS[$clog2(STEPS+1)-1:0];
    end else if (count != 0) begin
      count <= count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_held <= {1'b0, divisor};
    end
  end

  for (genvar path = 0; path < PATHS; path++) begin : g_path
    logic [33:0] shifted_first;
    logic [33:0] trial_first;
    logic [32:0] after_first;
    logic        bit_first;
    logic [33:0] shifted_second;
    logic [33:0] trial_second;
    logic [32:0] after_second;
    logic        bit_second;

    assign shifted_first = {remainder[path], 1'b0};
    assign trial_first = shifted_first - {1'b0, divisor_held};
    assign bit_first = !trial_first[33];
    assign after_first = bit_first ? trial_first[32:0] : shifted_first[32:0];

    assign shifted_second = {after_first, 1'b0};
    assign trial_second = shifted_second - {1'b0, divisor_held};
    assign bit_second = !trial_second[33];
    assign after_second = bit_second ? trial_second[32:0] : shifted_second[32:0];

    always_ff @(posedge clk) begin
      if (start) begin
        remainder[path] <= {1'b0, numerator[32*path +: 32]};
      end else if (count != 0) begin
        remainder[path] <= after_second;
        quotient[QUOTIENT_BITS*path +: QUOTIENT_BITS] <=
          {quotient[QUOTIENT_BITS*path +: QUOTIENT_BITS-2], bit_first, bit_second};
      end
    end

    // A fractional quotient needs a dividend below a nonzero divisor
    always @(posedge clk) begin
      if (rst_n && start) begin
        assert (divisor != 0);
        assert (numerator[32*path +: 32] < divisor);
      end
    end
  end

endmodule
