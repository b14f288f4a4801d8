// Bench runs

localparam logic [31:0] BIST_DONE = 32'h1;
localparam logic [31:0] BIST_PASS = 32'h2;
localparam logic [31:0] BIST_REFUSED = 32'h4;
localparam logic [31:0] BIST_BUSY = 32'h8;

// Wait for a number of further tick frames
task automatic wait_frames(input int frames);
  longint target;
  longint limit;
  target = tick_frames + frames;
  limit = host_cycle + longint'(frames + 2) * (TICK_SHORT + 1);
  while (tick_frames < target) begin
    @(posedge clk_host);
    if (host_cycle > limit) begin
      fail($sformatf("%0d tick frames did not arrive", frames));
      return;
    end
  end
endtask

task automatic check_case_complete(input string name);
  int frames;
  frames = exp_words.size() / FRAME_WORDS;
  if (case_matched != frames) begin
    fail($sformatf("case %s: %0d of %0d frames matched the model", name, case_matched, frames));
  end else begin
    progress($sformatf("case %s: all %0d frames match the model", name, frames));
  end
endtask

// Stop the tick between a case's last model tick and the next one
bit tick_stop_sent;

task automatic stop_tick_after(input longint enable, input int ticks);
  wait_host_cycle(tick_host_cycle(enable, ticks));
  reg_write_push(GLOBAL_UNIT, 8'h02, 32'h0);
  tick_stop_sent = 1'b1;
endtask

