// NURBS interpolator chip testbench

`timescale 1ns/1ps

// Minimum functional reset length and the RELOAD bit positions
`define RESET_LENGTH_NS 560.0
`define GSTATUS_RELOAD 4
`define IRQ_RELOAD 25

module nurbs_chip_tb;

  localparam real HOST_PERIOD = 20.0;
  localparam real TCK_PERIOD = 100.0;
  localparam real RESET_LENGTH = `RESET_LENGTH_NS;
  localparam logic [31:0] RELOAD_STATUS = 32'h1 << `GSTATUS_RELOAD;
  localparam logic [31:0] RELOAD_EVENT = 32'h1 << `IRQ_RELOAD;

  // A functional reset pin stops the ports by the sixth CLK_HOST edge after it falls
  localparam int STOP_EDGES = 6;
  localparam int TICK_SHORT = 1562;
  localparam int CHANNELS = 6;

  // nurbs_core's default LANES, which the RTL runs at. A netlist built at
  // another count needs +lanes, because the bench cannot read the parameter.
  localparam int DEFAULT_LANES = 2;
  int lanes;

  // Pins
  logic clk_core;
  logic clk_host;
  logic tck;
  logic tms;
  logic tdi;
  logic trst_n;
  logic rst_core_n;
  logic rst_host_n;
  logic scan_en;
  logic test_mode;
  logic [15:0] host_data;
  logic host_valid;
  logic sp_ready;
  wire host_ready;
  wire host_irq;
  wire [15:0] sp_data;
  wire sp_valid;
  wire fault;
  wire tdo;

  nurbs_chip dut (
    .host_data(host_data),
    .host_valid(host_valid),
    .host_ready(host_ready),
    .host_irq(host_irq),
    .sp_data(sp_data),
    .sp_valid(sp_valid),
    .sp_ready(sp_ready),
    .fault(fault),
    .clk_core(clk_core),
    .clk_host(clk_host),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .rst_core_n(rst_core_n),
    .rst_host_n(rst_host_n),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // Result bookkeeping
  int errors;
  int printed;
  int show_errors = 40;
  string test_name;

  function automatic void progress(input string message);
    $display("[%t] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void fail(input string message);
    errors++;
    printed++;
    if (printed <= show_errors) begin
      $display("[%t] %s: ERROR %s", $realtime, test_name, message);
    end
  endfunction

  // Pin rules that can break on every frame or edge print their first few cases only
  int repeats[4];
  string repeat_names[4] = '{"sp_valid falls inside a frame", "no header after a low cycle",
                             "no low cycle between frames", "port output off a CLK_HOST edge"};

  function automatic void fail_repeated(input int kind, input string message);
    repeats[kind]++;
    if (repeats[kind] <= 3) begin
      fail(message);
      printed--;
    end else begin
      errors++;
    end
  endfunction

  `include "host_driver.svh"
  `include "setpoint_monitor.svh"
  `include "tap_driver.svh"

  // Checks applied on every CLK_HOST edge
  bit outputs_known;
  bit port_checks_off;
  bit march_window;
  bit fault_check;
  bit fault_expect;
  bit irq_check;
  bit irq_expect;
  longint host_last_take;
  longint march_beats;
  realtime march_open_time;
  bit march_levels_known;
  logic [1:0] march_levels;

  real core_period;
  real host_period = HOST_PERIOD;
  bit core_on_host;
  bit host_clock_stop;
  bit host_clock_stopped;

  // Core clock from +period_ns. The drift run scales it, and the scan shift
  // runs it in phase with the host clock.
  initial begin
    clk_core = 1'b0;
    #1.3;
    forever begin
      if (core_on_host) begin
        @(clk_host);
        clk_core = clk_host;
      end else begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
      end
    end
  end

  // Host clock with its drive and sample points
  initial begin
    clk_host = 1'b0;
    #3.7;
    forever begin
      host_edge_time = $realtime;
      clk_host = 1'b1;
      host_cycle++;
      #1.0;
      host_drive();
      drive_update();
      #(host_period / 2.0 - 1.0);
      clk_host = 1'b0;
      #(host_period / 2.0 - 1.0);
      host_sample();
      #1.0;
      host_commit();

      // Hold the clock low while a test stops it
      if (host_clock_stop) begin
        host_clock_stopped = 1'b1;
        wait (!host_clock_stop);
        host_clock_stopped = 1'b0;
      end
    end
  end

  // Test clock; a test may slow it below its 10 MHz limit
  real tck_period = TCK_PERIOD;

  initial begin
    tck = 1'b0;
    #11.0;
    forever begin
      #(tck_period / 2.0);
      tck = ~tck;
    end
  end

  // Beats seen just before the edge count as taken, as they would for a host or drive
  bit host_beat;
  bit sp_beat;
  logic [15:0] sp_beat_data;
  realtime sample_time;
  realtime host_edge_time;
  bit host_reset_seen;
  bit power_up;

  // Reset window of the ports. It opens when a functional reset pin falls, is
  // judged from the sixth CLK_HOST edge after the fall, and closes on the
  // first edge on which the ports can open again. An edge at the same time as
  // the fall is not counted, because the chip may not have seen the fall on it.
  localparam realtime NO_EDGE_YET = 1.0e15;
  realtime reset_fall_time;
  string reset_fall_pin;
  int stop_edges;
  realtime stop_edge_time;
  bit stop_window;
  bit stop_judged;
  bit stop_seen;
  int rise_edges;
  int reset_windows;

  function automatic void reset_fell();
    reset_fall_time = $realtime;
    reset_fall_pin = (rst_core_n !== 1'b1 && rst_host_n !== 1'b1) ? "rst_core_n and rst_host_n"
                   : (rst_core_n !== 1'b1) ? "rst_core_n" : "rst_host_n";
    stop_edges = 0;
    stop_edge_time = NO_EDGE_YET;
    stop_window = 1'b1;
    stop_seen = 1'b0;
    reset_model_idle = 1'b0;
  endfunction

  always @(negedge rst_core_n or negedge rst_host_n) begin
    reset_fell();
  end

  // Earliest resume of both domains, from the pins alone. Each domain leaves
  // reset on the second edge of its own clock after its pin rises, and only
  // then starts its two-flop synchronizer of the other pin. It raises its
  // active flag on the edge after it sees the other pin high, and the other
  // domain sees that flag through two more flops. A domain resumes on the
  // edge after it sees the other pin and the other flag high. The ports are
  // registered after the host side's resume and may open once the core side
  // has resumed too. Every step is taken at its fewest edges, and a pin that
  // rises in the same instant as an edge counts as seen on it, so neither
  // domain can resume earlier than this.
  int core_release_edges;
  int core_pin_edges;
  bit core_flag;
  realtime core_flag_time;
  logic [1:0] host_flag_at_core;
  bit core_resumed;
  realtime core_resume_time;
  int host_release_edges;
  int host_pin_edges;
  bit host_flag;
  realtime host_flag_time;
  logic [1:0] core_flag_at_host;
  bit host_resumed;
  bit ports_may_open;

  // The model sleeps once the ports may open and every count is full, until
  // the next fall, because it changes nothing then and costs a wake-up on
  // every CLK_CORE edge
  bit reset_model_idle;

  initial begin
    realtime edge_time;
    bit flag_next;
    bit resumed_next;
    forever begin
      wait (!reset_model_idle);
      @(posedge clk_core);
      edge_time = $realtime;
      #0.01;
      flag_next = core_release_edges >= 2 && core_pin_edges >= 2;
      resumed_next = flag_next && host_flag_at_core[1];
      host_flag_at_core = {host_flag_at_core[0], host_flag && host_flag_time <= edge_time};
      core_pin_edges = (core_release_edges >= 2 && rst_host_n === 1'b1) ? (core_pin_edges < 2 ? core_pin_edges + 1 : 2) : 0;
      core_release_edges = (rst_core_n === 1'b1) ? (core_release_edges < 2 ? core_release_edges + 1 : 2) : 0;
      if (flag_next && !core_flag) begin
        core_flag_time = edge_time;
      end
      core_flag = flag_next;
      if (resumed_next && !core_resumed) begin
        core_resume_time = edge_time;
      end
      core_resumed = resumed_next;
    end
  end

  initial begin
    realtime edge_time;
    bit flag_next;
    bit resumed_next;
    forever begin
      wait (!reset_model_idle);
      @(posedge clk_host);
      edge_time = $realtime;
      #0.02;
      ports_may_open = host_resumed && core_resumed && core_resume_time <= edge_time;
      flag_next = host_release_edges >= 2 && host_pin_edges >= 2;
      resumed_next = flag_next && core_flag_at_host[1];
      core_flag_at_host = {core_flag_at_host[0], core_flag && core_flag_time <= edge_time};
      host_pin_edges = (host_release_edges >= 2 && rst_core_n === 1'b1) ? (host_pin_edges < 2 ? host_pin_edges + 1 : 2) : 0;
      host_release_edges = (rst_host_n === 1'b1) ? (host_release_edges < 2 ? host_release_edges + 1 : 2) : 0;
      if (flag_next && !host_flag) begin
        host_flag_time = edge_time;
      end
      host_flag = flag_next;
      host_resumed = resumed_next;
      rise_edges = (rst_core_n === 1'b1 && rst_host_n === 1'b1) ? rise_edges + 1 : 0;

      // Count edges after the fall, and close the window once the model has
      // stopped and resumed again since the fall
      if (edge_time > reset_fall_time) begin
        stop_edges++;
      end
      if (stop_edges == STOP_EDGES) begin
        stop_edge_time = edge_time;
      end
      if (stop_window && stop_edges >= STOP_EDGES) begin
        stop_judged = 1'b1;
      end
      if (!ports_may_open) begin
        stop_seen = 1'b1;
      end
      if (stop_window && stop_seen && ports_may_open) begin
        reset_windows += stop_judged;
        stop_window = 1'b0;
        stop_judged = 1'b0;
      end
      if (!stop_window && ports_may_open && core_flag_at_host == 2'b11 && host_pin_edges == 2 && host_release_edges == 2) begin
        reset_model_idle = 1'b1;
      end
    end
  end

  function automatic string window_message(input string name, input logic value);
    if (power_up) begin
      return $sformatf("%s %b after CLK_HOST edge %0d of the power-up reset", name, value, host_cycle);
    end
    if (rst_core_n !== 1'b1 || rst_host_n !== 1'b1) begin
      return $sformatf("%s %b on CLK_HOST edge %0d after %s fell", name, value, stop_edges, reset_fall_pin);
    end
    return $sformatf("%s %b on CLK_HOST edge %0d after the reset pins rose, before both domains can have resumed",
                     name, value, rise_edges);
  endfunction

  // Port outputs change only on an edge
  always @(host_ready or sp_valid) begin
    if (outputs_known && !port_checks_off && !test_mode && $realtime - host_edge_time > 0.1) begin
      fail_repeated(3, $sformatf("host_ready %b, sp_valid %b changed %0.2f ns after a CLK_HOST edge",
                     host_ready, sp_valid, $realtime - host_edge_time));
    end
  end

  function automatic void host_commit();
    if (host_beat) begin
      host_accept();
      host_last_take = host_cycle;
    end
    if (sp_beat) begin
      sp_offer_pending = 1'b0;
      sp_take(sp_beat_data);
    end else if (port_checks_off || !sp_port_live) begin
      sp_offer_pending = 1'b0;
    end else if (sp_valid === 1'b1) begin
      sp_offer_check();
    end else if (sp_offer_pending) begin
      if (!reset_since(sp_offer_time)) begin
        fail($sformatf("sp_valid fell before the half-word 0x%04h was taken", sp_offer_data));
      end
      sp_offer_pending = 1'b0;
    end
    host_beat = 1'b0;
    sp_beat = 1'b0;
  endfunction

  function automatic void host_sample();
    // Look for unknown outputs once reset has acted
    if (outputs_known && !port_checks_off) begin
      if ($isunknown({host_ready, sp_valid, host_irq, fault})) begin
        fail("unknown value on host_ready, sp_valid, host_irq or fault");
      end
      if (sp_valid === 1'b1 && $isunknown(sp_data)) begin
        fail("unknown value on sp_data while sp_valid is high");
      end
    end
    if (port_checks_off) begin
      return;
    end

    // End power-up once both pins are high
    if (rst_core_n === 1'b1 && rst_host_n === 1'b1) begin
      power_up = 1'b0;
    end

    // No port takes a transfer inside the judged reset window. At power-up
    // that holds from the sixth CLK_HOST edge on, whatever the start state.
    if (stop_judged && host_ready !== 1'b0) begin
      fail(window_message("host_ready", host_ready));
    end
    if (stop_judged && sp_valid !== 1'b0) begin
      fail(window_message("sp_valid", sp_valid));
    end

    // A host reset cuts the packet in progress and every read already taken, and restarts the tick count
    if (!rst_host_n) begin
      host_cut_packet();
      seq_restart_ok = 1'b1;
      seq_known = 1'b0;
      host_reset_seen = 1'b1;
    end else if (host_reset_seen) begin
      reads_drop_taken();
      host_reset_seen = 1'b0;
    end
    if (!rst_core_n) begin
      reads_mark_zero_ok();
    end

    // Nothing moves during a march: host_ready and sp_valid stay low, and
    // host_irq and fault keep the levels they had when it started
    if (march_window) begin
      if (!march_levels_known) begin
        march_levels = {host_irq, fault};
        march_levels_known = 1'b1;
      end
      if (host_ready !== 1'b0 || sp_valid !== 1'b0 || {host_irq, fault} !== march_levels) begin
        march_beats++;
        if (march_beats == 1) begin
          march_open_time = $realtime;
        end
      end
    end else begin
      march_levels_known = 1'b0;
    end

    // Judge the setpoint port from the sixth CLK_HOST edge on. A netlist
    // starts from an arbitrary state, which sp_valid and sp_data may show
    // until the stop has acted.
    if (host_cycle >= STOP_EDGES) begin
      sp_port_live = 1'b1;
    end
    if (sp_port_live) begin
      sp_frame_sample();
    end
    host_beat = host_valid && host_ready === 1'b1;
    sp_beat = sp_valid === 1'b1 && sp_ready;
    sp_beat_data = sp_data;
    sample_time = $realtime;

    if (fault_check && fault !== fault_expect) begin
      fail($sformatf("fault is %b, expected %b", fault, fault_expect));
      fault_check = 1'b0;
    end
    if (irq_check && host_irq !== irq_expect) begin
      fail($sformatf("host_irq is %b, expected %b", host_irq, irq_expect));
      irq_check = 1'b0;
    end
  endfunction

  // Wait a number of CLK_HOST cycles
  task automatic host_wait(input int cycles);
    repeat (cycles) @(posedge clk_host);
  endtask

  // Tick k after enable falls 1,562 and 1,563 cycles apart
  function automatic longint tick_host_cycle(input longint enable_cycle, input int tick);
    return enable_cycle + longint'(tick) * TICK_SHORT + longint'(tick / 2);
  endfunction

  task automatic wait_host_cycle(input longint cycle);
    while (host_cycle < cycle) @(posedge clk_host);
  endtask

  // Resets

  function automatic void forget_frames();
    seq_known = 1'b0;
    case_active = 1'b0;
    idle_only = 1'b0;
    idle_tolerant = 1'b0;
    starve_channel = -1;
    foreach (last_frame[i]) last_frame[i] = 32'h0;
  endfunction

  always @(rst_core_n or rst_host_n or trst_n) begin
    if (trace) begin
      progress($sformatf("reset pins core %b host %b tap %b", rst_core_n, rst_host_n, trst_n));
    end
  end

  task automatic pulse_reset(input bit core, input bit host, input bit tap, input real length);
    if (core) rst_core_n = 1'b0;
    if (host) rst_host_n = 1'b0;
    if (tap) trst_n = 1'b0;
    if (core) sticky_expect = 32'h0;
    #(length);
    if (core) rst_core_n = 1'b1;
    if (host) rst_host_n = 1'b1;
    if (tap) trst_n = 1'b1;
  endtask

  // All three resets together, as at power-up
  task automatic full_reset();
    host_queue.delete();
    host_in_packet = 1'b0;
    host_valid = 1'b0;
    reads_mark_lossy();
    forget_frames();
    drive_mode = DRIVE_ALWAYS;
    fault_check = 1'b0;
    irq_check = 1'b0;
    pulse_reset(1'b1, 1'b1, 1'b1, RESET_LENGTH);
    sticky_expect = 32'h0;
    host_wait(8);
    pending_reads.delete();
    read_values.delete();
    read_lost.delete();
    outputs_known = 1'b1;
    tap_idle(3);
  endtask

  logic [15:0] held_segment[$];
  longint enable_cycle;

  // Send a case's host words packet by packet
  function automatic void push_stream(input logic [31:0] words[$], input bit skip_ring_setup, input int hold_last_segment);
    int position;
    int length;
    int last_segment;
    logic [15:0] packet[$];
    last_segment = -1;
    position = 0;
    while (position < words.size()) begin
      if (words[position][15:12] == OP_SEGMENT) begin
        last_segment = position;
      end
      position += packet_length(words[position][15:0]);
    end
    position = 0;
    held_segment.delete();
    while (position < words.size()) begin
      length = packet_length(words[position][15:0]);
      packet.delete();
      for (int i = 0; i < length; i++) begin
        packet.push_back(words[position + i][15:0]);
      end
      if (skip_ring_setup && packet[0][15:12] == OP_REG_WRITE && packet[0][11:8] != 4'hF
          && packet[0][7:0] >= 8'h02 && packet[0][7:0] <= 8'h04) begin
        // ring set up already
      end else if (hold_last_segment != 0 && position == last_segment) begin
        held_segment = packet;
      end else begin
        host_push_packet(packet);
      end
      position += length;
    end
  endfunction

  // Load a case, send it with the tick off and check its frames from the first tick
  task automatic start_case(input string name, input bit skip_ring_setup, input int hold_last_segment);
    logic [31:0] count;
    void'(load_case(name));
    if (prefill_channel >= 0) begin
      prefill_knots(prefill_channel, prefill_knot);
    end
    reg_write(GLOBAL_UNIT, 8'h02, 32'h0);
    reg_read(GLOBAL_UNIT, 8'h05, count);
    expect_case(count[15:0]);
    push_stream(case_stream, skip_ring_setup, hold_last_segment);
    host_flush();
    enable_cycle = host_last_take;
    progress($sformatf("case %s sent, tick enabled at CLK_HOST cycle %0d, sequence base %0d",
                       name, enable_cycle, count[15:0]));
  endtask

  // Wait until the frame of model tick n has come out
  task automatic wait_case_frames(input int frames);
    longint limit;
    limit = tick_host_cycle(enable_cycle, frames + 3) + 800;
    while (!(seq_known && int'(16'(last_seq - case_seq_base)) >= frames && int'(16'(last_seq - case_seq_base)) < 16'h8000)) begin
      @(posedge clk_host);
      if (host_cycle > limit) begin
        fail($sformatf("frame of model tick %0d did not arrive", frames));
        return;
      end
    end
  endtask

  // Background register reads while frames stream
  bit stream_reads;
  int stream_unit;

  task automatic read_streamer();
    int turn;
    turn = 0;
    forever begin
      @(posedge clk_host);
      if (stream_reads && host_flushing == 0 && host_queue.size() < 2 && pending_reads.size() < 3) begin
        if (turn % 3 == 0) begin
          void'(reg_read_push(GLOBAL_UNIT, 8'h00, 1'b1, ID_VALUE));
        end else begin
          void'(reg_read_push(turn % CHANNELS, 8'h05, 1'b0, 32'h0));
        end
        turn++;
      end
    end
  endtask

  task automatic stop_streamer();
    stream_reads = 1'b0;
    host_flush();
    while (pending_reads.size() > 0 && !pending_reads[0].lossy) @(posedge clk_host);
  endtask

  // Channel state after a reset: idle, rings empty, registers at reset values
  task automatic expect_channels_reset();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reg_expect(channel, 8'h00, 32'h0, 32'hFFFF_FFFF);
      reg_expect(channel, 8'h01, 32'h0, 32'h0000_0037);
      reg_expect(channel, 8'h02, 32'h0006_0000, 32'hFFFF_FFFF);
      reg_expect(channel, 8'h03, 32'h0004_0000, 32'hFFFF_FFFF);
      reg_expect(channel, 8'h04, 32'h0001_0000, 32'hFFFF_FFFF);
      reg_expect(channel, 8'h05, 32'h0, 32'hFFFF_FFFF);
      reg_expect(channel, 8'h06, 32'h0, 32'hFFFF_FFFF);
      reg_expect(channel, 8'h07, 32'h0000_8000, 32'hFFFF_FFFF);
    end
  endtask

  // RELOAD and its event are set by every functional reset and cleared by writing 1
  task automatic expect_reload();
    reg_expect(GLOBAL_UNIT, 8'h01, RELOAD_STATUS, RELOAD_STATUS);
    reg_expect(GLOBAL_UNIT, 8'h04, RELOAD_EVENT, RELOAD_EVENT);
    reg_write(GLOBAL_UNIT, 8'h01, RELOAD_STATUS);
    reg_write(GLOBAL_UNIT, 8'h04, RELOAD_EVENT);
    reg_expect(GLOBAL_UNIT, 8'h01, 32'h0, RELOAD_STATUS);
    reg_expect(GLOBAL_UNIT, 8'h04, 32'h0, RELOAD_EVENT);
  endtask

  task automatic expect_power_up_state();
    reg_expect(GLOBAL_UNIT, 8'h00, ID_VALUE, 32'hFFFF_FFFF);
    reg_expect(GLOBAL_UNIT, 8'h01, RELOAD_STATUS, 32'hFFFF_FFFF);
    reg_expect(GLOBAL_UNIT, 8'h02, 32'h0, 32'hFFFF_FFFF);
    reg_expect(GLOBAL_UNIT, 8'h03, 32'h0, 32'hFFFF_FFFF);
    reg_expect(GLOBAL_UNIT, 8'h04, RELOAD_EVENT, 32'hFFFF_FFFF);
    reg_expect(GLOBAL_UNIT, 8'h05, 32'h0, 32'hFFFF_FFFF);
    reg_expect(GLOBAL_UNIT, 8'h06, 32'h0, 32'hFFFF_FFFF);
    reg_expect(GLOBAL_UNIT, 8'h07, 32'h0, 32'hFFFF_FFFF);
    reg_expect(GLOBAL_UNIT, 8'h08, 32'h0, 32'hFFFF_FFFF);
    expect_channels_reset();
    if (host_irq !== 1'b0 || fault !== 1'b0) begin
      fail("host_irq or fault high after reset");
    end
  endtask

  `include "bench_tests.svh"

  // Watchdog
  initial begin
    longint limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) begin
      limit_us = 6000;
    end
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: %0d us of simulated time passed", limit_us));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    real period_ns;
    int permille;
    string test_list;
    int start;

    // Quiet pins and every bench variable before the first edge
    $timeformat(-6, 2, " us", 10);
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    host_data = 16'h0000;
    host_valid = 1'b0;
    sp_ready = 1'b0;
    errors = 0;
    printed = 0;
    foreach (repeats[kind]) repeats[kind] = 0;
    host_cycle = 0;
    tap_clocks = 0;
    host_hold = 1'b0;
    host_in_packet = 1'b0;
    host_words_taken = 0;
    read_next_id = 0;
    drive_mode = DRIVE_ALWAYS;
    sp_beats = 0;
    tick_frames = 0;
    last_seq = 16'h0;
    seq_known = 1'b0;
    seq_gap_ok = 1'b0;
    seq_restart_ok = 1'b0;
    dropped_frames_seen = 0;
    overflow_first_seq = -1;
    junk_words = 0;
    host_pins_manual = 1'b0;
    host_flushing = 0;
    drive_manual = 1'b0;
    sp_port_live = 1'b0;
    trace = $test$plusargs("trace");
    case_active = 1'b0;
    step_bounds = 1'b0;
    prefill_channel = -1;
    sticky_expect = 32'h0;
    starve_channel = -1;
    idle_only = 1'b0;
    idle_tolerant = 1'b0;
    idle_learn = 1'b0;
    idle_reference_valid = 1'b0;
    idle_status_check = 1'b0;
    idle_status_expect = 32'h0;
    outputs_known = 1'b0;
    port_checks_off = 1'b0;
    march_window = 1'b0;
    march_beats = 0;
    march_levels_known = 1'b0;
    core_on_host = 1'b0;
    host_clock_stop = 1'b0;
    host_clock_stopped = 1'b0;
    fault_check = 1'b0;
    fault_expect = 1'b0;
    irq_check = 1'b0;
    irq_expect = 1'b0;
    stream_reads = 1'b0;
    host_last_take = 0;
    host_beat = 1'b0;
    sp_beat = 1'b0;
    sample_time = 0.0;
    host_edge_time = 0.0;
    host_reset_seen = 1'b0;
    power_up = 1'b1;
    reset_fell();
    stop_judged = 1'b0;
    rise_edges = 0;
    reset_windows = 0;
    core_release_edges = 0;
    core_pin_edges = 0;
    core_flag = 1'b0;
    core_flag_time = 0.0;
    host_flag_at_core = 2'b00;
    core_resumed = 1'b0;
    core_resume_time = 0.0;
    host_release_edges = 0;
    host_pin_edges = 0;
    host_flag = 1'b0;
    host_flag_time = 0.0;
    core_flag_at_host = 2'b00;
    host_resumed = 1'b0;
    ports_may_open = 1'b0;
    march_open_time = 0.0;
    cut_frames = 0;
    enable_cycle = 0;
    drive_credit = 0;
    drive_countdown = 0;
    drive_long_period = 1'b0;
    drive_underrun_check = 1'b0;
    sp_reset_assembly();
    foreach (last_frame[i]) last_frame[i] = 32'h0;
    foreach (idle_positions[i]) idle_positions[i] = 32'h0;

    void'($value$plusargs("show_errors=%d", show_errors));
    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "workload";
    end
    test_name = test_list;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.333;
    end
    core_period = period_ns;
    if ($value$plusargs("core_permille=%d", permille)) begin
      core_period = period_ns * (1000.0 + permille) / 1000.0;
    end
    if (!$value$plusargs("lanes=%d", lanes)) begin
      lanes = DEFAULT_LANES;
    end
    progress($sformatf("CLK_CORE %0.3f ns, CLK_HOST %0.1f ns, TCK %0.1f ns, LANES %0d", core_period, HOST_PERIOD,
                       TCK_PERIOD, lanes));

    fork
      read_streamer();
    join_none

    // Power-up reset
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    trst_n = 1'b1;
    host_wait(8);
    outputs_known = 1'b1;

    // Run the tests of a comma-separated list in turn
    start = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        test_name = test_list.substr(start, i - 1);
        start = i + 1;
        case (test_name)
          "workload": test_workload();
          "curves": test_curves();
          "rings": test_rings();
          "packets": test_packets();
          "drift": test_drift(period_ns);
          "reset_core": test_reset_lone(1'b1);
          "reset_host": test_reset_lone(1'b0);
          "reset_random": test_reset_random();
          "reset_crossing": test_reset_crossing();
          "tap": test_tap();
          "scan_tap": test_scan_tap();
          "scan_in_tick": test_scan_in_tick();
          "bist": test_bist();
          "bist_fault": test_bist_fault();
          default: fail($sformatf("unknown test %s", test_name));
        endcase
      end
    end
    test_name = test_list;

    host_wait(4);
    if (junk_words > 0) begin
      progress($sformatf("%0d setpoint words outside any frame", junk_words));
    end
    foreach (repeats[kind]) begin
      if (repeats[kind] > 0) begin
        progress($sformatf("%s: %0d times", repeat_names[kind], repeats[kind]));
      end
    end
    if (cut_frames > 0) begin
      progress($sformatf("%0d frames cut by a reset and discarded", cut_frames));
    end
    progress($sformatf("%0d reset windows judged from the sixth CLK_HOST edge after the fall", reset_windows));
    progress($sformatf("%0d tick frames, %0d host words, %0d errors", tick_frames, host_words_taken, errors));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
