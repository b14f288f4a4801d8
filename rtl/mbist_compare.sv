// Memory BIST read comparator

module mbist_compare (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        clear,
  input  wire        check,
  input  wire        expect_ones,
  input  wire [31:0] rdata,
  input  wire [8:0]  check_addr,
  output logic       failed,
  output logic [8:0] fail_addr
);

  logic [31:0] difference;
  logic        check_valid;
  logic [7:0]  group_mismatch;
  logic        mismatch;

  assign difference = rdata ^ {32{expect_ones}};

  // Reduce to one flag per nibble first, so that the 256x32 read, which has
  // no capture register, sees only two gate levels before a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      group_mismatch <= 8'd0;
    end else begin
      check_valid <= check & ~clear;
      for (int group = 0; group < 8; group++) begin
        group_mismatch[group] <= |difference[4*group +: 4];
      end
    end
  end

  assign mismatch = check_valid & (|group_mismatch);

  // Keep the first failing address
  wire fail_clock;

  clock_gate u_fail_gate (
    .clk(clk),
    .enable(clear || (mismatch && !failed)),
    .test_enable(scan_en),
    .gated_clk(fail_clock)
  );

  always_ff @(posedge fail_clock or negedge rst_n) begin
    if (!rst_n) begin
      failed <= 1'b0;
      fail_addr <= 9'd0;
    end else if (clear) begin
      failed <= 1'b0;
      fail_addr <= 9'd0;
    end else begin
      failed <= 1'b1;
      fail_addr <= check_addr;
    end
  end

endmodule
