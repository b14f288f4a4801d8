// Scan flush testbench

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 6;
  localparam int MARGIN = 100;

  logic shift_clk = 1'b0;
  logic tck = 1'b0;
  logic [15:0] host_data = '0;
  wire [15:0] sp_data;
  wire host_ready;
  wire host_irq;
  wire sp_valid;
  wire fault;
  wire tdo;

  // Hold the chip in shift mode with the TAP in reset
  nurbs_chip dut (
    .host_data(host_data),
    .host_valid(1'b0),
    .host_ready(host_ready),
    .host_irq(host_irq),
    .sp_data(sp_data),
    .sp_valid(sp_valid),
    .sp_ready(1'b0),
    .fault(fault),
    .clk_core(shift_clk),
    .clk_host(shift_clk),
    .tck(tck),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .trst_n(1'b0),
    .rst_core_n(1'b1),
    .rst_host_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1)
  );

  always #50 tck = ~tck;

  int length [CHAINS];
  int head_seen [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int unknowns [CHAINS];
  int given;
  int shortest;
  int longest;
  int stream_length;
  int total_cycles;
  int failures;

  `include "scan_probes.svh"

  // Send 0011 and then a one every 9 + chain bits, so that chains swapped
  // at either end show up
  function automatic logic pattern(input int chain, input int index);
    if (index < 0 || index >= stream_length) begin
      return 1'b0;
    end
    if (index < 4) begin
      return index >= 2;
    end
    return (index - 4) % (9 + chain) == 8 + chain;
  endfunction

  initial begin
    $timeformat(-9, 0, " ns", 0);

    // Read the chain lengths from the trace
    shortest = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $display("SCAN FLUSH FAIL: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      longest = length[chain] > longest ? length[chain] : longest;
      shortest = (chain == 0 || length[chain] < shortest) ? length[chain] : shortest;
      head_seen[chain] = -1;
      errors[chain] = 0;
      first_error[chain] = -1;
      unknowns[chain] = 0;
    end
    stream_length = longest + MARGIN;
    total_cycles = stream_length + longest;
    $display("scan_flush: chains of %0d to %0d flops, %0d pattern bits, %0d shift clocks at 40 ns",
             shortest, longest, stream_length, total_cycles);

    // Shift, driving scan_in 10 ns into each cycle and sampling scan_out
    // 19 ns after the rising edge
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        host_data[chain] = pattern(chain, cycle);
      end
      #10 shift_clk = 1'b1;
      #19;
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_output(chain, cycle);
      end
      #1 shift_clk = 1'b0;

      // Keep every flop's bit while the chains are full of pattern
      if (cycle + 1 == stream_length) begin
        read_probes();
      end
      if ((cycle + 1) % 500 == 0) begin
        $display("scan_flush: %0d of %0d shift clocks, %0t", cycle + 1, total_cycles, $time);
      end
    end

    // Judge each chain, and find the first flop of a failing one that held
    // a wrong bit
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (head_seen[chain] != length[chain] || errors[chain] != 0) begin
        locate_break(chain);
      end
      if (head_seen[chain] < 0) begin
        failures++;
        $display("scan_flush: chain %0d FAIL: the pattern never came out, %0d wrong bits (%0d unknown) from shift clock %0d",
                 chain, errors[chain], unknowns[chain], first_error[chain]);
      end else if (head_seen[chain] != length[chain] || errors[chain] != 0) begin
        failures++;
        $display("scan_flush: chain %0d FAIL: pattern out after %0d shift clocks for %0d flops, %0d wrong bits (%0d unknown) from shift clock %0d",
                 chain, head_seen[chain], length[chain], errors[chain], unknowns[chain], first_error[chain]);
      end else begin
        $display("scan_flush: chain %0d passes: %0d bits out unchanged after %0d shift clocks",
                 chain, stream_length, head_seen[chain]);
      end
    end
    if (failures == 0) begin
      $display("SCAN FLUSH PASS: %0d chains shifted %0d bits each, every bit out after its chain length", CHAINS, stream_length);
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains lose, alter or delay the pattern", failures, CHAINS);
    end
    $finish;
  end

  // After N shift clocks flop p holds bit N - p
  task automatic locate_break(input int chain);
    logic expected;
    for (int position = 1; position <= length[chain]; position++) begin
      expected = pattern(chain, stream_length - position);
      if (probe_q[chain][position] !== expected) begin
        $display("scan_flush: chain %0d: flops 1 to %0d hold the pattern, flop %0d (%s) holds %b where %b was due",
                 chain, position - 1, position, probe_name[chain][position], probe_q[chain][position], expected);
        return;
      end
    end
    $display("scan_flush: chain %0d: all %0d flops hold the pattern, so the path to scan_out is broken",
             chain, length[chain]);
  endtask

  // Compare scan_out with the bit shifted in one chain length earlier. The
  // bit taken on shift clock n + 1 reaches scan_out after clock n + length.
  task automatic check_output(input int chain, input int cycle);
    int index;
    logic expected;
    logic observed;
    index = cycle + 1 - length[chain];
    observed = sp_data[chain];
    if (observed === 1'b1 && head_seen[chain] < 0) begin
      head_seen[chain] = cycle - 1;
      $display("scan_flush: chain %0d: first one out after %0d shift clocks, expected %0d",
               chain, head_seen[chain], length[chain]);
    end
    if (index < 0) begin
      return;
    end
    expected = pattern(chain, index);
    if (observed !== expected) begin
      if (errors[chain] == 0) begin
        first_error[chain] = cycle + 1;
        $display("scan_flush: chain %0d: scan_out %b after shift clock %0d, expected bit %0d = %b",
                 chain, observed, cycle + 1, index, expected);
      end
      errors[chain]++;
      if (observed !== 1'b0 && observed !== 1'b1) begin
        unknowns[chain]++;
      end
    end
  endtask

endmodule
