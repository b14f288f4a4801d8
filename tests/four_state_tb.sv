// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CLOCKS_RUNNING = 7.0;
  localparam realtime RESET_LENGTH = 560.0;
  localparam realtime CHECK_LENGTH = 8000.0;
  localparam logic [31:0] IDCODE = 32'h14E5_5001;

  logic clk_core = 1'b0;
  logic clk_host = 1'b0;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic rst_core_n = 1'b0;
  logic rst_host_n = 1'b0;
  logic trst_n = 1'b0;
  wire [15:0] sp_data;
  wire host_ready;
  wire host_irq;
  wire sp_valid;
  wire fault;
  wire tdo;

  // Functional mode with every input idle
  nurbs_chip dut (
    .host_data(16'h0000),
    .host_valid(1'b0),
    .host_ready(host_ready),
    .host_irq(host_irq),
    .sp_data(sp_data),
    .sp_valid(sp_valid),
    .sp_ready(1'b0),
    .fault(fault),
    .clk_core(clk_core),
    .clk_host(clk_host),
    .tck(tck),
    .tms(tms),
    .tdi(1'b0),
    .tdo(tdo),
    .trst_n(trst_n),
    .rst_core_n(rst_core_n),
    .rst_host_n(rst_host_n),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  // Start the three clocks at unrelated phases
  initial begin
    #1.3;
    forever begin
      clk_core = ~clk_core;
      #4.1665;
    end
  end

  initial begin
    #3.0;
    forever begin
      clk_host = ~clk_host;
      #10.0;
    end
  end

  initial begin
    #7.0;
    forever begin
      tck = ~tck;
      #50.0;
    end
  end

  string fault_name;
  string names [21];
  wire [20:0] outputs = {host_ready, host_irq, sp_valid, fault, tdo, sp_data};
  realtime first_known [21];
  int bad_samples [21];
  realtime first_bad [21];
  logic checking = 1'b0;
  logic [31:0] captured;
  int failures = 0;

  // Name the outputs in the order of the vector
  initial begin
    names[20] = "host_ready";
    names[19] = "host_irq";
    names[18] = "sp_valid";
    names[17] = "fault";
    names[16] = "tdo";
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      names[bit_index] = $sformatf("sp_data[%0d]", bit_index);
    end
    for (int index = 0; index < 21; index++) begin
      first_known[index] = -1.0;
      bad_samples[index] = 0;
      first_bad[index] = -1.0;
    end
  end

  // Sample every output each nanosecond
  always #1.0 begin
    for (int index = 0; index < 21; index++) begin
      if (outputs[index] === 1'b0 || outputs[index] === 1'b1) begin
        if (first_known[index] < 0.0) begin
          first_known[index] = $realtime;
        end
      end else if (checking) begin
        if (bad_samples[index] == 0) begin
          first_bad[index] = $realtime;
          $display("four_state: %s is %b at %0t", names[index], outputs[index], $realtime);
        end
        bad_samples[index]++;
      end
    end
  end

  // Step the TAP on a falling edge of tck
  task automatic tap_step(input logic value);
    @(negedge tck);
    tms = value;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("fault=%s", fault_name)) begin
      fault_name = "none";
    end

    // Apply the bad input of a fault run
    if (fault_name == "no_reset") begin
      rst_core_n = 1'b1;
      rst_host_n = 1'b1;
      $display("four_state: fault run, functional resets never asserted");
    end else if (fault_name != "none") begin
      $display("FOUR-STATE FAIL: unknown fault %s", fault_name);
      $finish;
    end

    // Hold all three resets for the minimum length, counted from the last
    // clock's first edge
    $display("four_state: resets low, clocks running, inputs idle");
    #(CLOCKS_RUNNING + RESET_LENGTH);
    if (fault_name != "no_reset") begin
      rst_core_n = 1'b1;
      rst_host_n = 1'b1;
    end
    trst_n = 1'b1;
    checking = 1'b1;
    $display("four_state: resets released at %0t, checking outputs for %0t", $realtime, CHECK_LENGTH);

    // Read IDCODE so that tdo is also checked while the TAP drives it
    #1000.0;
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      tap_step(bit_index == 31);
      @(posedge tck);
      captured[bit_index] = tdo;
    end
    tap_step(1'b1);
    tap_step(1'b0);
    $display("four_state: IDCODE read %h at %0t, expected %h", captured, $realtime, IDCODE);
    if (captured !== IDCODE) begin
      failures++;
      $display("four_state: IDCODE differs from the specification");
    end

    // Judge each output over the window
    #(CLOCKS_RUNNING + RESET_LENGTH + CHECK_LENGTH - $realtime);
    checking = 1'b0;
    for (int index = 20; index >= 0; index--) begin
      if (bad_samples[index] != 0) begin
        failures++;
        $display("four_state: %s FAIL, unknown in %0d samples from %0t", names[index], bad_samples[index], first_bad[index]);
      end else begin
        $display("four_state: %s first known at %0t, %b at the end", names[index], first_known[index], outputs[index]);
      end
    end
    if (failures == 0) begin
      $display("FOUR-STATE PASS: no output unknown for %0t after the resets", CHECK_LENGTH);
    end else begin
      $display("FOUR-STATE FAIL: %0d outputs unknown or wrong after the resets", failures);
    end
    $finish;
  end

endmodule
