// Setpoint frame monitor and drive model

localparam int FRAME_WORDS = 32;
localparam int RESPONSE_WORDS = 2;
localparam int POSITION_WORDS = 30;

typedef enum int {DRIVE_ALWAYS, DRIVE_NEVER, DRIVE_RANDOM, DRIVE_PACED} drive_mode_t;

drive_mode_t drive_mode;
bit trace;
bit drive_manual;

// The drive ignores the port until the sixth CLK_HOST edge of power-up
bit sp_port_live;

// Half-word and frame assembly
logic [15:0] sp_low_half;
bit sp_have_low;
logic [31:0] sp_frame[$];
int sp_frame_length;
longint sp_beats;
bit sp_offer_pending;
logic [15:0] sp_offer_data;
realtime sp_offer_time;

// Framing by sp_valid
bit sp_low_seen;
bit sp_gap_due;
bit sp_fall_reported;
bit sp_resync;
logic [15:0] sp_resync_low;
realtime sp_frame_start;
int cut_frames;

// Tick frame bookkeeping
longint tick_frames;
logic [15:0] last_seq;
bit seq_known;
bit seq_gap_ok;
bit seq_restart_ok;
logic [31:0] last_frame[FRAME_WORDS];
int dropped_frames_seen;
int overflow_first_seq;
int junk_words;

// Model expectation
logic [31:0] exp_words[$];
int exp_by_seq[int];
bit case_active;
logic [15:0] case_seq_base;
int case_matched;
int case_last_seq;
logic [31:0] sticky_expect;
int starve_channel;
int starved_frames;

// Idle frames: after a stop, a reset or between cases
bit idle_tolerant;
bit idle_only;
bit idle_learn;
bit idle_reference_valid;
logic [31:0] idle_positions[POSITION_WORDS];
logic [31:0] idle_status_expect;
bit idle_status_check;

// Paced drive: one frame per 1,562.5 CLK_HOST cycles
int drive_credit;
int drive_countdown;
bit drive_long_period;
bit drive_underrun_check;

function automatic void sp_reset_assembly();
  sp_have_low = 1'b0;
  sp_frame.delete();
  sp_offer_pending = 1'b0;
  sp_low_seen = 1'b1;
  sp_gap_due = 1'b0;
  sp_fall_reported = 1'b0;
  sp_resync = 1'b0;
endfunction

// A frame or half-word that starts no later than the sixth CLK_HOST edge
// after a functional reset pin falls may be cut by that reset
function automatic bit reset_since(input realtime start);
  return !rst_core_n || !rst_host_n || start <= stop_edge_time;
endfunction

function automatic bit sp_in_frame();
  return sp_have_low || sp_frame.size() > 0;
endfunction