// Hold the cycle measurements after a case to the model's figures at the
// bench's lane count. The case must start from a core reset, and its tick
// must stop after the last model tick, because the registers keep the
// longest time since rst_core_n.
task automatic check_case_cycles(input string name, input bit figures);
  string names[3];
  logic [31:0] values[3];
  logic [31:0] count;
  int frames;
  names = '{"STEP_CYCLES", "CHANNEL_CYCLES", "TICK_CYCLES"};
  frames = exp_words.size() / FRAME_WORDS;
  wait (tick_stop_sent);
  host_flush();

  // Confirm that the stop came before one more tick
  reg_read(GLOBAL_UNIT, 8'h05, count);
  if (count[15:0] != 16'(case_seq_base + 16'(frames))) begin
    fail($sformatf("case %s: TICK_COUNT %0d after the stop, expected %0d, so the measurements cover other ticks",
                   name, count[15:0], 16'(case_seq_base + 16'(frames))));
  end

  // Read and compare each measurement
  for (int index = 0; index < 3; index++) begin
    reg_read(GLOBAL_UNIT, 8'h06 + index, values[index]);
    if (figures) begin
      $display("FIGURE %s %0d", names[index].tolower(), values[index]);
    end
    if (case_cycles[index] < 0) begin
      fail($sformatf("case %s gives no %s figure at LANES %0d", name, names[index].tolower(), lanes));
    end else if (values[index] != 32'(case_cycles[index])) begin
      fail($sformatf("case %s: %s reads %0d, the model gives %0d at LANES %0d", name, names[index], values[index],
                     case_cycles[index], lanes));
    end
  end
  progress($sformatf("case %s: STEP_CYCLES %0d, CHANNEL_CYCLES %0d, TICK_CYCLES %0d; model at LANES %0d: %0d, %0d, %0d",
                     name, values[0], values[1], values[2], lanes, case_cycles[0], case_cycles[1], case_cycles[2]));
endtask

task automatic run_whole_case(input string name, input bit from_reset);
  int frames;
  start_case(name, 1'b0, 0);
  frames = exp_words.size() / FRAME_WORDS;
  tick_stop_sent = 1'b0;
  if (from_reset) begin
    fork
      stop_tick_after(enable_cycle, frames);
    join_none
  end
  if (step_bounds) begin
    track_segments(frames);
  end else begin
    wait_case_frames(frames);
  end
  check_case_complete(name);
  if (step_bounds) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (case_channels[channel]) begin
        progress($sformatf("case %s: channel %0d largest tick %0.1f nm (V %0.2f to %0.2f nm), longest hold %0d ticks",
                           name, channel, largest_step[channel], travel_min[channel], travel_max[channel],
                           longest_hold[channel]));
      end
    end
  end
  case_active = 1'b0;
  if (from_reset) begin
    check_case_cycles(name, 1'b0);
  end
endtask

// Wait until CTRL of a channel reads a value
task automatic wait_ctrl(input int channel, input bit running);
  logic [31:0] value;
  for (int poll = 0; poll < 100; poll++) begin
    reg_read(channel, 8'h00, value);
    if (value[0] == running) begin
      return;
    end
    host_wait(100);
  end
  fail($sformatf("CTRL of channel %0d did not read %0d", channel, running));
endtask

// Fill every knot_mem slot through a ring of 512 and empty the ring by a stop
task automatic prefill_knots(input int channel, input logic [31:0] knot);
  logic [31:0] value;
  progress($sformatf("channel %0d writes 0x%08h into every knot_mem slot through a ring of 512", channel, knot));
  reg_write(channel, 8'h02, 32'd512 << 16);
  reg_write(channel, 8'h03, 32'd4 << 16);
  reg_write(channel, 8'h04, 32'd1 << 16);
  for (int slot = 0; slot < 512; slot++) begin
    push_data(OP_KNOT, channel, knot);
  end
  host_flush();
  reg_write(channel, 8'h00, 32'h1);
  reg_write(GLOBAL_UNIT, 8'h02, 32'h1);

  // Stop once the start has taken effect, and wait until the host sees the ring empty
  wait_ctrl(channel, 1'b1);
  reg_write(channel, 8'h00, 32'h0);
  wait_ctrl(channel, 1'b0);
  reg_write(GLOBAL_UNIT, 8'h02, 32'h0);
  for (int poll = 0; poll < 20; poll++) begin
    reg_read(channel, 8'h06, value);
    if (value[9:0] == 10'd512) begin
      return;
    end
    host_wait(50);
  end
  fail($sformatf("FREE of channel %0d reads 0x%08h after the stop, expected 512 free knots", channel, value));
endtask

// Read U after every tick of a case: no tick passes the end knot of its
// segment, and a segment ends when U reaches that knot. The read must come
// before the channel's next turn, so it is made before the next tick.
task automatic track_segments(input int frames);
  int segment[CHANNELS];
  int late;
  int end_index;
  logic [31:0] u;
  logic [31:0] end_knot;
  late = 0;
  foreach (segment[channel]) segment[channel] = 0;
  for (int frame = 1; frame <= frames; frame++) begin
    wait_case_frames(frame);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (!case_channels[channel] || segment[channel] < 0 || segment[channel] >= segment_counts[channel]) begin
        continue;
      end
      reg_read(channel, 8'h05, u);
      if (host_cycle >= tick_host_cycle(enable_cycle, frame + 1)) begin
        late++;
        continue;
      end
      end_index = segment_ends[channel][segment[channel]];
      if (end_index >= knot_counts[channel]) begin
        fail($sformatf("channel %0d: segment %0d ends at k%0d, which the case does not send", channel,
                       segment[channel], end_index));
        segment[channel] = -1;
        continue;
      end
      end_knot = case_knots[channel][end_index];
      if (u == end_knot) begin
        progress($sformatf("tick %0d: channel %0d ends segment %0d at k%0d = 0x%08h", frame, channel,
                           segment[channel], end_index, end_knot));
        segment[channel]++;
      end else if ($signed(u - end_knot) > 0) begin
        fail($sformatf("tick %0d: channel %0d U 0x%08h passed the end of segment %0d, k%0d = 0x%08h",
                       frame, channel, u, segment[channel], end_index, end_knot));
        segment[channel] = -1;
      end
    end
  end

  // DONE must be set once U has reached the end of a LAST segment, and not before
  for (int channel = 0; channel < CHANNELS; channel++) begin
    bit finished;
    logic [31:0] status;
    if (!case_channels[channel] || segment[channel] < 0 || segment_counts[channel] == 0) begin
      continue;
    end
    finished = segment[channel] == segment_counts[channel] && segment_last[channel][segment_counts[channel] - 1];
    reg_read(channel, 8'h01, status);
    reg_read(channel, 8'h05, u);
    if (host_cycle >= tick_host_cycle(enable_cycle, frames + 1)) begin
      late++;
    end else if (status[1] !== finished || (finished && status[0] !== 1'b0)) begin
      fail($sformatf("channel %0d: STATUS 0x%02h with U 0x%08h after %0d of %0d segments, expected DONE %0d",
                     channel, status[7:0], u, segment[channel], segment_counts[channel], finished));
    end else if (finished) begin
      progress($sformatf("channel %0d: DONE at U 0x%08h", channel, u));
    end
  end
  if (late > 0) begin
    fail($sformatf("%0d reads of U or STATUS came after the next tick, so segment ends went unchecked there", late));
  end
endtask

// Push one data packet of a kind, with a given 32-bit value in every pair of words
function automatic void push_data(input logic [3:0] opcode, input int unit, input logic [31:0] value);
  logic [15:0] words[$];
  words.push_back(header_word(opcode, unit, 0));
  for (int i = 0; i < packet_length(header_word(opcode, unit, 0)) - 1; i += 2) begin
    words.push_back(value[15:0]);
    words.push_back(value[31:16]);
  end
  host_push_packet(words);
endfunction

// Stop every channel and wait until CTRL reads 0
task automatic stop_channels();
  for (int channel = 0; channel < CHANNELS; channel++) begin
    reg_write(channel, 8'h00, 32'h0);
  end
  for (int channel = 0; channel < CHANNELS; channel++) begin
    wait_ctrl(channel, 1'b0);
  end
endtask

// Workload: six channels, host port streaming

task automatic test_workload();
  int frames;
  progress("six channels on their shortest segments while the host port streams");
  full_reset();
  start_case("workload", 1'b0, 0);
  stream_reads = 1'b1;
  frames = exp_words.size() / FRAME_WORDS;
  tick_stop_sent = 1'b0;
  fork
    stop_tick_after(enable_cycle, frames);
  join_none
  wait_case_frames(frames);
  stop_streamer();
  check_case_complete("workload");
  case_active = 1'b0;
  check_case_cycles("workload", 1'b1);

  // Check that a write clears each measurement
  for (int address = 8'h06; address <= 8'h08; address++) begin
    reg_write(GLOBAL_UNIT, address, 32'h0);
    reg_expect(GLOBAL_UNIT, address, 32'h0, 32'hFFFF_FFFF);
  end
endtask

// Curves: each case from power-up, drive with random stalls

task automatic test_curves();
  string list;
  string name;
  int start;
  if (!$value$plusargs("cases=%s", list)) begin
    fail("no +cases list");
    return;
  end
  start = 0;
  for (int i = 0; i <= list.len(); i++) begin
    if (i == list.len() || list[i] == ",") begin
      name = list.substr(start, i - 1);
      start = i + 1;
      progress($sformatf("case %s from power-up", name));
      full_reset();
      drive_mode = DRIVE_RANDOM;
      run_whole_case(name, 1'b1);
      reg_write(GLOBAL_UNIT, 8'h02, 32'h0);
    end
  end
endtask

// Rings: wrap, full, empty, refused writes, starvation

task automatic test_rings();
  logic [31:0] value;
  int frames;
  int polls;
  full_reset();

  progress("42-entry descriptor ring filled to its wrap");
  run_whole_case("ring42", 1'b1);
  reg_expect(2, 8'h01, 32'h2, 32'h3F);
  reg_expect(2, 8'h06, (32'd42 << 20) | (32'd47 << 10) | 32'd51, 32'hFFFF_FFFF);

  progress("same program again, so every ring and pointer runs past its wrap");
  start_case("ring42", 1'b1, 0);
  frames = exp_words.size() / FRAME_WORDS;
  wait_case_frames(frames);
  check_case_complete("ring42 second pass");
  case_active = 1'b0;

  fault_expect = 1'b0;
  fault_check = 1'b1;

  progress("channel 4: ring writes out of range are refused");
  reg_write(4, 8'h02, (32'd5 << 16) | 32'd0);
  reg_write(4, 8'h02, (32'd6 << 16) | 32'd508);
  reg_write(4, 8'h04, (32'd2 << 16) | 32'd255);
  reg_write(4, 8'h03, (32'd513 << 16) | 32'd0);
  reg_expect(4, 8'h02, 32'h0006_0000, 32'hFFFF_FFFF);
  reg_expect(4, 8'h03, 32'h0004_0000, 32'hFFFF_FFFF);
  reg_expect(4, 8'h04, 32'h0001_0000, 32'hFFFF_FFFF);
  reg_expect(4, 8'h01, 32'h20, 32'h3F);

  progress("channel 4: rings set up, empty, then full");
  reg_write(4, 8'h02, (32'd6 << 16) | 32'd480);
  reg_write(4, 8'h03, (32'd4 << 16) | 32'd500);
  reg_write(4, 8'h04, (32'd1 << 16) | 32'd250);
  reg_expect(4, 8'h02, 32'h0006_01E0, 32'hFFFF_FFFF);
  reg_expect(4, 8'h03, 32'h0004_01F4, 32'hFFFF_FFFF);
  reg_expect(4, 8'h04, 32'h0001_00FA, 32'hFFFF_FFFF);
  reg_expect(4, 8'h06, (32'd1 << 20) | (32'd4 << 10) | 32'd6, 32'hFFFF_FFFF);
  for (int knot = 0; knot < 6; knot++) begin
    push_data(OP_KNOT, 4, 32'h0100_0000 * knot);
  end
  for (int point = 0; point < 4; point++) begin
    push_data(OP_CTRL_POINT, 4, 32'h1000_0000);
  end
  host_flush();
  reg_expect(4, 8'h06, (32'd1 << 20), 32'hFFFF_FFFF);
  reg_write(4, 8'h02, (32'd6 << 16) | 32'd470);
  reg_expect(4, 8'h02, 32'h0006_01E0, 32'hFFFF_FFFF);
  fault_check = 1'b0;
  push_data(OP_KNOT, 4, 32'h0600_0000);
  host_flush();
  reg_expect(4, 8'h06, (32'd1 << 20), 32'hFFFF_FFFF);
  host_wait(6);
  fault_expect = 1'b1;
  fault_check = 1'b1;
  reg_expect(4, 8'h01, 32'h28, 32'h3F);
  reg_expect(GLOBAL_UNIT, 8'h04, 32'h1 << 20, 32'h1 << 20);

  progress("channel 4: started with no descriptor, running and starved");
  reg_write(GLOBAL_UNIT, 8'h04, 32'hFFFF_FFFF);
  // Stop watching fault here, since the start clears RING_ERROR and fault falls with it
  fault_check = 1'b0;
  reg_write(4, 8'h00, 32'h1);
  wait_frames(2);
  if (!(last_frame[31][4] && last_frame[31][12])) begin
    fail($sformatf("status word 0x%08h: channel 4 not running and starved", last_frame[31]));
  end
  reg_expect(4, 8'h01, 32'h5, 32'h3F);
  host_wait(4);
  fault_expect = 1'b0;
  fault_check = 1'b1;
  reg_expect(GLOBAL_UNIT, 8'h04, 32'h1 << 12, 32'h1 << 12);

  progress("channel 4: register writes while it runs");
  reg_write(4, 8'h03, (32'd4 << 16) | 32'd400);
  reg_expect(4, 8'h03, 32'h0004_01F4, 32'hFFFF_FFFF);
  reg_expect(4, 8'h01, 32'h25, 32'h3F);
  reg_write(4, 8'h00, 32'h1);
  reg_expect(4, 8'h00, 32'h1, 32'hFFFF_FFFF);
  reg_write(4, 8'h07, 32'h4000);
  reg_expect(4, 8'h07, 32'h4000, 32'hFFFF_FFFF);

  progress("channel 4: k0 released, the ring fills again and overflows");
  reg_expect(4, 8'h06, (32'd1 << 20) | 32'd1, 32'hFFFF_FFFF);
  push_data(OP_KNOT, 4, 32'h0600_0000);
  host_flush();
  reg_expect(4, 8'h06, (32'd1 << 20), 32'hFFFF_FFFF);
  fault_check = 1'b0;
  push_data(OP_KNOT, 4, 32'h0700_0000);
  host_flush();
  host_wait(6);
  fault_expect = 1'b1;
  fault_check = 1'b1;
  reg_expect(4, 8'h01, 32'h0D, 32'h1F);

  progress("interrupt follows IRQ_STATUS and IRQ_ENABLE");
  if (host_irq !== 1'b0) begin
    fail("host_irq high with IRQ_ENABLE clear");
  end
  reg_write(GLOBAL_UNIT, 8'h03, 32'h1 << 20);
  host_wait(3);
  irq_expect = 1'b1;
  irq_check = 1'b1;
  host_wait(4);
  irq_check = 1'b0;
  reg_write(GLOBAL_UNIT, 8'h04, 32'h1 << 20);
  host_wait(3);
  irq_expect = 1'b0;
  irq_check = 1'b1;
  host_wait(4);
  reg_write(GLOBAL_UNIT, 8'h03, 32'h0);

  progress("channel 4: stop empties its rings, a new start clears the error");
  reg_write(4, 8'h00, 32'h0);
  polls = 0;
  value = 32'h1;
  while (value[0] && polls < 200) begin
    host_wait(50);
    reg_read(4, 8'h00, value);
    polls++;
  end
  if (value[0]) begin
    fail("channel 4 did not stop");
  end
  reg_expect(4, 8'h06, (32'd1 << 20) | (32'd4 << 10) | 32'd6, 32'hFFFF_FFFF);
  wait_frames(1);
  if (last_frame[31][4]) begin
    fail("channel 4 still running in the frame after its stop");
  end
  fault_check = 1'b0;
  for (int knot = 0; knot < 6; knot++) begin
    push_data(OP_KNOT, 4, 32'h0100_0000 * knot);
  end
  for (int point = 0; point < 4; point++) begin
    push_data(OP_CTRL_POINT, 4, 32'h1000_0000);
  end
  reg_write(4, 8'h00, 32'h1);
  wait_frames(2);
  fault_expect = 1'b0;
  fault_check = 1'b1;
  reg_write(4, 8'h00, 32'h0);
  wait_frames(2);
  reg_expect(4, 8'h00, 32'h0, 32'h1);
  reg_write(GLOBAL_UNIT, 8'h02, 32'h0);

  progress("channel 3 runs out of descriptors while moving");
  start_case("knots", 1'b0, 1);
  starve_channel = 3;
  frames = exp_words.size() / FRAME_WORDS;
  polls = 0;
  while (starved_frames < 2 && polls < 20 * TICK_SHORT) begin
    @(posedge clk_host);
    polls++;
  end
  if (starved_frames < 2) begin
    fail("channel 3 never starved");
  end else begin
    reg_expect(3, 8'h01, 32'h5, 32'h7);
    reg_expect(GLOBAL_UNIT, 8'h04, 32'h1 << 11, 32'h1 << 11);
    progress($sformatf("channel 3 starved for %0d frames, last descriptor sent", starved_frames));
  end
  host_push_packet(held_segment);
  host_flush();
  wait_case_frames(frames);
  check_case_complete("knots with a late descriptor");
  reg_expect(3, 8'h01, 32'h2, 32'h7);
  starve_channel = -1;
  case_active = 1'b0;

  progress("channel 5: data before its rings are set up");
  fault_expect = 1'b0;
  fault_check = 1'b1;
  reg_write(GLOBAL_UNIT, 8'h04, 32'hFFFF_FFFF);
  fault_check = 1'b0;
  push_data(OP_KNOT, 5, 32'h1000);
  host_flush();
  host_wait(6);
  fault_expect = 1'b1;
  fault_check = 1'b1;
  reg_expect(5, 8'h01, 32'h8, 32'h3F);
  reg_expect(5, 8'h06, 32'h0, 32'hFFFF_FFFF);
  reg_expect(GLOBAL_UNIT, 8'h04, 32'h1 << 21, 32'h1 << 21);
  fault_check = 1'b0;
endtask

// Packets: bad packets, undefined addresses, setpoint-buffer overflow

task automatic test_packets();
  logic [15:0] words[$];
  logic [3:0] opcodes[$];
  full_reset();
  fault_expect = 1'b0;
  fault_check = 1'b1;

  progress("reset values");
  expect_power_up_state();
  expect_reload();

  progress("undefined addresses and read-only registers");
  reg_expect(GLOBAL_UNIT, 8'h09, 32'h0, 32'hFFFF_FFFF);
  reg_expect(GLOBAL_UNIT, 8'hFF, 32'h0, 32'hFFFF_FFFF);
  reg_expect(0, 8'h08, 32'h0, 32'hFFFF_FFFF);
  reg_expect(5, 8'h80, 32'h0, 32'hFFFF_FFFF);
  reg_write(GLOBAL_UNIT, 8'h00, 32'h0);
  reg_write(GLOBAL_UNIT, 8'h09, 32'hFFFF_FFFF);
  reg_write(GLOBAL_UNIT, 8'h05, 32'hFFFF_FFFF);
  reg_write(2, 8'h06, 32'hFFFF_FFFF);
  reg_write(3, 8'h01, 32'hFFFF_FFFF);
  reg_write(3, 8'h05, 32'hFFFF_FFFF);
  reg_write(3, 8'h40, 32'hFFFF_FFFF);
  reg_expect(GLOBAL_UNIT, 8'h00, ID_VALUE, 32'hFFFF_FFFF);
  reg_expect(GLOBAL_UNIT, 8'h09, 32'h0, 32'hFFFF_FFFF);
  reg_expect(GLOBAL_UNIT, 8'h05, 32'h0, 32'hFFFF_FFFF);
  reg_expect(2, 8'h06, 32'h0, 32'hFFFF_FFFF);
  reg_expect(3, 8'h01, 32'h0, 32'hFFFF_FFFF);
  reg_expect(3, 8'h05, 32'h0, 32'hFFFF_FFFF);
  reg_expect(3, 8'h40, 32'h0, 32'hFFFF_FFFF);
  reg_expect(GLOBAL_UNIT, 8'h01, 32'h0, 32'hFFFF_FFFF);

  progress("unknown opcodes take one word each");
  opcodes = '{4'h0, 4'h6, 4'h7, 4'h8, 4'h9, 4'hA, 4'hB, 4'hC, 4'hD, 4'hE, 4'hF};
  foreach (opcodes[i]) begin
    words.delete();
    words.push_back({opcodes[i], 4'hF, 8'h00});
    host_push_packet(words);
    reg_expect(GLOBAL_UNIT, 8'h00, ID_VALUE, 32'hFFFF_FFFF);
    reg_expect(GLOBAL_UNIT, 8'h01, 32'h4, 32'h7);
    reg_write(GLOBAL_UNIT, 8'h01, 32'h4);
    reg_expect(GLOBAL_UNIT, 8'h01, 32'h0, 32'h7);
  end

  // Payload words are read headers, so a packet taken at the wrong length shows up as a response
  progress("packets to units that do not exist are taken at full length");
  words.delete();
  words.push_back(header_word(OP_REG_WRITE, 7, 8'h00));
  words.push_back(16'h2F00);
  words.push_back(16'h2F00);
  host_push_packet(words);
  reg_expect(GLOBAL_UNIT, 8'h01, 32'h4, 32'h7);
  reg_write(GLOBAL_UNIT, 8'h01, 32'h4);
  words.delete();
  words.push_back(header_word(OP_REG_READ, 9, 8'h00));
  host_push_packet(words);
  reg_expect(GLOBAL_UNIT, 8'h01, 32'h4, 32'h7);
  reg_write(GLOBAL_UNIT, 8'h01, 32'h4);
  for (int unit = 6; unit < 16; unit += 3) begin
    push_data(OP_CTRL_POINT, unit, 32'h2F00_2F00);
    push_data(OP_KNOT, unit, 32'h2F00_2F00);
    push_data(OP_SEGMENT, unit, 32'h2F00_2F00);
    reg_expect(GLOBAL_UNIT, 8'h00, ID_VALUE, 32'hFFFF_FFFF);
    reg_expect(GLOBAL_UNIT, 8'h01, 32'h4, 32'h7);
    reg_write(GLOBAL_UNIT, 8'h01, 32'h4);
  end
  reg_expect(GLOBAL_UNIT, 8'h01, 32'h0, 32'h7);
  for (int channel = 0; channel < CHANNELS; channel++) begin
    reg_expect(channel, 8'h01, 32'h0, 32'h3F);
  end

  progress("setpoint buffer overflow with the drive stopped");
  expect_idle(1'b0, 1'b1);
  drive_mode = DRIVE_NEVER;
  reg_write(GLOBAL_UNIT, 8'h03, 32'h1 << 24);
  irq_expect = 1'b0;
  irq_check = 1'b1;
  reg_write(GLOBAL_UNIT, 8'h02, 32'h1);
  enable_cycle = host_last_take;
  wait_host_cycle(tick_host_cycle(enable_cycle, 8) + 700);
  irq_check = 1'b0;
  if (host_irq !== 1'b0) begin
    fail("host_irq high before the ninth tick");
  end
  wait_host_cycle(tick_host_cycle(enable_cycle, 10) + 700);
  if (host_irq !== 1'b1) begin
    fail("host_irq low after a dropped frame");
  end
  seq_gap_ok = 1'b1;
  drive_mode = DRIVE_ALWAYS;
  wait_host_cycle(tick_host_cycle(enable_cycle, 12) + 700);
  if (dropped_frames_seen < 1) begin
    fail("no gap in the tick sequence after an overflow");
  end
  if (overflow_first_seq < 9) begin
    fail($sformatf("first frame with SP_OVERFLOW has sequence %0d", overflow_first_seq));
  end
  if (tick_frames < 9) begin
    fail($sformatf("only %0d frames after the drive resumed", tick_frames));
  end
  reg_expect(GLOBAL_UNIT, 8'h01, 32'h1, 32'h1);
  reg_expect(GLOBAL_UNIT, 8'h04, 32'h1 << 24, 32'hFFFF_FFFF);
  reg_write(GLOBAL_UNIT, 8'h01, 32'h1);
  reg_expect(GLOBAL_UNIT, 8'h01, 32'h8, 32'hF);
  reg_write(GLOBAL_UNIT, 8'h04, 32'h1 << 24);
  host_wait(3);
  irq_expect = 1'b0;
  irq_check = 1'b1;
  wait_frames(1);
  if (!last_frame[31][24]) begin
    fail("SP_OVERFLOW in the status word cleared by a GSTATUS write");
  end
  reg_write(GLOBAL_UNIT, 8'h02, 32'h0);
  seq_gap_ok = 1'b0;

  test_ring_bases();
  test_search_window();
  ring_write_at_stop();
  knot_decrease();
  reads_during_turns();
endtask

// R4: CLK_CORE off nominal against a drive paced on CLK_HOST

task automatic test_drift(input real period_ns);
  logic [31:0] value;
  full_reset();
  progress($sformatf("CLK_CORE at %0.3f ns, drive takes one frame per 1,562.5 CLK_HOST cycles", core_period));
  start_case("workload", 1'b0, 0);
  drive_mode = DRIVE_NEVER;

  // Start the drive when seven frames wait, so one extra frame overflows
  wait_host_cycle(tick_host_cycle(enable_cycle, 7) + TICK_SHORT / 2);
  drive_start_paced();
  wait_host_cycle(tick_host_cycle(enable_cycle, 18));
  core_period = period_ns * 1.05;
  progress($sformatf("CLK_CORE now %0.3f ns", core_period));
  wait_host_cycle(tick_host_cycle(enable_cycle, 26));
  drive_mode = DRIVE_ALWAYS;
  wait_case_frames(exp_words.size() / FRAME_WORDS);
  check_case_complete("workload under drift");
  case_active = 1'b0;
  if (dropped_frames_seen != 0 || overflow_first_seq >= 0) begin
    fail("a frame was dropped");
  end
  reg_expect(GLOBAL_UNIT, 8'h01, 32'h0, 32'h1);
  reg_expect(GLOBAL_UNIT, 8'h04, 32'h0, 32'h1 << 24);
  reg_read(GLOBAL_UNIT, 8'h05, value);
  progress($sformatf("%0d ticks, %0d frames, no overflow", value, tick_frames));
  reg_write(GLOBAL_UNIT, 8'h02, 32'h0);
endtask

// Lone functional resets at minimum length

task automatic lone_reset(input bit core, input string place);
  int id;
  bit lost;
  logic [31:0] value;
  progress($sformatf("%s alone %s", core ? "rst_core_n" : "rst_host_n", place));
  seq_gap_ok = 1'b1;
  idle_tolerant = 1'b1;
  idle_only = 1'b0;
  idle_learn = 1'b0;
  idle_reference_valid = 1'b1;
  foreach (idle_positions[i]) idle_positions[i] = 32'h0;
  stream_reads = 1'b0;
  if (core) begin
    reg_write(GLOBAL_UNIT, 8'h03, RELOAD_EVENT | (32'h1 << 24));
  end

  // Offer a read through the reset so that it is taken in the first cycle possible
  if (core) begin
    rst_core_n = 1'b0;
    sticky_expect = 32'h0;
  end else begin
    rst_host_n = 1'b0;
  end
  #(RESET_LENGTH / 2.0);
  id = reg_read_push(GLOBAL_UNIT, 8'h00, 1'b1, ID_VALUE);
  #(RESET_LENGTH / 2.0);
  rst_core_n = 1'b1;
  rst_host_n = 1'b1;
  read_wait(id, value, lost);
  if (lost) begin
    fail("read offered across the reset was lost");
  end

  if (!core) begin
    reg_expect(GLOBAL_UNIT, 8'h02, 32'h0, 32'hFFFF_FFFF);
    reg_expect(GLOBAL_UNIT, 8'h05, 32'h0, 32'hFFFF_FFFF);
    seq_restart_ok = 1'b1;
    reg_write(GLOBAL_UNIT, 8'h02, 32'h1);
  end else begin
    reg_expect(GLOBAL_UNIT, 8'h02, 32'h1, 32'hFFFF_FFFF);
  end
  wait_frames(2);
  if (!idle_only) begin
    fail("no idle frame after the reset");
  end
  expect_channels_reset();

  // Only a core reset leaves IRQ_ENABLE in place for the RELOAD event to reach host_irq
  if (core && host_irq !== 1'b1) begin
    fail("host_irq low with the RELOAD event enabled after the reset");
  end
  reg_expect(GLOBAL_UNIT, 8'h03, core ? (32'h1 << 24) : 32'h0, 32'h1 << 24);
  reg_expect(GLOBAL_UNIT, 8'h03, core ? RELOAD_EVENT : 32'h0, RELOAD_EVENT);
  expect_reload();
  reg_write(GLOBAL_UNIT, 8'h03, 32'h0);
endtask

// Cut a GSTATUS write that clears RELOAD between its low and high words
task automatic reload_write_cut();
  logic [16:0] last_word;
  progress("rst_core_n between the low and high words of a write that clears RELOAD");
  reg_expect(GLOBAL_UNIT, 8'h01, RELOAD_STATUS, RELOAD_STATUS);
  reg_write_push(GLOBAL_UNIT, 8'h01, RELOAD_STATUS);
  last_word = host_queue.pop_back();
  host_flush();
  if (!host_in_packet) begin
    fail("GSTATUS write not held after its low word");
  end
  pulse_reset(1'b1, 1'b0, 1'b0, RESET_LENGTH);

  // Finish the packet after the reset and expect RELOAD still set
  host_queue.push_back(last_word);
  host_flush();
  reg_expect(GLOBAL_UNIT, 8'h01, RELOAD_STATUS, RELOAD_STATUS);
endtask

// Resets just ahead of a CLK_HOST edge
task automatic reset_at_offsets(input bit core);
  real offsets[5];
  logic [31:0] value;
  logic [15:0] words[$];
  int polls;
  offsets = '{0.5, 1.0, 2.0, 5.0, $urandom_range(19900, 100) / 1000.0};
  case_active = 1'b0;
  idle_only = 1'b0;
  seq_gap_ok = 1'b1;
  foreach (offsets[round]) begin
    progress($sformatf("%s falls %0.2f ns before a CLK_HOST edge with a packet half taken",
                       core ? "rst_core_n" : "rst_host_n", offsets[round]));

    // Queue data packets whose payload words are read headers, so a slip shows as a response
    for (int packet = 0; packet < 8; packet++) begin
      push_data(OP_CTRL_POINT, 0, 32'h2F00_2F00);
      push_data(OP_KNOT, 0, 32'h2F00_2F00);
      void'(reg_read_push(GLOBAL_UNIT, 8'h00, 1'b1, ID_VALUE));
    end

    // Drop the pin mid-packet
    polls = 0;
    do begin
      @(posedge clk_host);
      polls++;
    end while (!(host_words_taken > 20 && host_in_packet && host_valid && host_ready === 1'b1) && polls < 2000);
    #(HOST_PERIOD - offsets[round]);
    if (core) begin
      rst_core_n = 1'b0;
      sticky_expect = 32'h0;
    end else begin
      rst_host_n = 1'b0;
    end
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;

    // Finish the stream
    host_flush();
    reg_expect(GLOBAL_UNIT, 8'h00, ID_VALUE, 32'hFFFF_FFFF);
    polls = 0;
    while (pending_reads.size() > 0 && polls < 2000) begin
      @(posedge clk_host);
      polls++;
    end
    if (pending_reads.size() > 0) begin
      fail($sformatf("%0d reads never answered after the reset", pending_reads.size()));
      pending_reads.delete();
    end
    reg_expect(GLOBAL_UNIT, 8'h01, 32'h0, 32'h4);
    expect_reload();

    // Fill a fresh ring
    reg_write(0, 8'h02, (32'd10 << 16) | 32'd0);
    reg_expect(0, 8'h02, (32'd10 << 16) | 32'd0, 32'hFFFF_FFFF);
    for (int knot = 0; knot < 3; knot++) begin
      push_data(OP_KNOT, 0, 32'h0100_0000 * knot);
    end
    host_flush();
    reg_expect(0, 8'h06, 32'd7, 32'h3FF);
    if (!core) begin
      reg_write(GLOBAL_UNIT, 8'h02, 32'h1);
    end
  end

  // Clear the ring by one more reset
  progress("the last reset empties the ring of channel 0");
  pulse_reset(core, !core, 1'b0, RESET_LENGTH);
  host_wait(8);
  reg_expect(0, 8'h02, 32'h0006_0000, 32'hFFFF_FFFF);
  reg_expect(0, 8'h06, 32'h0, 32'hFFFF_FFFF);
  if (core) begin
    reload_write_cut();
  end
  expect_reload();
  if (!core) begin
    reg_write(GLOBAL_UNIT, 8'h02, 32'h1);
  end
endtask

task automatic replay_workload(input int frames);
  start_case("workload", 1'b0, 0);
  stream_reads = 1'b1;
  wait_case_frames(frames);
  if (case_matched != frames) begin
    fail($sformatf("replay: %0d of %0d frames matched the model", case_matched, frames));
  end
endtask

task automatic test_reset_lone(input bit core);
  real offset;
  full_reset();
  progress("channel 0 in mid-segment of the rational arc before the first reset");
  start_case("rational_arc", 1'b0, 0);
  wait_case_frames(5);
  if (case_matched != 5) begin
    fail("rational arc frames before the reset do not match");
  end
  lone_reset(core, "with channel 0 in mid-segment");

  progress("a new program from the start of every ring");
  replay_workload(3);
  lone_reset(core, "in mid-traffic");

  // Aim at the end of each channel's share of the tick, where it writes its words
  for (int channel = 0; channel < CHANNELS; channel++) begin
    replay_workload(2);
    wait_host_cycle(tick_host_cycle(enable_cycle, 3) + 2);
    offset = ((channel + 1) * 453 - 12) * core_period;
    #(offset);
    lone_reset(core, $sformatf("during the frame write of channel %0d", channel));
  end

  replay_workload(2);
  while (!(sp_frame.size() >= 10 && sp_frame_length == FRAME_WORDS)) @(posedge clk_host);
  lone_reset(core, "in the middle of a frame on the setpoint port");

  if (!core) begin
    replay_workload(2);
    progress("trst_n alone in mid-traffic");
    pulse_reset(1'b0, 1'b0, 1'b1, RESET_LENGTH);
    tap_idle(3);
    tap_expect_idcode();
    wait_case_frames(5);
    if (case_matched != 5) begin
      fail($sformatf("frames after trst_n: %0d of 5 match the model", case_matched));
    end
  end

  stop_streamer();
  case_active = 1'b0;
  reset_at_offsets(core);

  progress("workload after the last reset");
  stop_channels();
  replay_workload(4);
  stop_streamer();
endtask

// Both functional resets together from a random state

task automatic test_reset_random();
  int seed;
  int choice;
  int id;
  bit lost;
  bit with_tap;
  bit clock_stop;
  string tap_note;
  string stop_note;
  bit ready_stopped;
  bit valid_stopped;
  logic [31:0] value;
  string names[4];
  names = '{"workload", "rational_arc", "limiter", "knots"};
  if (!$value$plusargs("seed=%d", seed)) begin
    seed = 1;
  end
  void'($urandom(seed));
  progress($sformatf("seed %0d", seed));
  for (int round = 0; round < 4; round++) begin
    full_reset();
    choice = $urandom_range(3, 0);
    drive_mode = ($urandom_range(1, 0) != 0) ? DRIVE_RANDOM : DRIVE_ALWAYS;
    stream_reads = ($urandom_range(1, 0) != 0);
    with_tap = ($urandom_range(1, 0) != 0);

    // The last round stops CLK_HOST first, as at power-up before the board
    // clock runs. The bench's simulator starts every register at 0, so the
    // round runs after a case, where the registers hold other values.
    clock_stop = (round == 3);
    if (clock_stop) begin
      with_tap = 1'b1;
    end
    if (!clock_stop && $urandom_range(3, 0) == 0) begin
      void'(load_case(names[choice]));
      push_stream(case_stream, 1'b0, 0);
      host_wait($urandom_range(case_stream.size(), 1));
    end else begin
      start_case(names[choice], 1'b0, 0);
      wait_host_cycle(host_cycle + $urandom_range(4 * TICK_SHORT, 1));
    end
    if (clock_stop) begin
      set_registers_off_reset();
    end
    #($urandom_range(19, 0) * 1.0 + $urandom_range(999, 0) / 1000.0);
    tap_note = with_tap ? " and trst_n" : "";
    stop_note = clock_stop ? " with CLK_HOST stopped" : "";
    progress($sformatf("round %0d: case %s, both resets%s%s at CLK_HOST cycle %0d",
                       round, names[choice], tap_note, stop_note, host_cycle));
    forget_frames();
    if (clock_stop) begin
      host_clock_stop = 1'b1;
      wait (host_clock_stopped);
      ready_stopped = host_ready;
      valid_stopped = sp_valid;
    end
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    if (with_tap) begin
      trst_n = 1'b0;
    end
    sticky_expect = 32'h0;
    stream_reads = 1'b0;

    // Start CLK_HOST again well after the pins fell, then hold them for the
    // minimum length with both clocks running
    if (clock_stop) begin
      #(4 * RESET_LENGTH);
      if (host_ready !== ready_stopped || sp_valid !== valid_stopped) begin
        fail("host_ready or sp_valid changed while CLK_HOST was stopped");
      end
      progress($sformatf("CLK_HOST runs again after %0.0f ns stopped, resets held %0.0f ns more",
                         4 * RESET_LENGTH, RESET_LENGTH));
      host_clock_stop = 1'b0;
    end
    #(RESET_LENGTH / 2.0);
    host_queue.delete();
    host_in_packet = 1'b0;
    host_valid = 1'b0;
    while (pending_reads.size() > 0) begin
      read_lost[pending_reads.pop_front().id] = 1'b1;
    end
    id = reg_read_push(GLOBAL_UNIT, 8'h00, 1'b1, ID_VALUE);
    #(RESET_LENGTH / 2.0);
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    trst_n = 1'b1;
    read_wait(id, value, lost);
    if (lost) begin
      fail("read offered across the resets was lost");
    end
    drive_mode = DRIVE_ALWAYS;
    expect_power_up_state();
    value = tick_frames;
    host_wait(TICK_SHORT + 200);
    if (tick_frames != value) begin
      fail("tick frame after both resets with the tick off");
    end
    tap_idle(3);
    tap_expect_idcode();
    if (with_tap) begin
      bist_expect(32'h0, "after all three resets");
    end
    start_case(names[choice], 1'b0, 0);
    if (case_seq_base != 16'h0) begin
      fail($sformatf("TICK_COUNT %0d after both resets", case_seq_base));
    end
    wait_case_frames(3);
    if (case_matched != 3) begin
      fail($sformatf("after both resets %0d of 3 frames match the model", case_matched));
    end
  end
endtask

// Move the global registers that a running case leaves at their reset
// values, and leave a refused memory test in BIST_RESULT
task automatic set_registers_off_reset();
  logic [31:0] result;
  reg_write(GLOBAL_UNIT, 8'h03, RELOAD_EVENT | (32'h1 << 24));
  reg_write(GLOBAL_UNIT, 8'h01, RELOAD_STATUS);
  reg_write(GLOBAL_UNIT, 8'h04, RELOAD_EVENT);
  reg_expect(GLOBAL_UNIT, 8'h01, 32'h0, RELOAD_STATUS);
  bist_request(1'b1);
  bist_poll(BIST_DONE, 40, result);
  if (result !== (BIST_DONE | BIST_REFUSED)) begin
    fail($sformatf("BIST_RESULT 0x%08h while channels run, expected refused", result));
  end
  bist_request(1'b0);
endtask

// Resets in each cycle of a crossing transfer

task automatic test_reset_crossing();
  int id;
  bit lost;
  int ticks;
  logic [31:0] value;
  logic [31:0] expected;
  full_reset();
  progress("register handshake: reset in each step of a channel register read");
  for (int which = 0; which < 3; which++) begin
    for (int step = 0; step < 24; step++) begin
      expected = 32'h1000 + step;
      reg_write(1, 8'h07, expected);
      host_wait(12);
      id = reg_read_push(1, 8'h07, 1'b1, expected);
      while (host_queue.size() > 0) @(posedge clk_host);
      #(step * 10.0 + (step % 5) * 0.37);
      if (which != 1) rst_core_n = 1'b0;
      if (which != 0) rst_host_n = 1'b0;
      #(RESET_LENGTH / 2.0);
      void'(reg_read_push(GLOBAL_UNIT, 8'h00, 1'b1, ID_VALUE));
      #(RESET_LENGTH / 2.0);
      rst_core_n = 1'b1;
      rst_host_n = 1'b1;
      read_wait(id, value, lost);
      if (lost && which == 0) begin
        fail($sformatf("step %0d: channel read lost across a core reset", step));
      end
      host_flush();
      while (pending_reads.size() > 0) @(posedge clk_host);
      reg_expect(1, 8'h07, 32'h8000, 32'hFFFF_FFFF);
      reg_expect(GLOBAL_UNIT, 8'h00, ID_VALUE, 32'hFFFF_FFFF);
    end
    progress($sformatf("%s: 24 reset positions done", which == 0 ? "rst_core_n" : which == 1 ? "rst_host_n" : "both"));
  end

  progress("tick toggle and frame pointers: reset in each step around a tick");
  expect_idle(1'b0, 1'b1);
  seq_gap_ok = 1'b1;
  reg_write(GLOBAL_UNIT, 8'h02, 32'h1);
  enable_cycle = host_last_take;
  for (int which = 0; which < 2; which++) begin
    for (int step = 0; step < 8; step++) begin
      ticks = 1;
      while (tick_host_cycle(enable_cycle, ticks) < host_cycle + 4) ticks++;
      wait_host_cycle(tick_host_cycle(enable_cycle, ticks) - 1);
      #(step * 7.5 + 0.21);
      if (which == 0) begin
        pulse_reset(1'b1, 1'b0, 1'b0, RESET_LENGTH);
      end else begin
        pulse_reset(1'b0, 1'b1, 1'b0, RESET_LENGTH);
        host_wait(4);
        seq_restart_ok = 1'b1;
        reg_write(GLOBAL_UNIT, 8'h02, 32'h1);
        enable_cycle = host_last_take;
      end
      wait_frames(1);
    end
    progress($sformatf("%s: 8 reset positions around a tick done", which == 0 ? "rst_core_n" : "rst_host_n"));
  end
  reg_write(GLOBAL_UNIT, 8'h02, 32'h0);
endtask

// TAP instructions

task automatic test_tap();
  logic [63:0] captured;
  logic [39:0] expected;
  logic [39:0] mask;
  logic [15:0] pattern;
  full_reset();

  progress("IDCODE selected after trst_n and after Test-Logic-Reset");
  tap_expect_idcode();
  tap_reset();
  tap_expect_idcode();

  progress("BYPASS, and unused codes acting as BYPASS");
  pattern = 16'hB38D;
  for (int code = 0; code < 4; code++) begin
    logic [3:0] instruction;
    instruction = (code == 0) ? IR_BYPASS : (code == 1) ? 4'b0101 : (code == 2) ? 4'b1010 : 4'b0111;
    tap_instruction(instruction);
    tap_data(17, {47'h0, 1'b0, pattern}, captured);
    if (captured[0] !== 1'b0 || captured[16:1] !== pattern) begin
      fail($sformatf("bypass with code %04b shifted out 0x%05h", instruction, captured[16:0]));
    end
  end
  tap_instruction(IR_IDCODE);
  tap_expect_idcode();

  progress("IR and DR shifts paused half way");
  tap_instruction(IR_BYPASS);
  tap_shift_paused(1'b1, 4, 2, {60'h0, IR_IDCODE}, captured);
  if (captured[1:0] !== 2'b01) begin
    fail($sformatf("instruction register captured 0x%01h across a pause, expected 0x1", captured[3:0]));
  end
  tap_shift_paused(1'b0, 32, 13, 64'h0, captured);
  if (captured[31:0] !== IDCODE_VALUE) begin
    fail($sformatf("IDCODE reads 0x%08h across a pause, expected 0x%08h", captured[31:0], IDCODE_VALUE));
  end

  // With no shift the IR updates to its captured 0001, which is IDCODE
  progress("Update-IR and Update-DR with no shift");
  tap_instruction(IR_BYPASS);
  tap_skip_shift(1'b1);
  tap_skip_shift(1'b0);
  tap_expect_idcode();

  progress("SAMPLE/PRELOAD captures the pins while the chip runs");
  host_pins_manual = 1'b1;
  drive_manual = 1'b1;
  host_valid = 1'b0;
  host_data = 16'hA5C3;
  sp_ready = 1'b0;
  host_wait(4);
  tap_instruction(IR_SAMPLE);
  tap_data(40, 64'h0, captured);
  expected = bsr_vector(16'hA5C3, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 16'h0, 1'b0, 1'b0);
  mask = bsr_vector(16'hFFFF, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 16'h0, 1'b1, 1'b1);
  if ((captured[39:0] & mask) !== (expected & mask)) begin
    fail($sformatf("SAMPLE captured 0x%010h, expected 0x%010h under 0x%010h", captured[39:0], expected, mask));
  end

  // Hold both functional resets so the port takes nothing while host_valid is high
  rst_core_n = 1'b0;
  rst_host_n = 1'b0;
  host_valid = 1'b1;
  host_data = 16'h5A3C;
  sp_ready = 1'b1;
  host_wait(4);
  tap_data(40, 64'h0, captured);
  expected = bsr_vector(16'h5A3C, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 16'h0, 1'b0, 1'b0);
  if ((captured[39:0] & mask) !== (expected & mask)) begin
    fail($sformatf("SAMPLE in reset captured 0x%010h, expected 0x%010h under 0x%010h", captured[39:0], expected, mask));
  end

  progress("PRELOAD, then EXTEST drives the output pins");
  host_valid = 1'b0;
  host_data = 16'h0F1E;
  tap_data(40, {24'h0, bsr_vector(16'h0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 16'hC3A5, 1'b1, 1'b0)}, captured);
  port_checks_off = 1'b1;
  tap_instruction(IR_EXTEST);
  host_wait(2);
  if (host_ready !== 1'b1 || host_irq !== 1'b0 || sp_data !== 16'hC3A5 || sp_valid !== 1'b1 || fault !== 1'b0) begin
    fail($sformatf("EXTEST pins ready %b irq %b data 0x%04h valid %b fault %b after PRELOAD",
                   host_ready, host_irq, sp_data, sp_valid, fault));
  end
  tap_data(40, {24'h0, bsr_vector(16'h0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 16'h3C5A, 1'b0, 1'b1)}, captured);
  expected = bsr_vector(16'h0F1E, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 16'h0, 1'b0, 1'b0);
  if ((captured[39:0] & mask) !== (expected & mask)) begin
    fail($sformatf("EXTEST captured 0x%010h, expected 0x%010h under 0x%010h", captured[39:0], expected, mask));
  end
  host_wait(2);
  if (host_ready !== 1'b0 || host_irq !== 1'b1 || sp_data !== 16'h3C5A || sp_valid !== 1'b0 || fault !== 1'b1) begin
    fail($sformatf("EXTEST pins ready %b irq %b data 0x%04h valid %b fault %b after Update-DR",
                   host_ready, host_irq, sp_data, sp_valid, fault));
  end

  progress("Test-Logic-Reset returns the pins to the core");
  tap_reset();
  host_wait(2);
  port_checks_off = 1'b0;
  host_pins_manual = 1'b0;
  drive_manual = 1'b0;
  rst_core_n = 1'b1;
  rst_host_n = 1'b1;
  host_wait(8);
  reg_expect(GLOBAL_UNIT, 8'h00, ID_VALUE, 32'hFFFF_FFFF);
  tap_expect_idcode();

  progress("trst_n in the middle of a shift");
  fork
    begin
      #(TCK_PERIOD * 6.3);
      pulse_reset(1'b0, 1'b0, 1'b1, RESET_LENGTH);
    end
    tap_shift(1'b1, 4, {60'h0, IR_BYPASS}, captured);
  join
  tap_reset();
  tap_expect_idcode();
  reg_expect(GLOBAL_UNIT, 8'h00, ID_VALUE, 32'hFFFF_FFFF);

  // A stuck bit on port A, which no functional read uses, reaches BIST_RESULT
  progress("BIST_START and BIST_RESULT over the planted stuck bits");
  march("over the planted stuck bits", planted_result());
  bist_request(1'b0);
  host_flush();
  reg_expect(GLOBAL_UNIT, 8'h00, ID_VALUE, 32'hFFFF_FFFF);
endtask

// Scan shift from power-up, and the TAP while the chains shift

task automatic test_scan_tap();
  logic [63:0] captured;
  logic [39:0] expected;
  logic [39:0] inputs;
  longint shift_start;

  // Both functional clocks at 40 ns and in phase, resets released
  progress("scan shift at 40 ns with host_data 0x002A, test_mode and scan_en high");
  port_checks_off = 1'b1;
  host_pins_manual = 1'b1;
  drive_manual = 1'b1;
  host_valid = 1'b0;
  host_data = 16'h002A;
  sp_ready = 1'b1;
  host_period = 40.0;
  core_on_host = 1'b1;
  test_mode = 1'b1;
  scan_en = 1'b1;
  shift_start = host_cycle;
  host_wait(400);
  progress("400 shift cycles done");

  // Output cells capture functional values that have no meaning during shift
  inputs = bsr_vector(16'hFFFF, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 16'h0, 1'b0, 1'b0);

  progress("Test-Logic-Reset by TMS, then IDCODE");
  tap_reset();
  tap_expect_idcode();
  tap_instruction(IR_IDCODE);
  tap_expect_idcode();

  progress("SAMPLE/PRELOAD captures the input pins while the chains shift");
  tap_instruction(IR_SAMPLE);
  tap_data(40, {24'h0, bsr_vector(16'h0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 16'hC3A5, 1'b1, 1'b0)}, captured);
  expected = bsr_vector(16'h002A, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 16'h0, 1'b0, 1'b0);
  if ((captured[39:0] & inputs) !== (expected & inputs)) begin
    fail($sformatf("SAMPLE captured 0x%010h, expected 0x%010h under 0x%010h", captured[39:0], expected, inputs));
  end

  // EXTEST drives every output pin, sp_data[5:0] included over the scan outputs
  progress("EXTEST drives the output pins from the preloaded values");
  tap_instruction(IR_EXTEST);
  host_wait(2);
  if (host_ready !== 1'b1 || host_irq !== 1'b0 || sp_data !== 16'hC3A5 || sp_valid !== 1'b1 || fault !== 1'b0) begin
    fail($sformatf("EXTEST pins ready %b irq %b data 0x%04h valid %b fault %b after PRELOAD",
                   host_ready, host_irq, sp_data, sp_valid, fault));
  end
  host_valid = 1'b1;
  sp_ready = 1'b0;
  tap_data(40, {24'h0, bsr_vector(16'h0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 16'h3C5A, 1'b0, 1'b1)}, captured);
  expected = bsr_vector(16'h002A, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 16'hC3A5, 1'b1, 1'b0);
  if ((captured[39:0] & inputs) !== (expected & inputs)) begin
    fail($sformatf("EXTEST captured 0x%010h, expected 0x%010h under 0x%010h", captured[39:0], expected, inputs));
  end
  host_wait(2);
  if (host_ready !== 1'b0 || host_irq !== 1'b1 || sp_data !== 16'h3C5A || sp_valid !== 1'b0 || fault !== 1'b1) begin
    fail($sformatf("EXTEST pins ready %b irq %b data 0x%04h valid %b fault %b after Update-DR",
                   host_ready, host_irq, sp_data, sp_valid, fault));
  end

  progress("Test-Logic-Reset returns the pins to the core, IDCODE selected");
  tap_reset();
  tap_expect_idcode();
  progress($sformatf("%0d shift cycles in all", host_cycle - shift_start));

  // Return to functional clocks and clear what the shift left by a full reset
  progress("functional mode again after a full reset");
  scan_en = 1'b0;
  test_mode = 1'b0;
  host_valid = 1'b0;
  host_data = 16'h0000;
  core_on_host = 1'b0;
  host_period = HOST_PERIOD;
  host_wait(2);
  full_reset();
  port_checks_off = 1'b0;
  host_pins_manual = 1'b0;
  drive_manual = 1'b0;
  host_wait(8);
  expect_power_up_state();
  tap_expect_idcode();
endtask

// Scan shift entered while the channels compute a tick

localparam int LINE_FEEDS[CHANNELS] = '{25876, 23731, 28085, 27030, 39501, 25933};
localparam int SCAN_OFFSETS[3] = '{100, 500, 900};

// Queue a line along X on 1 mm control points, one LAST segment over one span
function automatic void push_line_program(input int channel, input int feed);
  for (int index = 0; index < 8; index++) begin
    push_data(OP_KNOT, channel, (index < 4) ? 32'h0 : 32'(index - 3) << 24);
  end
  for (int point = 0; point < 5; point++) begin
    push_point(channel, 32'(1000000 * point), 32'h0);
  end
  push_segment(channel, 32'(feed) << 16, (32'd1000 << 16) | (32'd4 << 7) | 32'h1);
endfunction

// Start six channels, then enter the shift a number of CLK_HOST cycles after the first tick
task automatic scan_from_tick(input int offset, input int bursts, input int lengths[$], input int gaps[$]);
  bit shifting;
  int cycles;
  progress($sformatf("six lines started, shift entered %0d CLK_HOST cycles after the first tick", offset));
  full_reset();
  reg_write(GLOBAL_UNIT, 8'h01, RELOAD_STATUS);
  for (int channel = 0; channel < CHANNELS; channel++) begin
    reg_write(channel, 8'h02, (32'd8 << 16) | 32'(8 * channel));
    reg_write(channel, 8'h03, (32'd8 << 16) | 32'(8 * channel));
    reg_write(channel, 8'h04, (32'd1 << 16) | 32'(channel));
    push_line_program(channel, LINE_FEEDS[channel]);
  end
  host_flush();
  for (int channel = 0; channel < CHANNELS; channel++) begin
    reg_write(channel, 8'h00, 32'h1);
  end
  reg_write(GLOBAL_UNIT, 8'h02, 32'h1);
  enable_cycle = host_last_take;
  wait_host_cycle(tick_host_cycle(enable_cycle, 1) + offset);

  // Enter the shift at 40 ns with no reset, because a tester shifts from
  // whatever state the last capture left
  port_checks_off = 1'b1;
  host_pins_manual = 1'b1;
  drive_manual = 1'b1;
  host_valid = 1'b0;
  sp_ready = 1'b1;
  host_period = 40.0;
  core_on_host = 1'b1;
  test_mode = 1'b1;
  scan_en = 1'b1;
  shifting = 1'b1;
  cycles = 0;
  fork

    // Drive random scan_in
    begin
      while (shifting) begin
        @(posedge clk_host);
        #1.0;
        host_data = 16'($urandom);
      end
    end

    // Shift in bursts with short captures between
    begin
      for (int burst = 0; burst < bursts; burst++) begin
        repeat (lengths[burst]) @(posedge clk_host);
        #1.0;
        scan_en = 1'b0;
        repeat (gaps[burst]) @(posedge clk_host);
        #1.0;
        scan_en = 1'b1;
        cycles += lengths[burst] + gaps[burst];
      end
      progress($sformatf("%0d bursts over %0d cycles, then Test-Logic-Reset by TMS and IDCODE", bursts, cycles));
      tap_reset();
      tap_expect_idcode();
      shifting = 1'b0;
    end
  join

  // Return to functional clocks and clear the shift's state by a full reset
  scan_en = 1'b0;
  test_mode = 1'b0;
  host_data = 16'h0000;
  core_on_host = 1'b0;
  host_period = HOST_PERIOD;
  host_wait(2);
  full_reset();
  port_checks_off = 1'b0;
  host_pins_manual = 1'b0;
  drive_manual = 1'b0;
endtask

task automatic test_scan_in_tick();
  int offsets[$];
  int points;
  int seed;
  int bursts;
  int lengths[$];
  int gaps[$];
  if (!$value$plusargs("scan_seed=%d", seed)) begin
    seed = 1;
  end
  void'($urandom(seed));
  foreach (SCAN_OFFSETS[i]) offsets.push_back(SCAN_OFFSETS[i]);

  // Repeat one starting point
  if ($value$plusargs("scan_offset=%d", points)) begin
    offsets.delete();
    offsets.push_back(points);
  end

  // Draw further starting points over the six turns
  if ($value$plusargs("scan_points=%d", points)) begin
    offsets.delete();
    repeat (points) offsets.push_back($urandom_range(1400, 0));
  end

  foreach (offsets[i]) begin
    bursts = $urandom_range(4, 3);
    lengths.delete();
    gaps.delete();
    repeat (bursts) begin
      lengths.push_back($urandom_range(300, 100));
      gaps.push_back($urandom_range(4, 1));
    end
    scan_from_tick(offsets[i], bursts, lengths, gaps);
  end
  host_wait(8);
  expect_power_up_state();
endtask

// Memory test through the TAP

task automatic bist_poll(input logic [31:0] until_bits, input int limit, output logic [31:0] result);
  logic [63:0] captured;
  tap_instruction(IR_BIST_RESULT);
  for (int poll = 0; poll < limit; poll++) begin
    tap_data(32, 64'h0, captured);
    result = captured[31:0];
    if ((result & until_bits) != 32'h0) begin
      return;
    end
  end
  fail($sformatf("BIST_RESULT stayed at 0x%08h", result));
endtask

// Poll until done, with every field but busy at 0 while the test runs
realtime busy_poll_time;

task automatic bist_poll_busy(input int limit, output logic [31:0] result);
  logic [63:0] captured;
  realtime poll_time;
  tap_instruction(IR_BIST_RESULT);
  for (int poll = 0; poll < limit; poll++) begin
    poll_time = $realtime;
    tap_data(32, 64'h0, captured);
    result = captured[31:0];
    if (result[0]) begin
      return;
    end
    if (result[3]) begin
      busy_poll_time = poll_time;
    end
    if (result[3] && result !== BIST_BUSY) begin
      fail($sformatf("BIST_RESULT 0x%08h while the test runs, expected 0x%08h", result, BIST_BUSY));
    end
  end
  fail($sformatf("BIST_RESULT stayed at 0x%08h", result));
endtask

// A port may open once the march is done, but not before a poll that still read busy
function automatic void march_window_check();
  if (march_beats > 0 && march_open_time < busy_poll_time - 300.0) begin
    fail($sformatf("host_ready or sp_valid high, or host_irq or fault changed, at %t while the memory test runs",
                   march_open_time));
  end
endfunction

task automatic bist_expect(input logic [31:0] expected, input string when);
  logic [63:0] captured;
  tap_instruction(IR_BIST_RESULT);
  tap_data(32, 64'h0, captured);
  if (captured[31:0] !== expected) begin
    fail($sformatf("BIST_RESULT 0x%08h %s, expected 0x%08h", captured[31:0], when, expected));
  end
endtask

bit stream_writes;

task automatic write_streamer();
  int turn;
  turn = 0;
  while (stream_writes) begin
    @(posedge clk_host);
    if (host_queue.size() < 4) begin
      if (turn % 2 == 0) begin
        reg_write_push(GLOBAL_UNIT, 8'h03, 32'h0);
      end else begin
        push_data(OP_KNOT, 5, 32'h100 * turn);
      end
      turn++;
    end
  end
endtask

// Run one march to done with the ports watched; the request stays high
task automatic march(input string when, input logic [31:0] expected = BIST_DONE | BIST_PASS);
  logic [31:0] result;
  progress($sformatf("march %s", when));
  seq_gap_ok = 1'b1;
  march_beats = 0;
  busy_poll_time = 0.0;
  bist_request(1'b1);
  bist_poll(BIST_BUSY | BIST_DONE, 40, result);
  if (result[3]) begin
    if (host_in_packet) begin
      fail("host port parked inside a packet");
    end
    march_window = 1'b1;
    bist_poll_busy(400, result);
    march_window = 1'b0;
    march_window_check();
  end
  if (result !== expected) begin
    fail($sformatf("march %s: BIST_RESULT 0x%08h, expected 0x%08h", when, result, expected));
  end
  sticky_expect = sticky_expect | (32'h1 << 25);
  progress($sformatf("march %s done, BIST_RESULT 0x%08h", when, result));
endtask

task automatic test_bist();
  string reset_names[3];
  logic [31:0] result;
  logic [31:0] value;
  int polls;
  int id;
  bit lost;
  reset_names = '{"rst_core_n", "rst_host_n", "trst_n"};
  full_reset();

  progress("memory test requested while six channels run");
  start_case("workload", 1'b0, 0);
  stream_reads = 1'b1;
  wait_case_frames(2);
  bist_request(1'b1);
  bist_poll(BIST_DONE, 40, result);
  if (result !== (BIST_DONE | BIST_REFUSED)) begin
    fail($sformatf("BIST_RESULT 0x%08h while channels run, expected refused", result));
  end
  bist_request(1'b0);
  wait_case_frames(6);
  if (case_matched != 6) begin
    fail($sformatf("%0d of 6 frames match the model around a refused request", case_matched));
  end
  stop_streamer();

  progress("channels stopped");
  case_active = 1'b0;
  stop_channels();
  wait_frames(1);
  expect_idle(1'b1, 1'b0);

  progress("march requested with frames unread and the host port streaming");
  drive_mode = DRIVE_NEVER;
  stream_writes = 1'b1;
  fork
    write_streamer();
  join_none
  host_wait(2 * TICK_SHORT + 200);
  fork
    begin
      host_wait(60);
      drive_mode = DRIVE_ALWAYS;
    end
  join_none
  march("with frames unread");
  stream_writes = 1'b0;
  march_window = 1'b0;
  bist_request(1'b0);
  host_flush();
  reg_expect(GLOBAL_UNIT, 8'h01, 32'h2, 32'h2);
  reg_expect(0, 8'h06, (32'd28 << 20) | (32'd33 << 10) | 32'd37, 32'hFFFF_FFFF);
  wait_frames(2);
  if (!last_frame[31][25]) begin
    fail("BIST_LOST missing from the status word after a march");
  end

  // A finished march must survive each lone reset and never restart
  for (int which = 0; which < 3; which++) begin
    march({"before a lone ", reset_names[which]});
    march_window = 1'b0;
    if (which == 0) begin
      rst_core_n = 1'b0;
      sticky_expect = 32'h0;
      expect_idle(1'b0, 1'b1);
    end else if (which == 1) begin
      rst_host_n = 1'b0;
    end else begin
      trst_n = 1'b0;
    end
    #(RESET_LENGTH / 2.0);
    id = reg_read_push(GLOBAL_UNIT, 8'h00, 1'b1, ID_VALUE);
    #(RESET_LENGTH / 2.0);
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    trst_n = 1'b1;
    if (which == 2) begin
      tap_idle(3);
      bist_expect(BIST_DONE | BIST_PASS, "after trst_n with the request high");
      bist_request(1'b0);
    end
    read_wait(id, value, lost);
    if (lost) begin
      fail("read offered across the reset was lost");
    end
    reg_write(GLOBAL_UNIT, 8'h01, 32'h2);
    reg_expect(GLOBAL_UNIT, 8'h01, 32'h0, 32'h2);
    host_wait(1500);
    bist_expect(BIST_DONE | BIST_PASS, "after a lone reset");
    reg_expect(GLOBAL_UNIT, 8'h01, 32'h0, 32'h2);
    reg_expect(GLOBAL_UNIT, 8'h00, ID_VALUE, 32'hFFFF_FFFF);
  end

  progress("lone resets with the request low leave the result in place");
  for (int which = 0; which < 3; which++) begin
    if (which == 0) begin
      expect_idle(1'b0, 1'b1);
    end
    pulse_reset(which == 0, which == 1, which == 2, RESET_LENGTH);
    tap_idle(3);
    host_wait(1500);
    bist_expect(BIST_DONE | BIST_PASS, "after a lone reset with the request low");
    reg_expect(GLOBAL_UNIT, 8'h01, 32'h0, 32'h2);
  end

  progress("a curve after the memory tests");
  run_whole_case("rational_arc", 1'b0);

  for (int place = 0; place < 3; place++) begin
    bist_against_start(place);
  end
  bist_with_held_packet();
  bist_withdrawn();
  bist_dropped_in_march();
  bist_cut_by_reset();
  bist_done_edge();
endtask

// BIST around a channel start
task automatic bist_against_start(input int place);
  string places[3];
  logic [31:0] words[$];
  logic [31:0] count;
  logic [31:0] result;
  real delays[3];
  int frames;
  places = '{"half way through", "on the last word of", "two cycles after"};
  delays = '{3000.0, 130.0, 80.0};
  progress($sformatf("BIST requested %s a CTRL.RUN write to channel 3", places[place]));
  stop_channels();

  // Send all but the start and tick enable
  void'(load_case("knots"));
  frames = exp_words.size() / FRAME_WORDS;
  words = case_stream[0:$ - 6];
  if (case_stream[$ - 5][15:0] !== 16'h1300 || case_stream[$ - 2][15:0] !== 16'h1F02) begin
    fail("knots case does not end with the start of channel 3 and the tick enable");
  end
  reg_write(GLOBAL_UNIT, 8'h02, 32'h0);
  reg_read(GLOBAL_UNIT, 8'h05, count);
  expect_case(count[15:0]);
  push_stream(words, 1'b0, 0);
  host_flush();

  // Time the last word against Update-DR
  tap_bist_prepare(1'b1);
  host_queue.push_back({1'b0, 16'h1300});
  host_queue.push_back({1'b0, 16'h0001});
  host_flush();
  fork
    tap_bist_update();
    begin
      @(posedge tck);
      #(delays[place]);
      host_queue.push_back({1'b1, 16'h0000});
    end
  join
  host_flush();

  bist_poll(BIST_DONE, 60, result);
  if (result !== (BIST_DONE | BIST_REFUSED)) begin
    fail($sformatf("BIST_RESULT 0x%08h with channel 3 starting, expected refused", result));
  end
  bist_request(1'b0);
  reg_expect(GLOBAL_UNIT, 8'h01, 32'h0, 32'h2);

  // Run the case to its end
  reg_write_push(GLOBAL_UNIT, 8'h02, 32'h1);
  host_flush();
  enable_cycle = host_last_take;
  wait_case_frames(frames);
  check_case_complete($sformatf("knots after a refused test, %0d", place));
  case_active = 1'b0;
endtask

// March with knots held at the host port
task automatic bist_with_held_packet();
  logic [31:0] result;
  progress("march with the host quiet, three knots to channel 2 held at the port through it");
  stop_channels();
  reg_write(GLOBAL_UNIT, 8'h02, 32'h0);
  reg_write(2, 8'h02, (32'd8 << 16) | 32'd300);
  for (int knot = 0; knot < 3; knot++) begin
    push_data(OP_KNOT, 2, 32'h0100_0000 * knot);
  end
  host_flush();
  reg_expect(2, 8'h06, 32'd5, 32'h3FF);

  march_beats = 0;
  busy_poll_time = 0.0;
  bist_request(1'b1);
  bist_poll(BIST_BUSY | BIST_DONE, 40, result);
  if (!result[3]) begin
    fail($sformatf("march did not start, BIST_RESULT 0x%08h", result));
  end
  march_window = 1'b1;
  for (int knot = 5; knot < 8; knot++) begin
    push_data(OP_KNOT, 2, 32'h0100_0000 * knot);
  end
  bist_poll_busy(400, result);
  march_window = 1'b0;
  march_window_check();
  if (result !== (BIST_DONE | BIST_PASS)) begin
    fail($sformatf("march with the host quiet: BIST_RESULT 0x%08h", result));
  end
  sticky_expect = sticky_expect | (32'h1 << 25);
  bist_request(1'b0);
  host_flush();
  reg_expect(2, 8'h06, 32'd5, 32'h3FF);
  reg_expect(2, 8'h02, (32'd8 << 16) | 32'd300, 32'hFFFF_FFFF);
  reg_expect(GLOBAL_UNIT, 8'h01, 32'h2, 32'h2);
endtask

// Request dropped while the host port still holds a knot packet open
task automatic bist_withdrawn();
  logic [16:0] last_word;
  logic [31:0] result;
  progress("BIST_START dropped before the channels are judged, a knot to channel 2 half taken");
  reg_write(GLOBAL_UNIT, 8'h01, 32'h2);
  push_data(OP_KNOT, 2, 32'h0800_0000);
  last_word = host_queue.pop_back();
  host_flush();
  if (!host_in_packet) begin
    fail("knot packet not held after its first words");
  end

  // The port cannot park inside the packet, so the request is still waiting when it falls
  bist_request(1'b1);
  tap_idle(20);
  bist_request(1'b0);
  tap_idle(10);
  host_queue.push_back(last_word);
  host_flush();

  // Check that nothing changed
  bist_result(result);
  if ((result & (BIST_BUSY | BIST_REFUSED)) != 32'h0) begin
    fail($sformatf("BIST_RESULT 0x%08h after a withdrawn request", result));
  end
  reg_expect(2, 8'h06, 32'd4, 32'h3FF);
  reg_expect(2, 8'h01, 32'h0, 32'h3F);
  reg_expect(GLOBAL_UNIT, 8'h01, 32'h0, 32'h2);
endtask

// Request dropped during an accepted march, with a full knot ring and the tick running
task automatic bist_dropped_in_march();
  logic [31:0] result;
  logic [16:0] last_word;
  int tick;
  progress("BIST_START dropped while the march runs, channel 2's knot ring full");
  seq_gap_ok = 1'b1;
  reg_write(GLOBAL_UNIT, 8'h02, 32'h1);
  enable_cycle = host_last_take;
  for (int knot = 8; knot < 11; knot++) begin
    push_data(OP_KNOT, 2, 32'h0100_0000 * knot);
  end
  host_flush();
  reg_expect(2, 8'h06, 32'd1, 32'h3FF);

  // The last knot fills the ring and, sent just before a tick, lets the port park as the tick starts
  push_data(OP_KNOT, 2, 32'h0B00_0000);
  last_word = host_queue.pop_back();
  host_flush();
  bist_request(1'b1);
  tick = 1;
  while (tick_host_cycle(enable_cycle, tick) < host_cycle + 20) tick++;
  wait_host_cycle(tick_host_cycle(enable_cycle, tick) - 3);
  host_queue.push_back(last_word);
  march_beats = 0;
  busy_poll_time = 0.0;
  bist_poll(BIST_BUSY | BIST_DONE, 40, result);
  if (!result[3]) begin
    fail($sformatf("march did not start, BIST_RESULT 0x%08h", result));
  end

  // Queue a knot behind the parked port, then drop the request
  march_window = 1'b1;
  push_data(OP_KNOT, 2, 32'h0C00_0000);
  bist_request(1'b0);
  bist_poll_busy(400, result);
  march_window = 1'b0;
  march_window_check();
  if (result !== (BIST_DONE | BIST_PASS)) begin
    fail($sformatf("march with the request dropped: BIST_RESULT 0x%08h", result));
  end
  sticky_expect = sticky_expect | (32'h1 << 25);

  // The ports resume by themselves and the knot lands in the emptied ring
  host_flush();
  reg_expect(2, 8'h06, 32'd7, 32'h3FF);
  reg_expect(2, 8'h01, 32'h0, 32'h3F);
  reg_expect(GLOBAL_UNIT, 8'h01, 32'h2, 32'h2);
  wait_frames(1);
  if (!last_frame[31][25]) begin
    fail("BIST_LOST missing from the status word after the march");
  end
  if (fault !== 1'b0) begin
    fail("fault high after the march emptied a full ring");
  end
  reg_write(GLOBAL_UNIT, 8'h02, 32'h0);
  seq_gap_ok = 1'b0;
endtask

// A lone rst_core_n ends a running march, and the request must be written again
task automatic bist_cut_by_reset();
  logic [31:0] result;
  progress("rst_core_n in the middle of a march");
  march_beats = 0;
  busy_poll_time = 0.0;
  bist_request(1'b1);
  bist_poll(BIST_BUSY | BIST_DONE, 40, result);
  if (!result[3]) begin
    fail($sformatf("march did not start, BIST_RESULT 0x%08h", result));
  end
  march_window = 1'b1;
  host_wait(1000);
  march_window = 1'b0;
  if (march_beats > 0) begin
    fail("host_ready or sp_valid high while the memory test runs");
  end
  pulse_reset(1'b1, 1'b0, 1'b0, RESET_LENGTH);
  host_wait(8);
  tap_idle(3);
  bist_result(result);
  if ((result & (BIST_DONE | BIST_BUSY)) != 32'h0) begin
    fail($sformatf("BIST_RESULT 0x%08h after rst_core_n ended the march, expected not done and not busy", result));
  end

  // Check the reset's own effects, then run a whole march
  expect_reload();
  reg_expect(2, 8'h02, 32'h0006_0000, 32'hFFFF_FFFF);
  reg_expect(2, 8'h06, 32'h0, 32'hFFFF_FFFF);
  march("after a march ended by rst_core_n");
  bist_request(1'b0);
  host_flush();
  reg_expect(GLOBAL_UNIT, 8'h00, ID_VALUE, 32'hFFFF_FFFF);
endtask

// BIST_RESULT at each TCK cycle around the rise of done
// The capture loop is the shortest that the TAP allows for two bits, so a
// march is run for each of its six phases against the request.
localparam real SLOW_TCK_PERIOD = 147.0;
localparam int CAPTURE_CYCLES = 6;

task automatic bist_done_edge();
  logic [1:0] bits;
  longint request_clock;
  longint capture_clock;
  bit leave;
  bit unused;
  int polls;
  int position;
  int earliest_done;
  int latest_busy;
  progress($sformatf("BIST_RESULT captured every %0d TCK cycles of %0.0f ns, one march per phase",
                     CAPTURE_CYCLES, SLOW_TCK_PERIOD));
  tck_period = SLOW_TCK_PERIOD;
  earliest_done = -1;
  latest_busy = -1;
  for (int phase = 0; phase < CAPTURE_CYCLES; phase++) begin
    bist_request(1'b1);
    request_clock = tap_clocks;
    tap_instruction(IR_BIST_RESULT);
    tap_idle(phase);
    tap_clock(1'b1, 1'b0, unused);

    // Capture until done reads 1
    leave = 1'b0;
    polls = 0;
    while (!leave && polls < 400) begin
      tap_capture_low_bits(bits, capture_clock, leave);
      polls++;
    end
    position = int'(capture_clock - request_clock);
    if (!leave) begin
      fail($sformatf("phase %0d: done not seen in %0d captures", phase, polls));
      tap_reset();
    end else begin
      progress($sformatf("phase %0d: done first captured %0d TCK cycles after the request, bits 1:0 %b",
                         phase, position, bits));
      if (bits !== 2'b11) begin
        fail($sformatf("phase %0d: BIST_RESULT captured done without pass %0d TCK cycles after the request",
                       phase, position));
      end
      if (earliest_done < 0 || position < earliest_done) begin
        earliest_done = position;
      end
      if (polls > 1 && position - CAPTURE_CYCLES > latest_busy) begin
        latest_busy = position - CAPTURE_CYCLES;
      end
    end
    bist_expect(BIST_DONE | BIST_PASS, "after the march");
    sticky_expect = sticky_expect | (32'h1 << 25);
    bist_request(1'b0);
    host_flush();
  end
  tck_period = TCK_PERIOD;

  // Check that captures one TCK cycle apart straddle the rise of done
  if (latest_busy < earliest_done - 1) begin
    fail($sformatf("no capture between TCK cycle %0d (not done) and %0d (done) after the request",
                   latest_busy, earliest_done));
  end else begin
    progress($sformatf("captures at TCK cycles %0d (not done) and %0d (done) after the request straddle the rise",
                       latest_busy, earliest_done));
  end
endtask

// Marches over planted stuck bits

string macro_names[10] = '{"cp_mem0", "cp_mem1", "cp_mem2", "cp_mem3", "cp_mem4", "cp_mem5",
                            "knot_mem", "seg_mem0", "seg_mem1", "sp_buf"};

// Predict BIST_RESULT from +sram_stuck, the SRAM models' list of stuck read
// bits. Port A is tested before port B. In a macro, a bit stuck at 1 first
// fails the r0 of the ascending element up(r0,w1), and one stuck at 0 the r1 of
// the next element up(r1,w0). The documents do not say whether the macros of
// one port are tested together or in turn, so stuck bits on one port must
// share a macro.
function automatic logic [31:0] planted_result();
  string list;
  string entry;
  string fields[5];
  int start;
  int field;
  int field_start;
  int macro;
  int address;
  int port_macro[2];
  longint order;
  longint first;
  logic [31:0] expected;
  expected = BIST_DONE | BIST_PASS;
  first = -1;
  port_macro = '{-1, -1};
  if (!$value$plusargs("sram_stuck=%s", list)) begin
    return expected;
  end
  start = 0;
  for (int i = 0; i <= list.len(); i++) begin
    if (i == list.len() || list[i] == "+") begin
      entry = list.substr(start, i - 1);
      start = i + 1;
      field = 0;
      field_start = 0;
      for (int j = 0; j <= entry.len(); j++) begin
        if ((j == entry.len() || entry[j] == ".") && field < 5) begin
          fields[field] = entry.substr(field_start, j - 1);
          field++;
          field_start = j + 1;
        end
      end
      macro = -1;
      foreach (macro_names[m]) begin
        if (field == 5 && fields[0] == macro_names[m]) macro = m;
      end
      address = fields[2].atoi();
      if (macro < 0 || !(fields[1] == "A" || fields[1] == "B") || address >= (macro < 7 ? 512 : 256)) begin
        fail($sformatf("planted stuck bit '%s' names no macro, port or address of the chip", entry));
        continue;
      end
      progress($sformatf("stuck bit planted: %s port %s address %0d bit %s at %s",
                         fields[0], fields[1], address, fields[3], fields[4]));
      if (port_macro[fields[1] == "B"] >= 0 && port_macro[fields[1] == "B"] != macro) begin
        fail($sformatf("stuck bits in two macros on port %s, whose order the documents leave free", fields[1]));
      end
      port_macro[fields[1] == "B"] = macro;
      order = (longint'(fields[1] == "B") << 20) | (longint'(fields[4] == "1" ? 1 : 2) << 10) | address;
      if (first < 0 || order < first) begin
        first = order;
        expected = BIST_DONE | (32'(macro) << 4) | (32'(fields[1] == "B") << 8) | (32'(address) << 9);
      end
    end
  end
  return expected;
endfunction

task automatic test_bist_fault();
  logic [31:0] expected;
  expected = planted_result();
  if (expected[1]) begin
    fail("no stuck bit planted with +sram_stuck");
    return;
  end
  full_reset();
  progress($sformatf("march over the stuck bits, expecting BIST_RESULT 0x%08h", expected));
  march("over the stuck bits", expected);
  bist_request(1'b0);
  host_flush();
  reg_expect(GLOBAL_UNIT, 8'h01, 32'h2, 32'h2);
  reg_expect(GLOBAL_UNIT, 8'h00, ID_VALUE, 32'hFFFF_FFFF);

  // A lone reset leaves the failure in place
  progress("rst_host_n alone keeps the failure");
  pulse_reset(1'b0, 1'b1, 1'b0, RESET_LENGTH);
  tap_idle(3);
  host_wait(200);
  bist_expect(expected, "after a lone rst_host_n");

  // A second march clears the fields while it runs and finds the same first failure
  march("again over the stuck bits", expected);
  bist_request(1'b0);
  host_flush();

  // Only the three resets together clear the result
  full_reset();
  bist_expect(32'h0, "after all three resets");
endtask

// Rings at odd bases on every channel

// Queue one control point with X, Y and a weight of 1.0 (Q4.28)
function automatic void push_point(input int unit, input logic [31:0] x, input logic [31:0] y);
  logic [31:0] values[6];
  logic [15:0] words[$];
  values = '{x, y, 32'h0, 32'h0, 32'h0, 32'h1000_0000};
  words.push_back(header_word(OP_CTRL_POINT, unit, 0));
  foreach (values[i]) begin
    words.push_back(values[i][15:0]);
    words.push_back(values[i][31:16]);
  end
  host_push_packet(words);
endfunction

// Queue one descriptor
function automatic void push_segment(input int unit, input logic [31:0] feed, input logic [31:0] word1);
  logic [15:0] words[$];
  words.push_back(header_word(OP_SEGMENT, unit, 0));
  words.push_back(feed[15:0]);
  words.push_back(feed[31:16]);
  words.push_back(word1[15:0]);
  words.push_back(word1[31:16]);
  host_push_packet(words);
endfunction

// Queue clamped knots, five distinct points and a zero-feed descriptor ending at k4
function automatic void push_still_program(input int channel, input int scale, input logic [31:0] k4 = 32'h0100_0000);
  logic [31:0] knots[7];
  knots = '{32'h0, 32'h0, 32'h0, 32'h0, k4, 32'h0200_0000, 32'h0300_0000};
  foreach (knots[i]) begin
    push_data(OP_KNOT, channel, knots[i]);
  end
  for (int point = 0; point < 5; point++) begin
    push_point(channel, (point + 1) * scale + 10 * channel, -(point + 1) * 300);
  end
  push_segment(channel, 32'h0, (32'd100 << 16) | (32'd4 << 7));
endfunction

// Compare one channel's position in the last frame
function automatic void expect_held_at(input int channel, input int x, input int y);
  logic [31:0] expected[5];
  expected = '{x, y, 32'h0, 32'h0, 32'h0};
  for (int axis = 0; axis < 5; axis++) begin
    if (last_frame[1 + 5 * channel + axis] !== expected[axis]) begin
      fail($sformatf("frame %0d: channel %0d axis %0d at 0x%08h, expected 0x%08h",
                     last_frame[0][15:0], channel, axis, last_frame[1 + 5 * channel + axis], expected[axis]));
    end
  end
endfunction

task automatic test_ring_bases();
  logic [8:0] patterns[2];
  logic [31:0] full_free;
  patterns = '{9'h155, 9'h0AA};
  fault_check = 1'b0;
  irq_check = 1'b0;
  idle_only = 1'b0;
  case_active = 1'b0;

  progress("ring registers keep every base bit on every channel");
  foreach (patterns[p]) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reg_write(channel, 8'h02, (32'd6 << 16) | 32'(patterns[p]));
      reg_write(channel, 8'h03, (32'd4 << 16) | 32'(patterns[p]));
      reg_write(channel, 8'h04, (32'd1 << 16) | 32'(patterns[p][7:0]));
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reg_expect(channel, 8'h02, (32'd6 << 16) | 32'(patterns[p]), 32'hFFFF_FFFF);
      reg_expect(channel, 8'h03, (32'd4 << 16) | 32'(patterns[p]), 32'hFFFF_FFFF);
      reg_expect(channel, 8'h04, (32'd1 << 16) | 32'(patterns[p][7:0]), 32'hFFFF_FFFF);
      reg_expect(channel, 8'h01, 32'h0, 32'h3F);
    end
  end

  progress("six channels: rings of 7, 5 and 1 filled, then one more of each refused");
  reg_write(GLOBAL_UNIT, 8'h04, 32'hFFFF_FFFF);
  for (int channel = 0; channel < CHANNELS; channel++) begin
    reg_write(channel, 8'h02, (32'd7 << 16) | (32'h155 + 8 * channel));
    reg_write(channel, 8'h03, (32'd5 << 16) | (32'h0AA + 8 * channel));
    reg_write(channel, 8'h04, (32'd1 << 16) | (32'h55 + 2 * channel));
  end
  full_free = (32'd1 << 20) | (32'd5 << 10) | 32'd7;
  for (int channel = 0; channel < CHANNELS; channel++) begin
    reg_expect(channel, 8'h06, full_free, 32'hFFFF_FFFF);
    push_still_program(channel, 1000);
  end
  host_flush();
  for (int channel = 0; channel < CHANNELS; channel++) begin
    reg_expect(channel, 8'h06, 32'h0, 32'hFFFF_FFFF);
    reg_expect(channel, 8'h01, 32'h0, 32'h3F);
  end
  if (fault !== 1'b0) begin
    fail("fault high with every ring exactly full");
  end
  for (int channel = 0; channel < CHANNELS; channel++) begin
    push_segment(channel, 32'h0, 32'h0);
    host_flush();
    host_wait(6);
    reg_expect(channel, 8'h01, 32'h08, 32'h3F);
    reg_expect(channel, 8'h06, 32'h0, 32'hFFFF_FFFF);
    reg_expect(GLOBAL_UNIT, 8'h04, 32'h1 << (16 + channel), 32'h3F << 16);
    reg_write(GLOBAL_UNIT, 8'h04, 32'h1 << (16 + channel));
    if (fault !== 1'b1) begin
      fail($sformatf("fault low after a descriptor to the full ring of channel %0d", channel));
    end
    push_point(channel, 32'h0, 32'h0);
    push_data(OP_KNOT, channel, 32'h0400_0000);
    host_flush();
    reg_expect(channel, 8'h06, 32'h0, 32'hFFFF_FFFF);
  end

  progress("six channels start on a zero feed and hold P0");
  for (int channel = 0; channel < CHANNELS; channel++) begin
    reg_write(channel, 8'h00, 32'h1);
  end
  reg_write(GLOBAL_UNIT, 8'h02, 32'h1);
  wait_frames(2);
  for (int channel = 0; channel < CHANNELS; channel++) begin
    expect_held_at(channel, 1000 + 10 * channel, -300);
    reg_expect(channel, 8'h01, 32'h01, 32'h3F);
    reg_expect(channel, 8'h06, 32'h1, 32'hFFFF_FFFF);
  end
  if ((last_frame[31] & 32'h003F_3F3F) !== 32'h0000_003F) begin
    fail($sformatf("status word 0x%08h, expected six channels running", last_frame[31]));
  end
  host_wait(6);
  if (fault !== 1'b0) begin
    fail("fault still high after the start cleared RING_ERROR");
  end

  progress("a stop drops every unread entry");
  for (int channel = 0; channel < CHANNELS; channel++) begin
    reg_write(channel, 8'h00, 32'h0);
  end
  wait_frames(2);
  for (int channel = 0; channel < CHANNELS; channel++) begin
    reg_expect(channel, 8'h00, 32'h0, 32'h1);
    reg_expect(channel, 8'h06, full_free, 32'hFFFF_FFFF);
    expect_held_at(channel, 1000 + 10 * channel, -300);
  end

  progress("the next program starts in the slots after the dropped entries");
  for (int channel = 0; channel < CHANNELS; channel++) begin
    push_still_program(channel, 2000);
  end
  host_flush();
  for (int channel = 0; channel < CHANNELS; channel++) begin
    reg_write(channel, 8'h00, 32'h1);
  end
  wait_frames(2);
  for (int channel = 0; channel < CHANNELS; channel++) begin
    expect_held_at(channel, 2000 + 10 * channel, -300);
    reg_expect(channel, 8'h01, 32'h01, 32'h3F);
    reg_expect(channel, 8'h06, 32'h1, 32'hFFFF_FFFF);
  end
  for (int channel = 0; channel < CHANNELS; channel++) begin
    reg_write(channel, 8'h00, 32'h0);
  end
  wait_frames(2);
  reg_write(GLOBAL_UNIT, 8'h02, 32'h0);
  for (int channel = 0; channel < CHANNELS; channel++) begin
    reg_expect(channel, 8'h06, full_free, 32'hFFFF_FFFF);
  end
endtask

// Thirteen equal knots put the next span beyond four window reads

task automatic test_search_window();
  logic [31:0] knot;
  int x;
  progress("channel 1: a step past the fourth window read sets KNOT_ERROR");
  host_wait(TICK_SHORT);
  reg_write(GLOBAL_UNIT, 8'h04, 32'hFFFF_FFFF);
  reg_write(1, 8'h02, (32'd30 << 16) | 32'd448);
  reg_write(1, 8'h03, (32'd25 << 16) | 32'd480);
  reg_write(1, 8'h04, (32'd3 << 16) | 32'd100);
  for (int index = 0; index < 22; index++) begin
    knot = (index < 4) ? 32'h0 : (index < 17) ? 32'h1000_0000 : 32'h1000_0000 * (index - 15);
    push_data(OP_KNOT, 1, knot);
  end
  for (int point = 0; point < 19; point++) begin
    push_point(1, point * 100000, 32'h0);
  end
  push_segment(1, 32'd50000 << 16, (32'd100 << 16) | (32'd18 << 7) | 32'h1);
  reg_write_push(1, 8'h00, 32'h1);
  host_flush();
  reg_write(GLOBAL_UNIT, 8'h02, 32'h1);

  // The model moves 50,000 nm a tick to u = 2^28 and fails in the sixth tick
  for (int frame = 1; frame <= 7; frame++) begin
    wait_frames(1);
    x = 50000 * ((frame < 5) ? frame : 5);
    expect_held_at(1, x, 0);
    if (last_frame[31][1] !== (frame < 6) || last_frame[31][17] !== (frame >= 6)) begin
      fail($sformatf("frame %0d of the window case: status 0x%08h", frame, last_frame[31]));
    end
  end
  reg_write(GLOBAL_UNIT, 8'h02, 32'h0);
  reg_expect(1, 8'h01, 32'h10, 32'h1F);
  reg_expect(GLOBAL_UNIT, 8'h04, 32'h1 << 17, 32'h1 << 17);
  host_wait(6);
  if (fault !== 1'b1) begin
    fail("fault low with KNOT_ERROR set");
  end
  reg_expect(1, 8'h06, (32'd3 << 20) | (32'd25 << 10) | 32'd30, 32'hFFFF_FFFF);
endtask

// Ring rewrite against a stop
// A CP_RING write accepted in the few CLK_CORE cycles after a stop must hold,
// and the drain of the stopped channel must not put the old read slot back.
// Four CLK_HOST offsets around the channel's turn cover that window.
task automatic ring_write_at_stop();
  logic [31:0] bases[2];
  logic [31:0] ring;
  logic [16:0] last_word;
  int tick;
  int scale;
  bases = '{32'h0AA, 32'h0C0};
  fault_check = 1'b0;
  irq_check = 1'b0;
  reg_write(GLOBAL_UNIT, 8'h02, 32'h1);
  enable_cycle = host_last_take;
  for (int offset = 0; offset < 4; offset++) begin
    scale = 3000 + 100 * offset;
    progress($sformatf("channel 0: CP_RING written %0d CLK_HOST cycles after the tick of its stop", offset));
    reg_write(0, 8'h03, (32'd5 << 16) | bases[offset % 2]);

    // Start with k0 to k3 only, then ask for a stop at the next tick
    for (int knot = 0; knot < 4; knot++) begin
      push_data(OP_KNOT, 0, 32'h0);
    end
    reg_write(0, 8'h00, 32'h1);
    wait_frames(1);
    reg_write(0, 8'h00, 32'h0);

    // Hold the last word of the ring write until just after that tick
    reg_write_push(0, 8'h03, (32'd5 << 16) | bases[1 - offset % 2]);
    last_word = host_queue.pop_back();
    host_flush();
    tick = 1;
    while (tick_host_cycle(enable_cycle, tick) < host_cycle + 4) tick++;
    wait_host_cycle(tick_host_cycle(enable_cycle, tick) + offset);
    host_queue.push_back(last_word);
    host_flush();
    wait_frames(1);
    reg_read(0, 8'h03, ring);
    if (ring[8:0] != bases[0] && ring[8:0] != bases[1]) begin
      fail($sformatf("CP_RING reads 0x%08h after a write around the stop", ring));
    end

    // Run a program from whichever base holds now. Its first span is 50 LSB
    // wide, so any excess left in the remainder of t = 0 / h shows as motion.
    push_still_program(0, scale, 32'd50);
    host_flush();
    reg_write(0, 8'h00, 32'h1);
    wait_frames(2);
    expect_held_at(0, scale, -300);
    progress($sformatf("CP_RING 0x%08h, channel 0 held at x = %0d", ring, last_frame[1]));
    reg_write(0, 8'h00, 32'h0);
    wait_frames(2);
  end
  reg_write(GLOBAL_UNIT, 8'h02, 32'h0);
endtask

// Decreasing knot in the first window

task automatic knot_decrease();
  logic [31:0] held[5];
  progress("channel 2: a knot below its predecessor stops the channel with KNOT_ERROR");
  for (int axis = 0; axis < 5; axis++) begin
    held[axis] = last_frame[11 + axis];
  end
  reg_write(GLOBAL_UNIT, 8'h04, 32'hFFFF_FFFF);

  // k5 lies below k4, inside the window of span 3
  push_still_program(2, 4000, 32'h0250_0000);
  host_flush();
  reg_expect(2, 8'h06, 32'h0, 32'hFFFF_FFFF);
  reg_write(2, 8'h00, 32'h1);
  reg_write(GLOBAL_UNIT, 8'h02, 32'h1);
  wait_frames(3);
  reg_write(GLOBAL_UNIT, 8'h02, 32'h0);

  // Check the stop, the held position and the error reporting
  if (last_frame[31][2] !== 1'b0 || last_frame[31][18] !== 1'b1) begin
    fail($sformatf("frame %0d: status 0x%08h, expected channel 2 stopped with an error", last_frame[0][15:0], last_frame[31]));
  end
  expect_held_at(2, int'(held[0]), int'(held[1]));
  reg_expect(2, 8'h01, 32'h10, 32'h1F);
  reg_expect(2, 8'h06, (32'd1 << 20) | (32'd5 << 10) | 32'd7, 32'hFFFF_FFFF);
  reg_expect(GLOBAL_UNIT, 8'h04, 32'h1 << 18, 32'h1 << 18);
  host_wait(6);
  if (fault !== 1'b1) begin
    fail("fault low with KNOT_ERROR set on channel 2");
  end
endtask

// Register reads against a channel's turn

localparam int READ_LEAD = 60;

// First tick that comes at least a number of CLK_HOST cycles from now
function automatic int next_tick(input int margin);
  int tick;
  tick = 1;
  while (tick_host_cycle(enable_cycle, tick) < host_cycle + margin) tick++;
  return tick;
endfunction

// Read U, STATUS and CTRL of a channel back to back from shortly before a
// tick until long after the channel's turn. Each read must give the value
// before or after the turn, which the first and the last read of each
// register show.
task automatic reads_through_tick(input int channel, input int tick, input int first_kind, input string name,
                                  input logic [31:0] status_before, input logic [31:0] status_after);
  int addresses[3];
  string names[3];
  int ids[$];
  int kinds[$];
  longint pushed[$];
  logic [31:0] values[$];
  logic [31:0] first_value[3];
  logic [31:0] last_value[3];
  logic [31:0] value;
  bit lost;
  int count;
  int odd;
  addresses = '{8'h05, 8'h01, 8'h00};
  names = '{"U", "STATUS", "CTRL"};

  // Keep a read header waiting at the port through the tick
  wait_host_cycle(tick_host_cycle(enable_cycle, tick) - READ_LEAD);
  count = first_kind;
  while (host_cycle < tick_host_cycle(enable_cycle, tick) + 700) begin
    if (host_queue.size() < 2) begin
      ids.push_back(reg_read_push(channel, addresses[count % 3], 1'b0, 32'h0));
      kinds.push_back(count % 3);
      pushed.push_back(host_cycle);
      count++;
    end
    @(posedge clk_host);
  end
  foreach (ids[i]) begin
    read_wait(ids[i], value, lost);
    values.push_back(lost ? 32'hxxxx_xxxx : value);
  end

  // Take the first and last value of each register
  for (int kind = 0; kind < 3; kind++) begin
    for (int i = values.size() - 1; i >= 0; i--) begin
      if (kinds[i] == kind) first_value[kind] = values[i];
    end
    foreach (values[i]) begin
      if (kinds[i] == kind) last_value[kind] = values[i];
    end
  end
  if (first_value[1] !== status_before || last_value[1] !== status_after) begin
    fail($sformatf("%s: channel %0d STATUS 0x%02h before and 0x%02h after the tick, expected 0x%02h and 0x%02h",
                   name, channel, first_value[1], last_value[1], status_before, status_after));
  end
  if (first_value[2] !== {31'h0, status_before[0]} || last_value[2] !== {31'h0, status_after[0]}) begin
    fail($sformatf("%s: channel %0d CTRL 0x%0h before and 0x%0h after the tick", name, channel, first_value[2], last_value[2]));
  end

  // Check every read against the two
  odd = 0;
  foreach (values[i]) begin
    if (trace) begin
      progress($sformatf("read %0d of %s at CLK_HOST cycle %0d (tick %0d): 0x%08h", i, names[kinds[i]], pushed[i],
                         pushed[i] - tick_host_cycle(enable_cycle, tick), values[i]));
    end
    if (values[i] !== first_value[kinds[i]] && values[i] !== last_value[kinds[i]]) begin
      odd++;
      if (odd <= 3) begin
        fail($sformatf("%s: read %0d of channel %0d %s, sent %0d CLK_HOST cycles after the tick, gave 0x%08h, neither 0x%08h before nor 0x%08h after",
                       name, i, channel, names[kinds[i]], pushed[i] - tick_host_cycle(enable_cycle, tick),
                       values[i], first_value[kinds[i]], last_value[kinds[i]]));
      end else begin
        errors++;
      end
    end
  end
  progress($sformatf("%s: %0d reads of channel %0d, U 0x%08h to 0x%08h, STATUS 0x%02h to 0x%02h, %0d neither",
                     name, values.size(), channel, first_value[0], last_value[0], first_value[1], last_value[1], odd));
endtask

// Read STATUS until it shows a value, one tick at a time
task automatic wait_status(input int channel, input logic [31:0] expected, input int ticks);
  logic [31:0] value;
  for (int tick = 0; tick < ticks; tick++) begin
    reg_read(channel, 8'h01, value);
    if (value == expected) begin
      return;
    end
    wait_frames(1);
  end
  fail($sformatf("channel %0d STATUS reads 0x%02h after %0d ticks, expected 0x%02h", channel, value, ticks, expected));
endtask

// Channel 1 through a knot error, a start, a resume and the end of its program
task automatic reads_during_turns();
  logic [31:0] knots[10];
  progress("registers of channel 1 read back to back through its turns, channel 0 running at zero feed");
  reg_write(GLOBAL_UNIT, 8'h04, 32'hFFFF_FFFF);
  push_still_program(0, 6000);
  host_flush();
  reg_write(0, 8'h00, 32'h1);
  reg_write(GLOBAL_UNIT, 8'h02, 32'h1);
  enable_cycle = host_last_take;

  // The error ends the turn after its first window read, so three starts
  // on a decreasing knot begin the rotation of reads on each register in turn
  for (int pass = 0; pass < 3; pass++) begin
    push_still_program(1, 5000, 32'h0250_0000);
    host_flush();
    reg_write(1, 8'h00, 32'h1);
    reads_through_tick(1, next_tick(READ_LEAD + 10), pass, $sformatf("knot error, pass %0d", pass), 32'h10, 32'h10);
  end

  // Start a line along X on 10 um steps, whose spans are 19,167, 10,833 and 10,000 nm long
  for (int index = 0; index < 10; index++) begin
    knots[index] = 32'h6000_0000 + 32'h0100_0000 * ((index < 3) ? 0 : index - 3);
    push_data(OP_KNOT, 1, knots[index]);
  end
  for (int point = 0; point < 7; point++) begin
    push_point(1, 200000 + 10000 * point, -5000);
  end
  push_segment(1, 32'd8000 << 16, 32'd4 << 7);
  host_flush();
  reg_write(1, 8'h00, 32'h1);
  reads_through_tick(1, next_tick(READ_LEAD + 10), 0, "start", 32'h10, 32'h01);

  // Resume on a segment of three ticks
  wait_status(1, 32'h05, 6);
  push_segment(1, 32'd4000 << 16, 32'd5 << 7);
  host_flush();
  reads_through_tick(1, next_tick(READ_LEAD + 10), 0, "resume", 32'h05, 32'h01);

  // Resume on a last segment that ends in the same tick
  wait_status(1, 32'h05, 6);
  push_segment(1, 32'd15000 << 16, (32'd6 << 7) | 32'h1);
  host_flush();
  reads_through_tick(1, next_tick(READ_LEAD + 10), 0, "resume to the end of the program", 32'h05, 32'h02);

  reg_write(0, 8'h00, 32'h0);
  wait_frames(1);
  reg_write(GLOBAL_UNIT, 8'h02, 32'h0);
endtask
