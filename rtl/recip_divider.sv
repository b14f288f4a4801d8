// Fractional divider

module recip_divider #(
  parameter int QUOTIENT_BITS = 22,
  parameter int PATHS = 1,
  parameter int RADIX_BITS = 2,
  parameter bit REGISTERED_DIVISOR = 0
) (
  input  wire                                clk,
  input  wire                                rst_n,
  input  wire                                scan_en,
  input  wire                                start,
  input  wire [31:0]                         divisor,
  input  wire [32*PATHS-1:0]                 numerator,
  output wire  [31:0]                        divisor_held,
  output logic [QUOTIENT_BITS*PATHS-1:0]     quotient
);

  localparam int STEPS = QUOTIENT_BITS / RADIX_BITS;
  localparam int COUNT_BITS = $clog2(STEPS + 1);
  localparam int PAIRS = RADIX_BITS / 2;
  localparam int SINGLES = RADIX_BITS % 2;

  logic [31:0]           divisor_register;
  logic [31:0]           remainder [PATHS];
  logic [COUNT_BITS-1:0] count;
  logic                  running;
  wire                   step_clock;
  wire                   quotient_clock;
  wire                   divisor_clock;

  assign divisor_held = divisor_register;
  assign running = count != 0;

  // Gate the step registers, the quotient and the divisor apart
  clock_gate u_step_gate (
    .clk(clk),
    .enable(start || running),
    .test_enable(scan_en),
    .gated_clk(step_clock)
  );

  clock_gate u_quotient_gate (
    .clk(clk),
    .enable(!start && running),
    .test_enable(scan_en),
    .gated_clk(quotient_clock)
  );

  clock_gate u_divisor_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(divisor_clock)
  );

  // Run RADIX_BITS restoring steps a cycle for a fixed count
  always_ff @(posedge step_clock or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= COUNT_BITS'(STEPS);
    end else begin
      count <= count - 1'b1;
    end
  end

  always_ff @(posedge divisor_clock) begin
    divisor_register <= divisor;
  end

  // Divisor multiples, shared by every path
  logic [34:0] once;
  logic [34:0] twice;
  logic [33:0] thrice_register;

  assign once = {3'b000, divisor_register};
  assign twice = {2'b00, divisor_register, 1'b0};

  // Form 3d at start only where the divisor comes straight from a register.
  // Otherwise the 3d adder would follow the divisor's own logic on the
  // start path, so each step subtracts 3d through a carry-save row instead.
  if (REGISTERED_DIVISOR) begin : g_thrice
    always_ff @(posedge divisor_clock) begin
      thrice_register <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
    end
  end else begin : g_no_thrice
    assign thrice_register = '0;
  end

  for (genvar path = 0; path < PATHS; path++) begin : g_path
    logic [31:0]           partial [PAIRS+SINGLES+1];
    logic [RADIX_BITS-1:0] digits;

    assign partial[0] = remainder[path];

    // Radix-4 steps: compare 4r with d, 2d and 3d side by side, then select
    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      logic [34:0] scaled;
      logic [34:0] less_once;
      logic [34:0] less_twice;
      logic [34:0] less_thrice;
      logic        above_once;
      logic        above_twice;
      logic        above_thrice;
      logic        pick_scaled;
      logic        pick_once;
      logic        pick_twice;

      assign scaled = {1'b0, partial[pair], 2'b00};
      assign less_once = scaled - once;
      assign less_twice = scaled - twice;

      if (REGISTERED_DIVISOR) begin : g_held
        assign less_thrice = scaled - {1'b0, thrice_register};
      end else begin : g_save
        logic [34:0] minus_once;
        logic [34:0] minus_twice;
        logic [34:0] save_sum;
        logic [34:0] save_carry;

        // Subtract 3d as -d and -2d, each inverted plus one
        assign minus_once = ~once;
        assign minus_twice = ~twice;
        assign save_sum = scaled ^ minus_once ^ minus_twice;
        assign save_carry[0] = 1'b0;
        assign save_carry[34:1] = (scaled[33:0] & minus_once[33:0]) | (scaled[33:0] & minus_twice[33:0]) | (minus_once[33:0] & minus_twice[33:0]);
        assign less_thrice = save_sum + save_carry + 35'd2;
      end

      // Decode the select one-hot, since d <= 2d <= 3d makes the compares monotonic
      assign above_once = !less_once[34];
      assign above_twice = !less_twice[34];
      assign above_thrice = !less_thrice[34];
      assign pick_scaled = !above_once;
      assign pick_once = above_once && !above_twice;
      assign pick_twice = above_twice && !above_thrice;

      assign partial[pair+1] = ({32{above_thrice}} & less_thrice[31:0]) |
                               ({32{pick_twice}} & less_twice[31:0]) |
                               ({32{pick_once}} & less_once[31:0]) |
                               ({32{pick_scaled}} & scaled[31:0]);

      assign digits[RADIX_BITS-1-2*pair -: 2] = {above_twice, above_thrice || pick_once};
    end

    // Radix-2 step for an odd radix
    for (genvar single = 0; single < SINGLES; single++) begin : g_single
      logic [33:0] shifted;
      logic [33:0] trial;

      assign shifted = {1'b0, partial[PAIRS], 1'b0};
      assign trial = shifted - {2'b00, divisor_register};
      assign digits[0] = !trial[33];
      assign partial[PAIRS+1] = trial[33] ? shifted[31:0] : trial[31:0];
    end

    always_ff @(posedge step_clock) begin
      if (start) begin
        remainder[path] <= numerator[32*path +: 32];
      end else begin
        remainder[path] <= partial[PAIRS+SINGLES];
      end
    end

    always_ff @(posedge quotient_clock) begin
      quotient[QUOTIENT_BITS*path +: QUOTIENT_BITS] <=
        {quotient[QUOTIENT_BITS*path +: QUOTIENT_BITS-RADIX_BITS], digits};
    end

    // Dividend below a nonzero divisor at a start outside scan shift
    always @(posedge clk) begin
      if (rst_n && start) begin
        assert (scan_en || divisor != 0);
        assert (scan_en || numerator[32*path +: 32] < divisor);
      end
    end
  end

endmodule