// Check framing at each edge
function automatic void sp_frame_sample();
  if (sp_valid !== 1'b1) begin
    if (sp_in_frame() && !sp_low_seen && !sp_fall_reported && !reset_since(sp_frame_start)) begin
      fail_repeated(0, $sformatf("sp_valid fell inside a frame after %0d half-words", 2 * sp_frame.size() + sp_have_low));
      sp_fall_reported = 1'b1;
    end
    sp_low_seen = 1'b1;
    sp_gap_due = 1'b0;
  end else if (sp_gap_due) begin
    fail_repeated(2, "sp_valid stayed high from the end of one frame into the next");
    sp_gap_due = 1'b0;
  end
endfunction

function automatic bit header_like(input logic [31:0] word);
  return (word[31:28] == 4'h1 && word[27:16] == 12'h000) || (word[31:28] == 4'h2 && word[15:0] == 16'h0000);
endfunction

// Take one half-word
function automatic void sp_take(input logic [15:0] data);
  sp_beats++;
  if (trace) begin
    progress($sformatf("setpoint beat 0x%04h", data));
  end

  // Hold the first half-word after a low cycle inside a frame until its pair shows what it is
  if (sp_low_seen) begin
    sp_low_seen = 1'b0;
    sp_fall_reported = 1'b0;
    if (sp_resync) begin
      sp_resync = 1'b0;
      sp_assemble(sp_resync_low);
    end
    if (sp_in_frame()) begin
      sp_resync = 1'b1;
      sp_resync_low = data;
      return;
    end
  end else if (sp_resync) begin
    sp_resync = 1'b0;
    if (header_like({data, sp_resync_low})) begin
      if (reset_since(sp_frame_start)) begin
        cut_frames++;
        progress($sformatf("frame cut by a reset after %0d half-words, discarded", 2 * sp_frame.size() + sp_have_low));
      end
      sp_have_low = 1'b0;
      sp_frame.delete();
    end else begin
      // Carry on with the frame, so that the checks of its contents still run
      fail_repeated(1, $sformatf("half-words 0x%04h 0x%04h after a low cycle of sp_valid open no frame header", sp_resync_low, data));
    end
    sp_assemble(sp_resync_low);
  end
  sp_assemble(data);
endfunction

function automatic void sp_assemble(input logic [15:0] data);
  logic [31:0] word;
  if (!sp_in_frame()) begin
    sp_frame_start = $realtime;
  end
  if (!sp_have_low) begin
    sp_low_half = data;
    sp_have_low = 1'b1;
    return;
  end
  sp_have_low = 1'b0;
  word = {data, sp_low_half};
  if (sp_frame.size() == 0) begin
    case (word[31:28])
      4'h1: sp_frame_length = FRAME_WORDS;
      4'h2: sp_frame_length = RESPONSE_WORDS;
      default: begin
        junk_words++;
        if (junk_words <= 3) begin
          fail($sformatf("setpoint word 0x%08h is no frame header", word));
        end else begin
          errors++;
        end
        return;
      end
    endcase
  end
  sp_frame.push_back(word);
  if (sp_frame.size() == sp_frame_length) begin
    sp_gap_due = 1'b1;
    if (trace) begin
      progress($sformatf("frame 0x%08h complete, %0d words", sp_frame[0], sp_frame_length));
    end
    if (sp_frame_length == FRAME_WORDS && drive_mode == DRIVE_PACED && drive_credit > 0) begin
      drive_credit--;
    end
    if (sp_frame_length == FRAME_WORDS) begin
      tick_frame_done();
    end else begin
      if (sp_frame[0][15:0] != 16'h0) begin
        fail($sformatf("response header 0x%08h has nonzero low bits", sp_frame[0]));
      end
      response_arrived(sp_frame[0][27:24], sp_frame[0][23:16], sp_frame[1]);
    end
    sp_frame.delete();
  end
endfunction

// A half-word offered and not taken must stay until it is taken
function automatic void sp_offer_check();
  if (sp_offer_pending && sp_data !== sp_offer_data) begin
    fail($sformatf("sp_data changed from 0x%04h before the half-word was taken", sp_offer_data));
  end
  if (!sp_offer_pending) begin
    sp_offer_time = $realtime;
  end
  sp_offer_pending = 1'b1;
  sp_offer_data = sp_data;
endfunction

function automatic void drive_update();
  if (drive_manual) begin
    return;
  end
  if (!sp_port_live) begin
    sp_ready = 1'b0;
    return;
  end
  case (drive_mode)
    DRIVE_ALWAYS: sp_ready = 1'b1;
    DRIVE_NEVER: sp_ready = 1'b0;
    DRIVE_RANDOM: sp_ready = ($urandom_range(3, 0) != 0);
    DRIVE_PACED: begin
      drive_countdown--;
      if (drive_countdown <= 0) begin
        drive_countdown = drive_long_period ? 1563 : 1562;
        drive_long_period = !drive_long_period;
        if (drive_underrun_check && drive_credit > 0) begin
          fail("drive found no frame for a whole tick");
        end
        drive_credit = 1;
        drive_underrun_check = 1'b1;
      end
      sp_ready = (drive_credit > 0) || (sp_frame.size() > 0 && sp_frame_length == RESPONSE_WORDS);
    end
    default: sp_ready = 1'b0;
  endcase
endfunction

task automatic drive_start_paced();
  drive_credit = 1;
  drive_countdown = 1562;
  drive_long_period = 1'b1;
  drive_underrun_check = 1'b0;
  drive_mode = DRIVE_PACED;
endtask

// Load NAME_in.hex, NAME_exp.hex and the frame count from NAME.txt
function automatic int read_hex(input string path, ref logic [31:0] values[$]);
  int fd;
  int count;
  string line;
  logic [31:0] value;
  values.delete();
  fd = $fopen(path, "r");
  if (fd == 0) begin
    fail($sformatf("cannot open %s", path));
    return 0;
  end
  count = $fgets(line, fd);
  while (count != 0) begin
    if ($sscanf(line, "%h", value) == 1) begin
      values.push_back(value);
    end
    count = $fgets(line, fd);
  end
  $fclose(fd);
  return values.size();
endfunction

function automatic int read_fact(input string path, input string key);
  int fd;
  int count;
  string line;
  string name;
  int value;
  fd = $fopen(path, "r");
  if (fd == 0) begin
    fail($sformatf("cannot open %s", path));
    return -1;
  end
  count = $fgets(line, fd);
  while (count != 0) begin
    if ($sscanf(line, "%s %d", name, value) == 2 && name == key) begin
      $fclose(fd);
      return value;
    end
    count = $fgets(line, fd);
  end
  $fclose(fd);
  fail($sformatf("%s has no fact %s", path, key));
  return -1;
endfunction

// Step bounds of a case, taken from its own stream and not from the model
// The specification states no bound on the chord of one tick, so a tick may
// move at most STEP_FACTOR V + STEP_SLACK nm, with V the largest commanded
// travel of the channel's descriptors. A tick that ends a zero-length
// segment moves nothing, so up to HOLD_TICKS ticks in a row may hold.
localparam real STEP_FACTOR = 2.0;
localparam real STEP_SLACK = 1.0;
localparam int HOLD_TICKS = 3;
localparam int CASE_KNOTS = 512;
localparam int CASE_SEGMENTS = 64;

bit step_bounds;
real travel_max[6];
real travel_min[6];
bit start_known[6];
real start_point[6][5];
logic [31:0] case_knots[6][CASE_KNOTS];
int knot_counts[6];
int segment_ends[6][CASE_SEGMENTS];
bit segment_last[6][CASE_SEGMENTS];
int segment_counts[6];
bit was_running[6];
int held_ticks[6];
int longest_hold[6];
real largest_step[6];
int step_reports[6];

function automatic real signed_real(input logic [31:0] value);
  return real'($signed(value));
endfunction

function automatic void learn_step_bounds();
  int position;
  int length;
  int unit;
  logic [3:0] opcode;
  logic [31:0] values[6];
  logic [31:0] scale[6];
  bit have_point[6];
  real travel;
  foreach (scale[channel]) begin
    scale[channel] = 32'h8000;
    have_point[channel] = 1'b0;
    knot_counts[channel] = 0;
    segment_counts[channel] = 0;
    travel_max[channel] = 0.0;
    travel_min[channel] = 0.0;
  end

  // Walk the packets of the stream
  position = 0;
  while (position < case_stream.size()) begin
    opcode = case_stream[position][15:12];
    unit = int'(case_stream[position][11:8]);
    length = packet_length(case_stream[position][15:0]);
    for (int i = 0; i < (length - 1) / 2 && i < 6; i++) begin
      values[i] = {case_stream[position + 2 * i + 2][15:0], case_stream[position + 2 * i + 1][15:0]};
    end
    if (unit < CHANNELS) begin
      if (opcode == OP_REG_WRITE && case_stream[position][7:0] == 8'h07) begin
        scale[unit] = {16'h0, values[0][15:0]};
      end else if (opcode == OP_KNOT && knot_counts[unit] < CASE_KNOTS) begin
        case_knots[unit][knot_counts[unit]] = values[0];
        knot_counts[unit]++;
      end else if (opcode == OP_SEGMENT && segment_counts[unit] < CASE_SEGMENTS) begin
        travel = real'(values[0]) * real'(scale[unit]) / 32768.0 / 65536.0;
        if (segment_counts[unit] == 0 || travel > travel_max[unit]) travel_max[unit] = travel;
        if (segment_counts[unit] == 0 || travel < travel_min[unit]) travel_min[unit] = travel;
        segment_ends[unit][segment_counts[unit]] = int'(values[1][15:7]);
        segment_last[unit][segment_counts[unit]] = values[1][0];
        segment_counts[unit]++;
      end else if (opcode == OP_CTRL_POINT && !have_point[unit]) begin
        have_point[unit] = 1'b1;
        for (int axis = 0; axis < 5; axis++) begin
          start_point[unit][axis] = signed_real(values[axis]) / (real'(values[5]) / 268435456.0);
        end
      end
    end
    position += length;
  end

  // A cubic with k1 = k2 = k3 starts exactly at P0
  foreach (travel_max[channel]) begin
    start_known[channel] = have_point[channel] && knot_counts[channel] > 3
                           && case_knots[channel][1] == case_knots[channel][3]
                           && case_knots[channel][2] == case_knots[channel][3];
    was_running[channel] = 1'b0;
    held_ticks[channel] = 0;
    longest_hold[channel] = 0;
    largest_step[channel] = 0.0;
    step_reports[channel] = 0;
  end
endfunction

function automatic void check_step_bounds(input logic [31:0] frame[FRAME_WORDS]);
  real reference[5];
  real distance;
  real bound;
  bit have_reference;
  string from;
  for (int channel = 0; channel < CHANNELS; channel++) begin
    if (!case_channels[channel] || !frame[31][channel]) begin
      was_running[channel] = 1'b0;
      held_ticks[channel] = 0;
      continue;
    end

    // Measure the chord from the last frame, or from P0 at the start
    have_reference = was_running[channel] || start_known[channel];
    for (int axis = 0; axis < 5; axis++) begin
      reference[axis] = was_running[channel] ? signed_real(last_frame[1 + 5 * channel + axis])
                                             : start_point[channel][axis];
    end
    if (have_reference) begin
      distance = 0.0;
      for (int axis = 0; axis < 5; axis++) begin
        distance += (signed_real(frame[1 + 5 * channel + axis]) - reference[axis]) ** 2;
      end
      distance = $sqrt(distance);
      bound = STEP_FACTOR * travel_max[channel] + STEP_SLACK;
      if (distance > largest_step[channel]) begin
        largest_step[channel] = distance;
      end
      if (distance > bound) begin
        step_reports[channel]++;
        from = was_running[channel] ? "the last frame" : "P0";
        if (step_reports[channel] <= 2) begin
          fail($sformatf("frame %0d: channel %0d moved %0.0f nm from %s in one tick, above %0.1f V + %0.0f = %0.1f nm",
                         frame[0][15:0], channel, distance, from, STEP_FACTOR, STEP_SLACK, bound));
        end else begin
          errors++;
        end
      end

      // Count ticks without motion while a descriptor commands at least 1 nm
      if (was_running[channel] && distance == 0.0 && travel_min[channel] >= 1.0) begin
        held_ticks[channel]++;
      end else begin
        held_ticks[channel] = 0;
      end
      if (held_ticks[channel] > longest_hold[channel]) begin
        longest_hold[channel] = held_ticks[channel];
      end
      if (held_ticks[channel] == HOLD_TICKS + 1) begin
        fail($sformatf("frame %0d: channel %0d running has held its position for %0d ticks, every V at least %0.1f nm",
                       frame[0][15:0], channel, held_ticks[channel], travel_min[channel]));
      end
    end
    was_running[channel] = 1'b1;
  end
endfunction

// A fact that only some cases carry: the text after its key, or an empty string
function automatic string read_optional(input string path, input string key);
  int fd;
  int count;
  string line;
  fd = $fopen(path, "r");
  if (fd == 0) begin
    fail($sformatf("cannot open %s", path));
    return "";
  end
  count = $fgets(line, fd);
  while (count != 0) begin
    if (line.len() > key.len() && line.substr(0, key.len()) == {key, " "}) begin
      $fclose(fd);
      return line.substr(key.len() + 1, line.len() - 1);
    end
    count = $fgets(line, fd);
  end
  $fclose(fd);
  return "";
endfunction

logic [31:0] case_stream[$];
logic [5:0] case_channels;
int case_cycles[3];
int prefill_channel;
logic [31:0] prefill_knot;

function automatic logic [5:0] read_channels(input string path);
  int fd;
  int count;
  string line;
  logic [5:0] mask;
  mask = 6'h00;
  fd = $fopen(path, "r");
  if (fd == 0) begin
    fail($sformatf("cannot open %s", path));
    return mask;
  end
  count = $fgets(line, fd);
  while (count != 0) begin
    // Channel numbers are single digits after the key
    if (line.len() > 9 && line.substr(0, 8) == "channels ") begin
      for (int i = 9; i < line.len(); i++) begin
        if (line[i] >= "0" && line[i] <= "5") begin
          mask[line[i] - "0"] = 1'b1;
        end
      end
    end
    count = $fgets(line, fd);
  end
  $fclose(fd);
  if (mask == 6'h00) begin
    fail($sformatf("%s names no channels", path));
  end
  return mask;
endfunction

// Model's step, channel and tick cycles at the bench's lane count, -1 where the case gives none
function automatic void read_case_cycles(input string path);
  int fd;
  int count;
  string line;
  int lane_count;
  int step;
  int channel;
  int tick;
  foreach (case_cycles[i]) case_cycles[i] = -1;
  fd = $fopen(path, "r");
  if (fd == 0) begin
    fail($sformatf("cannot open %s", path));
    return;
  end
  count = $fgets(line, fd);
  while (count != 0) begin
    if ($sscanf(line, "lanes %d step_cycles %d channel_cycles %d tick_cycles %d", lane_count, step, channel, tick) == 4
        && lane_count == lanes) begin
      case_cycles[0] = step;
      case_cycles[1] = channel;
      case_cycles[2] = tick;
    end
    count = $fgets(line, fd);
  end
  $fclose(fd);
endfunction

function automatic int load_case(input string name);
  string base;
  int frames;
  base = {"tests/cases/", name};
  void'(read_hex({base, "_in.hex"}, case_stream));
  void'(read_hex({base, "_exp.hex"}, exp_words));
  frames = read_fact({base, ".txt"}, "frames");
  if (frames <= 0 || exp_words.size() != frames * FRAME_WORDS) begin
    fail($sformatf("case %s: %0d expected words for %0d frames", name, exp_words.size(), frames));
    return 0;
  end
  if (case_stream.size() != read_fact({base, ".txt"}, "host_words")) begin
    fail($sformatf("case %s: host word count differs from its facts", name));
  end
  case_channels = read_channels({base, ".txt"});
  read_case_cycles({base, ".txt"});
  prefill_channel = -1;
  if ($sscanf(read_optional({base, ".txt"}, "prefill_knots"), "%d %h", prefill_channel, prefill_knot) != 2) begin
    prefill_channel = -1;
  end
  step_bounds = read_optional({base, ".txt"}, "step_bounds") != "";
  if (step_bounds) begin
    learn_step_bounds();
  end
  exp_by_seq.delete();
  for (int frame = 0; frame < frames; frame++) begin
    exp_by_seq[int'(exp_words[frame * FRAME_WORDS][15:0])] = frame;
  end
  case_last_seq = int'(exp_words[(frames - 1) * FRAME_WORDS][15:0]);
  progress($sformatf("case %s: %0d host words, %0d frames", name, case_stream.size(), frames));
  return frames;
endfunction

function automatic logic [31:0] exp_word(input int frame, input int word);
  return exp_words[frame * FRAME_WORDS + word];
endfunction

function automatic bit frame_is_idle(input logic [31:0] frame[FRAME_WORDS]);
  return frame[31][5:0] == 6'h00 && frame[31][13:8] == 6'h00;
endfunction

// Held positions must be ones that the model reached
function automatic bit position_in_model(input int channel, input logic [31:0] frame[FRAME_WORDS]);
  int frames;
  bit all_zero;
  frames = exp_words.size() / FRAME_WORDS;
  all_zero = 1'b1;
  for (int axis = 0; axis < 5; axis++) begin
    if (frame[1 + 5 * channel + axis] != 32'h0) begin
      all_zero = 1'b0;
    end
  end
  if (all_zero) begin
    return 1'b1;
  end
  for (int index = 0; index < frames; index++) begin
    bit same;
    same = 1'b1;
    for (int axis = 0; axis < 5; axis++) begin
      if (exp_word(index, 1 + 5 * channel + axis) != frame[1 + 5 * channel + axis]) begin
        same = 1'b0;
      end
    end
    if (same) begin
      return 1'b1;
    end
  end
  return 1'b0;
endfunction

function automatic bit check_idle_frame(input logic [31:0] frame[FRAME_WORDS], input bit report);
  bit good;
  good = 1'b1;
  if (!frame_is_idle(frame)) begin
    if (report) begin
      fail($sformatf("frame %0d: status 0x%08h shows a running channel where all must be idle",
                     frame[0][15:0], frame[31]));
    end
    return 1'b0;
  end
  if (idle_status_check && frame[31] != idle_status_expect) begin
    if (report) begin
      fail($sformatf("frame %0d: idle status 0x%08h, expected 0x%08h", frame[0][15:0], frame[31], idle_status_expect));
    end
    good = 1'b0;
  end
  if (!idle_reference_valid && idle_learn) begin
    for (int word = 0; word < POSITION_WORDS; word++) begin
      idle_positions[word] = frame[1 + word];
    end
    idle_reference_valid = 1'b1;
    for (int channel = 0; channel < 6; channel++) begin
      if (case_active && !position_in_model(channel, frame)) begin
        fail($sformatf("frame %0d: channel %0d holds a position that the model never reached",
                       frame[0][15:0], channel));
        good = 1'b0;
      end
    end
  end
  if (idle_reference_valid) begin
    for (int word = 0; word < POSITION_WORDS; word++) begin
      if (frame[1 + word] != idle_positions[word]) begin
        if (report) begin
          fail($sformatf("frame %0d word %0d: idle position 0x%08h, expected 0x%08h",
                         frame[0][15:0], 1 + word, frame[1 + word], idle_positions[word]));
        end
        good = 1'b0;
      end
    end
  end
  return good;
endfunction

// Compare one frame with the model; returns the number of differing words
function automatic int compare_with_model(input logic [31:0] frame[FRAME_WORDS], input int index, input bit report);
  int errors;
  logic [31:0] expected;
  errors = 0;
  for (int word = 1; word < FRAME_WORDS; word++) begin
    logic [31:0] mask;
    expected = exp_word(index, word);
    mask = 32'hFFFF_FFFF;
    if (word == FRAME_WORDS - 1) begin
      expected = expected | sticky_expect;
      for (int channel = 0; channel < 6; channel++) begin
        if (!case_channels[channel]) begin
          mask[channel] = 1'b0;
          mask[8 + channel] = 1'b0;
          mask[16 + channel] = 1'b0;
        end
      end
    end else if (!case_channels[(word - 1) / 5]) begin
      // Channels outside the case hold whatever position they had
      expected = last_frame[word];
    end
    if ((frame[word] & mask) !== (expected & mask)) begin
      if (report && errors < 4) begin
        fail($sformatf("frame %0d (model frame %0d) word %0d: 0x%08h, model 0x%08h",
                       frame[0][15:0], index, word, frame[word], expected));
      end
      errors++;
    end
  end
  return errors;
endfunction

function automatic void tick_frame_done();
  logic [31:0] frame[FRAME_WORDS];
  logic [15:0] seq;
  logic [15:0] step;
  int index;
  bit starved;
  foreach (frame[i]) begin
    frame[i] = sp_frame[i];
  end
  seq = frame[0][15:0];
  tick_frames++;

  // Check the header and the sequence
  if (frame[0][27:16] != 12'h000) begin
    fail($sformatf("tick header 0x%08h has nonzero bits 27:16", frame[0]));
  end
  if ((frame[31] & 32'hFCC0_C0C0) != 32'h0) begin
    fail($sformatf("frame %0d: status 0x%08h has reserved bits set", seq, frame[31]));
  end
  step = seq - last_seq;
  if (seq_known && step != 16'd1) begin
    if (seq_restart_ok) begin
      progress($sformatf("sequence restarts at %0d after %0d", seq, last_seq));
    end else if (seq_gap_ok && step != 16'd0 && step < 16'h8000) begin
      dropped_frames_seen += int'(step) - 1;
      progress($sformatf("sequence gap from %0d to %0d", last_seq, seq));
    end else begin
      fail($sformatf("frame sequence %0d follows %0d", seq, last_seq));
    end
  end
  seq_restart_ok = 1'b0;
  if (frame[31][24] && overflow_first_seq < 0) begin
    overflow_first_seq = int'(seq);
  end
  last_seq = seq;
  seq_known = 1'b1;

  if (case_active && step_bounds) begin
    check_step_bounds(frame);
  end

  // Compare with the model, or with the held positions
  if (case_active) begin
    index = -1;
    starved = 1'b0;
    if (starve_channel >= 0 && frame[31][8 + starve_channel] && frame[31][starve_channel]) begin
      starved = 1'b1;
      starved_frames++;
      case_seq_base = case_seq_base + 16'd1;
      for (int axis = 0; axis < 5; axis++) begin
        if (frame[1 + 5 * starve_channel + axis] != last_frame[1 + 5 * starve_channel + axis]) begin
          fail($sformatf("frame %0d: starved channel %0d moved on axis %0d", seq, starve_channel, axis));
        end
      end
    end
    if (!starved && exp_by_seq.exists(int'(seq - case_seq_base))) begin
      index = exp_by_seq[int'(seq - case_seq_base)];
    end
    if (!starved && idle_only) begin
      void'(check_idle_frame(frame, 1'b1));
    end else if (!starved && index >= 0) begin
      if (idle_tolerant) begin
        if (compare_with_model(frame, index, 1'b0) == 0) begin
          case_matched++;
        end else if (check_idle_frame(frame, 1'b1)) begin
          idle_only = 1'b1;
        end
      end else if (compare_with_model(frame, index, 1'b1) == 0) begin
        case_matched++;
      end
    end else if (!starved && idle_tolerant) begin
      if (check_idle_frame(frame, 1'b1)) begin
        idle_only = 1'b1;
      end
    end
  end else if (idle_only) begin
    void'(check_idle_frame(frame, 1'b1));
  end
  foreach (frame[i]) begin
    last_frame[i] = frame[i];
  end
endfunction

// Begin checking frames against the loaded case
function automatic void expect_case(input logic [15:0] seq_base);
  case_seq_base = seq_base;
  case_matched = 0;
  case_active = 1'b1;
  idle_only = 1'b0;
  idle_tolerant = 1'b0;
  idle_learn = 1'b0;
  idle_reference_valid = 1'b0;
  starved_frames = 0;
endfunction

function automatic void expect_idle(input bit learn, input bit zero);
  idle_only = 1'b1;
  idle_learn = learn;
  idle_reference_valid = zero;
  foreach (idle_positions[i]) begin
    idle_positions[i] = 32'h0;
  end
endfunction
