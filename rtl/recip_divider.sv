// Fractional divider

module recip_divider #(
  parameter int QUOTIENT_BITS = 22,
  parameter int PATHS = 1,
  parameter int RADIX_BITS = 2
) (
  input  wire                                clk,
  input  wire                                rst_n,
  input  wire                                start,
  input  wire [31:0]                         divisor,
  input  wire [32*PATHS-1:0]                 numerator,
  output wire  [31:0]                        divisor_held,
  output logic [QUOTIENT_BITS*PATHS-1:0]     quotient
);

  localparam int STEPS = QUOTIENT_BITS / RADIX_BITS;
  localparam int COUNT_BITS = $clog2(STEPS + 1);

  logic [31:0]           divisor_register;
  logic [32:0]           remainder [PATHS];
  logic [COUNT_BITS-1:0] count;

  assign divisor_held = divisor_register;

  // Run RADIX_BITS restoring steps a cycle for a fixed count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= COUNT_BITS'(STEPS);
    end else if (count != 0) begin
      count <= count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_register <= divisor;
    end
  end

  for (genvar path = 0; path < PATHS; path++) begin : g_path
    logic [32:0]           partial [RADIX_BITS+1];
    logic [RADIX_BITS-1:0] digits;

    assign partial[0] = remainder[path];

    for (genvar bit_index = 0; bit_index < RADIX_BITS; bit_index++) begin : g_step
      logic [33:0] shifted;
      logic [33:0] trial;

      assign shifted = {partial[bit_index], 1'b0};
      assign trial = shifted - {2'b00, divisor_register};
      assign digits[RADIX_BITS-1-bit_index] = !trial[33];
      assign partial[bit_index+1] = trial[33] ? shifted[32:0] : trial[32:0];
    end

    always_ff @(posedge clk) begin
      if (start) begin
        remainder[path] <= {1'b0, numerator[32*path +: 32]};
      end else if (count != 0) begin
        remainder[path] <= partial[RADIX_BITS];
        quotient[QUOTIENT_BITS*path +: QUOTIENT_BITS] <=
          {quotient[QUOTIENT_BITS*path +: QUOTIENT_BITS-RADIX_BITS], digits};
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
