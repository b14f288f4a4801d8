// Channel sequencer

module chan_seq (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          link_stop,

  // Register handshake from the host port
  input  wire          reg_req_toggle,
  input  wire [3:0]    reg_unit,
  input  wire [7:0]    reg_addr,
  input  wire          reg_write,
  input  wire [31:0]   reg_wdata,
  output logic         reg_ack_toggle,
  output logic [31:0]  reg_rdata,

  // Servo tick
  input  wire          tick_toggle,
  input  wire [15:0]   tick_seq,

  // Ring pointers
  input  wire [59:0]   knot_wr_gray,
  input  wire [59:0]   cp_wr_gray,
  input  wire [53:0]   seg_wr_gray,
  output logic [59:0]  knot_rd_gray,
  output logic [59:0]  cp_rd_gray,
  output logic [53:0]  seg_rd_gray,
  input  wire [5:0]    ring_error_toggle,

  // Channel levels
  output wire [5:0]    chan_running,
  output wire [5:0]    chan_done,
  output wire [5:0]    chan_starved,
  output wire [5:0]    chan_error,

  // Setpoint buffer pointers
  input  wire [3:0]    sp_rd_gray,
  output logic [3:0]   sp_wr_gray,
  output logic         sp_overflow_toggle,

  // Memory BIST
  input  wire          bist_active,
  input  wire          bist_clear,
  output logic         channels_busy,
  output logic         seq_idle,
  output logic         rings_settled,

  // Curve evaluator
  output logic         eval_start,
  output logic [31:0]  eval_u,
  output logic [9:0]   eval_span,
  output logic [8:0]   eval_knot_slot,
  output logic [8:0]   eval_cp_slot,
  output logic [8:0]   eval_knot_base,
  output logic [9:0]   eval_knot_len,
  output logic [8:0]   eval_cp_base,
  output logic [9:0]   eval_cp_len,
  output logic         eval_second,
  input  wire          eval_done,
  input  wire          eval_error,
  input  wire [9:0]    eval_span_out,
  input  wire [8:0]    eval_knot_slot_out,
  input  wire [8:0]    eval_cp_slot_out,
  input  wire [31:0]   eval_h,
  input  wire [239:0]  eval_c,
  input  wire [239:0]  eval_d1,
  input  wire [239:0]  eval_d2,
  input  wire          eval_busy,

  // Memories
  output logic         cs_knot_en,
  output logic [8:0]   cs_knot_addr,
  input  wire [31:0]   knot_rdata,
  output logic         seg_en,
  output logic [7:0]   seg_addr,
  input  wire [31:0]   seg0_rdata,
  input  wire [31:0]   seg1_rdata,
  output logic         sp_en,
  output logic [7:0]   sp_addr,
  output logic [31:0]  sp_wdata
);

  typedef enum logic [3:0] {
    IDLE,
    CH_BEGIN,
    START_READ,
    EVAL_START,
    EVAL_WAIT,
    ARITH,
    FINISH_ERROR,
    WRITE,
    STATUS
  } state_t;

  // Gray code helpers
  function automatic logic [9:0] to_gray(input logic [9:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [9:0] from_gray(input logic [9:0] value);
    logic [9:0] result;
    result[9] = value[9];
    for (int bit_index = 8; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

  // Ring slot arithmetic, n never above the ring length
  function automatic logic [8:0] slot_add(input logic [8:0] slot, input logic [9:0] n,
                                          input logic [8:0] base, input logic [9:0] length);
    logic [10:0] sum;
    sum = {2'd0, slot} + {1'd0, n};
    if (sum >= {2'd0, base} + {1'd0, length}) begin
      sum = sum - {1'd0, length};
    end
    return sum[8:0];
  endfunction

  // Synchronizers for the crossings
  logic [59:0] knot_wr_sync;
  logic [59:0] cp_wr_sync;
  logic [53:0] seg_wr_sync;
  logic [3:0]  sp_rd_sync;
  logic        tick_sync;
  logic        reg_req_sync;

  for (genvar index = 0; index < 60; index++) begin : g_sync_knot
    sync_bit u_sync_knot (.clk(clk), .rst_n(rst_n), .d(knot_wr_gray[index]), .q(knot_wr_sync[index]));
    sync_bit u_sync_cp (.clk(clk), .rst_n(rst_n), .d(cp_wr_gray[index]), .q(cp_wr_sync[index]));
  end

  for (genvar index = 0; index < 54; index++) begin : g_sync_seg
    sync_bit u_sync_seg (.clk(clk), .rst_n(rst_n), .d(seg_wr_gray[index]), .q(seg_wr_sync[index]));
  end

  for (genvar index = 0; index < 4; index++) begin : g_sync_sp
    sync_bit u_sync_sp (.clk(clk), .rst_n(rst_n), .d(sp_rd_gray[index]), .q(sp_rd_sync[index]));
  end

  sync_bit u_sync_tick (.clk(clk), .rst_n(rst_n), .d(tick_toggle), .q(tick_sync));

  logic [5:0] ring_error_sync;

  for (genvar index = 0; index < 6; index++) begin : g_sync_ring_error
    sync_bit u_sync_ring_error (.clk(clk), .rst_n(rst_n), .d(ring_error_toggle[index]), .q(ring_error_sync[index]));
  end
  sync_bit u_sync_reg (.clk(clk), .rst_n(rst_n), .d(reg_req_toggle), .q(reg_req_sync));

  // Capture the held request fields once the toggle has crossed
  // The host port holds them until the acknowledge returns, so they are
  // taken here with no logic in front, and every decode reads the copies.
  // The request is served a cycle after the capture, once the decoded range
  // checks and read data below have been registered from the copies.
  logic        reg_req_seen;
  logic        reg_req_ready;
  logic [3:0]  reg_unit_q;
  logic [7:0]  reg_addr_q;
  logic        reg_write_q;
  logic [31:0] reg_wdata_q;

  logic reg_capture;

  assign reg_capture = !link_stop && reg_req_sync != reg_req_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_req_seen <= 1'b0;
      reg_req_ready <= 1'b0;
    end else if (link_stop) begin
      reg_req_seen <= 1'b0;
      reg_req_ready <= 1'b0;
    end else if (reg_capture) begin
      reg_req_seen <= reg_req_sync;
    end else begin
      reg_req_ready <= reg_req_seen;
    end
  end

  wire request_clock;

  clock_gate u_request_gate (
    .clk(clk),
    .enable(reg_capture),
    .test_enable(scan_en),
    .gated_clk(request_clock)
  );

  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      reg_unit_q <= 4'd0;
      reg_addr_q <= 8'd0;
      reg_write_q <= 1'b0;
      reg_wdata_q <= 32'd0;
    end else begin
      reg_unit_q <= reg_unit;
      reg_addr_q <= reg_addr;
      reg_write_q <= reg_write;
      reg_wdata_q <= reg_wdata;
    end
  end

  // Decode the write counts to binary in their own stage
  logic [9:0] knot_wr_count [6];
  logic [9:0] cp_wr_count [6];
  logic [8:0] seg_wr_count [6];
  logic [3:0] sp_rd_count;

  for (genvar index = 0; index < 6; index++) begin : g_decode
    logic [9:0] seg_wide;

    assign seg_wide = from_gray({1'b0, seg_wr_sync[9 * index +: 9]});

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        knot_wr_count[index] <= 10'd0;
        cp_wr_count[index] <= 10'd0;
        seg_wr_count[index] <= 9'd0;
      end else if (link_stop) begin
        knot_wr_count[index] <= 10'd0;
        cp_wr_count[index] <= 10'd0;
        seg_wr_count[index] <= 9'd0;
      end else begin
        knot_wr_count[index] <= from_gray(knot_wr_sync[10 * index +: 10]);
        cp_wr_count[index] <= from_gray(cp_wr_sync[10 * index +: 10]);
        seg_wr_count[index] <= seg_wide[8:0];
      end
    end
  end

  logic [9:0] sp_rd_wide;

  assign sp_rd_wide = from_gray({6'd0, sp_rd_sync});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_rd_count <= 4'd0;
    end else if (link_stop) begin
      sp_rd_count <= 4'd0;
    end else begin
      sp_rd_count <= sp_rd_wide[3:0];
    end
  end

  // Per-channel state
  logic        running [6];
  logic        start_pending [6];
  logic        stop_pending [6];
  logic        done [6];
  logic        starved [6];
  logic        knot_error [6];
  logic        ring_error [6];
  logic        write_refused [6];
  logic [8:0]  knot_rd_slot [6];
  logic [8:0]  cp_rd_slot [6];
  logic [7:0]  seg_rd_slot [6];

  // Arrays whose words load on clocks of their own are packed, because
  // synthesis cannot map such a memory
  logic [5:0][9:0]   knot_rd_count;
  logic [5:0][9:0]   cp_rd_count;
  logic [5:0][8:0]   seg_rd_count;
  logic [5:0][31:0]  chan_u;
  logic [5:0][9:0]   chan_span;
  logic [5:0][8:0]   chan_knot_slot;
  logic [5:0][8:0]   chan_cp_slot;
  logic [5:0][9:0]   knot_first;
  logic [5:0][9:0]   cp_first;
  logic [5:0][8:0]   knot_base;
  logic [5:0][9:0]   knot_length;
  logic [5:0][8:0]   cp_base;
  logic [5:0][9:0]   cp_length;
  logic [5:0][7:0]   seg_base;
  logic [5:0][8:0]   seg_length;
  logic [5:0][15:0]  feed_scale;
  logic [29:0][31:0] position;
  logic [4:0]        position_turn;

  // Register every level that the host side synchronizes
  logic [5:0] starved_level;
  logic [5:0] error_level;

  for (genvar index = 0; index < 6; index++) begin : g_levels
    assign chan_running[index] = running[index];
    assign chan_done[index] = done[index];
    assign chan_starved[index] = starved_level[index];
    assign chan_error[index] = error_level[index];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        starved_level[index] <= 1'b0;
        error_level[index] <= 1'b0;
      end else begin
        starved_level[index] <= starved[index] & running[index];
        error_level[index] <= knot_error[index] | ring_error[index];
      end
    end
  end

  // Busy channels refuse a memory test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channels_busy <= 1'b0;
    end else begin
      channels_busy <= 1'b0;
      for (int index = 0; index < 6; index++) begin
        if (running[index] || start_pending[index]) begin
          channels_busy <= 1'b1;
        end
      end
    end
  end

  // Counts already sent to the host
  logic [9:0] knot_sent_count [6];
  logic [9:0] cp_sent_count [6];
  logic [8:0] seg_sent_count [6];

  // Step each release pointer one Gray code toward its count
  // A release of several entries reaches the host over several cycles. This
  // only frees ring space later, and the pointer comes straight from a flop.
  // A binary copy of each pointer is kept beside it, so no Gray decoder sits
  // in front of a compare.
  logic [17:0] release_moving;

  for (genvar index = 0; index < 6; index++) begin : g_release
    logic [9:0] knot_sent;
    logic [9:0] cp_sent;
    logic [8:0] seg_sent;
    logic [9:0] knot_following;
    logic [9:0] cp_following;
    logic [9:0] seg_following;

    assign knot_following = to_gray(knot_sent + 10'd1);
    assign cp_following = to_gray(cp_sent + 10'd1);
    assign seg_following = to_gray({1'b0, seg_sent + 9'd1});
    assign knot_sent_count[index] = knot_sent;
    assign cp_sent_count[index] = cp_sent;
    assign seg_sent_count[index] = seg_sent;
    assign release_moving[3 * index] = knot_sent != knot_rd_count[index];
    assign release_moving[3 * index + 1] = cp_sent != cp_rd_count[index];
    assign release_moving[3 * index + 2] = seg_sent != seg_rd_count[index];

    wire knot_release_clock;
    wire cp_release_clock;
    wire seg_release_clock;

    clock_gate u_knot_release_gate (
      .clk(clk),
      .enable(link_stop || release_moving[3 * index]),
      .test_enable(scan_en),
      .gated_clk(knot_release_clock)
    );

    clock_gate u_cp_release_gate (
      .clk(clk),
      .enable(link_stop || release_moving[3 * index + 1]),
      .test_enable(scan_en),
      .gated_clk(cp_release_clock)
    );

    clock_gate u_seg_release_gate (
      .clk(clk),
      .enable(link_stop || release_moving[3 * index + 2]),
      .test_enable(scan_en),
      .gated_clk(seg_release_clock)
    );

    always_ff @(posedge knot_release_clock or negedge rst_n) begin
      if (!rst_n) begin
        knot_sent <= 10'd0;
        knot_rd_gray[10 * index +: 10] <= 10'd0;
      end else if (link_stop) begin
        knot_sent <= 10'd0;
        knot_rd_gray[10 * index +: 10] <= 10'd0;
      end else begin
        knot_gray_step: assert (scan_en || $countones(knot_rd_gray[10 * index +: 10] ^ knot_following) == 1);
        knot_sent <= knot_sent + 10'd1;
        knot_rd_gray[10 * index +: 10] <= knot_following;
      end
    end

    always_ff @(posedge cp_release_clock or negedge rst_n) begin
      if (!rst_n) begin
        cp_sent <= 10'd0;
        cp_rd_gray[10 * index +: 10] <= 10'd0;
      end else if (link_stop) begin
        cp_sent <= 10'd0;
        cp_rd_gray[10 * index +: 10] <= 10'd0;
      end else begin
        cp_gray_step: assert (scan_en || $countones(cp_rd_gray[10 * index +: 10] ^ cp_following) == 1);
        cp_sent <= cp_sent + 10'd1;
        cp_rd_gray[10 * index +: 10] <= cp_following;
      end
    end

    always_ff @(posedge seg_release_clock or negedge rst_n) begin
      if (!rst_n) begin
        seg_sent <= 9'd0;
        seg_rd_gray[9 * index +: 9] <= 9'd0;
      end else if (link_stop) begin
        seg_sent <= 9'd0;
        seg_rd_gray[9 * index +: 9] <= 9'd0;
      end else begin
        seg_gray_step: assert (scan_en || $countones(seg_rd_gray[9 * index +: 9] ^ seg_following[8:0]) == 1);
        seg_sent <= seg_sent + 9'd1;
        seg_rd_gray[9 * index +: 9] <= seg_following[8:0];
      end
    end
  end

  // Sequencer registers
  state_t      state;
  logic [2:0]  channel;
  logic [6:0]  step;
  logic [2:0]  word;
  logic        taylor;
  logic        starting;
  logic [1:0]  correction;
  logic        first_wait;
  logic        writing;
  logic        tick_seen;
  logic        tick_pending;
  logic [3:0]  sp_wr_count;
  logic        overflow;
  logic        bist_lost;
  logic [5:0]  ring_error_seen;

  // Working registers of the channel in progress
  logic [31:0]        u_start;
  logic [31:0]        offset;
  logic [31:0]        remaining;
  logic [31:0]        command;
  logic [31:0]        feed;
  logic [15:0]        tolerance;
  logic               last_segment;
  logic [8:0]         end_slot;
  logic [9:0]         work_span;
  logic [8:0]         work_knot_slot;
  logic [8:0]         work_cp_slot;
  logic [47:0]        previous [5];
  logic signed [5:0]  shift1;
  logic signed [5:0]  shift2;
  logic [65:0]        sum1;
  logic [65:0]        sum2;
  logic [65:0]        sum3;
  logic [23:0]        root_s;
  logic [23:0]        v_mantissa;
  logic signed [9:0]  v_exponent;
  logic [23:0]        s_mantissa;
  logic signed [9:0]  s_exponent;
  logic [23:0]        p_mantissa;
  logic signed [9:0]  p_exponent;
  logic               p_negative;
  logic [23:0]        x_c_mantissa;
  logic signed [9:0]  x_c_exponent;
  logic [23:0]        k_mantissa;
  logic signed [9:0]  k_exponent;
  logic [23:0]        x_mantissa;
  logic signed [9:0]  x_exponent;
  logic signed [33:0] factor;
  logic signed [9:0]  xh_exponent;
  logic [23:0]        h_mantissa;
  logic signed [9:0]  h_exponent;
  logic signed [9:0]  projection_exponent;
  logic               projection_negative;
  logic [65:0]        error_magnitude;
  logic               error_negative;
  logic               error_positive;
  logic               error_within;
  logic [8:0]         end_index;
  logic [23:0]        error_mantissa;
  logic signed [9:0]  error_exponent;
  logic               end_behind;
  logic signed [9:0]  travel_exponent;
  logic               error_near;
  logic               projection_zero;
  logic               power_scale;
  logic signed [7:0]  power_shift;

  // Measurement
  logic [15:0] step_counter;
  logic [15:0] channel_counter;
  logic [15:0] tick_counter;
  logic [15:0] step_longest;
  logic [15:0] channel_longest;
  logic [15:0] tick_longest;

  // Arithmetic step in progress
  // Step 0 is the cycle after the evaluator's done pulse. The done cycle only
  // registers the vector shifts and selects the first operands, so the first
  // prepared operand can be issued at step 1.
  logic       arith_active;
  logic [6:0] arith_step;
  logic       plan_valid;
  logic [6:0] plan_step;
  logic [6:0] prep_step;

  assign arith_active = state == ARITH;
  assign arith_step = arith_active ? step : 7'd0;
  assign plan_valid = arith_active || state == EVAL_WAIT;
  assign plan_step = arith_active ? step + 7'd1 : 7'd0;

  // Issue step of the operands whose axis is selected in the next cycle
  always_comb begin
    if (arith_active) begin
      prep_step = step + 7'd3;
    end else if (state == EVAL_WAIT && eval_done) begin
      prep_step = 7'd2;
    end else begin
      prep_step = 7'd1;
    end
  end

  logic [2:0] prep_axis_next;

  always_comb begin
    prep_axis_next = 3'd0;
    if (taylor) begin
      if (prep_step >= 7'd11 && prep_step <= 7'd15) begin
        prep_axis_next = 3'(prep_step - 7'd11);
      end else if (prep_step >= 7'd6 && prep_step <= 7'd10) begin
        prep_axis_next = 3'(prep_step - 7'd6);
      end else if (prep_step >= 7'd1 && prep_step <= 7'd5) begin
        prep_axis_next = 3'(prep_step - 7'd1);
      end
    end else begin
      if (prep_step >= 7'd6 && prep_step <= 7'd10) begin
        prep_axis_next = 3'(prep_step - 7'd6);
      end else if (prep_step >= 7'd1 && prep_step <= 7'd5) begin
        prep_axis_next = 3'(prep_step - 7'd1);
      end
    end
  end

  // Select one axis of the evaluator outputs
  logic [4:0]         prep_axis;
  logic               prep_second;
  logic signed [47:0] d1_component;
  logic signed [47:0] d2_component;
  logic signed [47:0] c_component;
  logic signed [47:0] previous_component;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_axis <= 5'd1;
      prep_second <= 1'b0;
    end else begin
      prep_axis <= 5'd1 << prep_axis_next;
      prep_second <= taylor && prep_step >= 7'd6 && prep_step <= 7'd10;
    end
  end

  always_comb begin
    d1_component = 48'sd0;
    d2_component = 48'sd0;
    c_component = 48'sd0;
    previous_component = 48'sd0;
    for (int index = 0; index < 5; index++) begin
      d1_component = d1_component | (eval_d1[48 * index +: 48] & {48{prep_axis[index]}});
      d2_component = d2_component | (eval_d2[48 * index +: 48] & {48{prep_axis[index]}});
      c_component = c_component | (eval_c[48 * index +: 48] & {48{prep_axis[index]}});
      previous_component = previous_component | (previous[index] & {48{prep_axis[index]}});
    end
  end

  // Hold the selected components for a cycle
  // The evaluator outputs arrive from the far side of the core, so they are
  // registered after the axis select and before any arithmetic. The Taylor
  // step needs C' and C'', a correction C' and the chord, so C'' and C share
  // one register.
  logic signed [47:0] held_d1;
  logic signed [47:0] held_other;
  logic signed [47:0] held_previous;
  logic               held_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_d1 <= 48'sd0;
      held_other <= 48'sd0;
      held_previous <= 48'sd0;
      held_second <= 1'b0;
    end else begin
      held_d1 <= d1_component;
      held_other <= taylor ? d2_component : c_component;
      held_previous <= previous_component;
      held_second <= prep_second;
    end
  end

  // Normalized derivative and chord components of one axis
  logic signed [32:0] d1_scaled;
  logic signed [32:0] d2_scaled;
  logic signed [48:0] chord_difference;
  logic signed [48:0] chord_eighth;
  logic signed [32:0] prep_a;
  logic signed [32:0] prep_b;
  logic               prep_above;
  logic               prep_below;
  logic signed [32:0] prep_value;

  function automatic logic signed [32:0] normalize_component(input logic signed [47:0] value,
                                                             input logic signed [5:0] amount);
    logic signed [76:0] wide;
    wide = $signed({value, 29'd0}) >>> (7'(amount) + 7'd29);
    return wide[32:0];
  endfunction

  assign d1_scaled = normalize_component(held_d1, shift1);
  assign d2_scaled = normalize_component(held_other, shift2);
  assign chord_difference = 49'(held_other) - 49'(held_previous);
  assign chord_eighth = chord_difference >>> 3;

  // Register the operands a cycle before their issue
  // The chord is registered with its range flags and limited on its way to
  // the multiplier, which keeps the wide limit select off the subtraction.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_a <= 33'sd0;
      prep_b <= 33'sd0;
      prep_above <= 1'b0;
      prep_below <= 1'b0;
    end else begin
      if (!taylor) begin
        prep_a <= 33'(chord_eighth);
      end else if (held_second) begin
        prep_a <= d2_scaled;
      end else begin
        prep_a <= d1_scaled;
      end
      prep_b <= taylor ? d2_scaled : d1_scaled;
      prep_above <= !taylor && chord_eighth > 49'sd1073741823;
      prep_below <= !taylor && chord_eighth < -49'sd1073741824;
    end
  end

  // Limit the chord to [-2^30, 2^30 - 1]
  always_comb begin
    if (prep_above) begin
      prep_value = 33'sd1073741823;
    end else if (prep_below) begin
      prep_value = -33'sd1073741824;
    end else begin
      prep_value = prep_a;
    end
  end

  // Scale of the derivative vectors, straight from the evaluator outputs
  logic [47:0]       envelope1;
  logic [47:0]       envelope2;
  logic [7:0]        top1;
  logic [7:0]        top2;
  logic signed [5:0] shift1_next;
  logic signed [5:0] shift2_next;

  always_comb begin
    envelope1 = 48'd0;
    envelope2 = 48'd0;
    for (int index = 0; index < 5; index++) begin
      envelope1 = envelope1 | (eval_d1[48 * index +: 48] ^ {48{eval_d1[48 * index + 47]}});
      envelope2 = envelope2 | (eval_d2[48 * index +: 48] ^ {48{eval_d2[48 * index + 47]}});
    end
  end

  assign top1 = arith_pkg::top_bit({80'd0, envelope1});
  assign top2 = arith_pkg::top_bit({80'd0, envelope2});
  assign shift1_next = top1[7] ? 6'($signed({1'b0, top1[6:0]}) - 8'sd28) : -6'sd29;
  assign shift2_next = top2[7] ? 6'($signed({1'b0, top2[6:0]}) - 8'sd28) : -6'sd29;

  // Shared units
  logic               mul_issue;
  logic [32:0]        mul_a;
  logic [32:0]        mul_b;
  logic [65:0]        mul_product;
  logic               unit_a_start;
  logic               unit_a_root;
  logic [47:0]        unit_a_operand;
  logic [23:0]        unit_a_divisor;
  logic [23:0]        unit_a_result;
  logic               unit_b_start;
  logic               unit_b_root;
  logic               unit_b_short;
  logic [47:0]        unit_b_operand;
  logic [23:0]        unit_b_divisor;
  logic [23:0]        unit_b_result;
  logic [65:0]        norm_value;
  logic [23:0]        norm_mantissa;
  logic signed [7:0]  norm_exponent;

  logic               limited;
  logic [15:0]        x_root;
  logic signed [9:0]  root_exponent;
  logic [31:0]        travel;
  logic signed [9:0]  travel_shift;
  logic [33:0]        scaled;
  logic [33:0]        scaled_q;

  step_math u_step_math (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .mul_issue(mul_issue),
    .mul_a(mul_a),
    .mul_b(mul_b),
    .mul_product(mul_product),
    .unit_a_start(unit_a_start),
    .unit_a_root(unit_a_root),
    .unit_a_short(1'b0),
    .unit_a_operand(unit_a_operand),
    .unit_a_divisor(unit_a_divisor),
    .unit_a_result(unit_a_result),
    .unit_b_start(unit_b_start),
    .unit_b_root(unit_b_root),
    .unit_b_short(unit_b_short),
    .unit_b_operand(unit_b_operand),
    .unit_b_divisor(unit_b_divisor),
    .unit_b_result(unit_b_result),
    .norm_value(norm_value),
    .norm_mantissa(norm_mantissa),
    .norm_exponent(norm_exponent)
  );

  feed_limit u_feed_limit (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .active(arith_active && taylor),
    .step(arith_step),
    .tolerance(tolerance),
    .command(command),
    .sum_s(sum1[60:0]),
    .shift1(shift1),
    .shift2(shift2),
    .x_mantissa(x_c_mantissa),
    .x_exponent(x_c_exponent),
    .mul_product(mul_product),
    .unit_start(unit_b_start),
    .unit_root(unit_b_root),
    .unit_short(unit_b_short),
    .unit_operand(unit_b_operand),
    .unit_divisor(unit_b_divisor),
    .unit_result(unit_b_result),
    .norm_mantissa(norm_mantissa),
    .norm_exponent(norm_exponent),
    .limited(limited),
    .x_root(x_root),
    .root_exponent(root_exponent),
    .travel(travel),
    .travel_shift(travel_shift),
    .travel_limit(scaled_q[31:0])
  );

  // Travel in t after the limit, and the squared chord error
  logic [23:0]        x_select_mantissa;
  logic signed [9:0]  x_select_exponent;
  logic signed [66:0] error_up;
  logic signed [66:0] error_down;
  logic [65:0]        sum3_magnitude;

  assign x_select_mantissa = limited ? {8'd0, x_root} : x_c_mantissa;
  assign x_select_exponent = limited ? root_exponent : x_c_exponent;
  assign error_up = $signed({7'd0, mul_product[65:6]}) - $signed({1'b0, sum2});
  assign error_down = $signed({1'b0, sum2}) - $signed({7'd0, mul_product[65:6]});

  // Compare |E| with 256 V beside the subtraction that forms E
  // Each bound is one sign of a three-operand sum, reduced by a carry-save
  // row first: E - 256 V - 1 < 0 gives E <= 256 V, and E + 256 V >= 0 gives
  // E >= -256 V. The decision then reads two registered bits.
  logic [67:0] bound_product;
  logic [67:0] bound_sum2;
  logic [67:0] bound_travel;
  logic [67:0] upper_save;
  logic [67:0] upper_carry;
  logic [67:0] lower_save;
  logic [67:0] lower_carry;
  logic [67:0] upper_total;
  logic [67:0] lower_total;

  assign bound_product = {8'd0, mul_product[65:6]};
  assign bound_sum2 = ~{2'd0, sum2};
  assign bound_travel = {28'd0, travel, 8'd0};
  assign upper_save = bound_product ^ bound_sum2 ^ ~bound_travel;
  assign upper_carry = {(bound_product[66:0] & bound_sum2[66:0]) | (bound_product[66:0] & ~bound_travel[66:0])
                        | (bound_sum2[66:0] & ~bound_travel[66:0]), 1'b1};
  assign lower_save = bound_product ^ bound_sum2 ^ bound_travel;
  assign lower_carry = {(bound_product[66:0] & bound_sum2[66:0]) | (bound_product[66:0] & bound_travel[66:0])
                        | (bound_sum2[66:0] & bound_travel[66:0]), 1'b1};
  assign upper_total = upper_save + upper_carry;
  assign lower_total = lower_save + lower_carry;

  // Register the magnitude of C'.C'' before it is normalized
  // The normalizer reads it a step after the last accumulation, which keeps
  // a second wide adder off the product.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum3_magnitude <= 66'd0;
    end else begin
      sum3_magnitude <= sum3[65] ? 66'd0 - sum3 : sum3;
    end
  end

  // Source codes of the shared units
  localparam int A_PREP = 0;
  localparam int A_FEED = 1;
  localparam int A_SUM_S = 2;
  localparam int A_SUM_P = 3;
  localparam int A_UNIT = 4;
  localparam int A_X_SELECT = 5;
  localparam int A_X = 6;
  localparam int A_X_ROOT = 7;
  localparam int A_NORM = 8;
  localparam int A_TRAVEL = 9;
  localparam int A_ERROR = 10;
  localparam int A_OFFSET = 11;

  localparam int B_PREP_A = 0;
  localparam int B_PREP_B = 1;
  localparam int B_SCALE = 2;
  localparam int B_SUM_Q = 3;
  localparam int B_SUM_P = 4;
  localparam int B_TOLERANCE = 5;
  localparam int B_K = 6;
  localparam int B_H = 7;
  localparam int B_ROOT_S = 8;
  localparam int B_FACTOR = 9;
  localparam int B_TRAVEL = 10;
  localparam int B_UNIT = 11;
  localparam int B_ONE = 12;

  localparam int N_COMMAND = 0;
  localparam int N_SUM1 = 1;
  localparam int N_SUM3 = 2;
  localparam int N_PRODUCT = 3;
  localparam int N_H = 4;
  localparam int N_ERROR = 5;
  localparam int N_TRAVEL = 6;

  localparam int U_ROOT_S = 0;
  localparam int U_X = 1;
  localparam int U_K = 2;
  localparam int U_G = 3;

  // Step results
  logic signed [9:0]  w_shift;
  logic signed [9:0]  du_shift;
  logic signed [9:0]  correction_shift;

  // Register the scaler shifts as soon as their exponents settle
  // Every exponent is final at least a step before its shift is decoded, so
  // the registered sums are never stale when they are used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_shift <= 10'sd0;
      du_shift <= 10'sd0;
      correction_shift <= 10'sd0;
    end else begin
      w_shift <= x_exponent + k_exponent + 10'sd29;
      du_shift <= xh_exponent + x_exponent - 10'sd30;
      correction_shift <= error_exponent + h_exponent - projection_exponent - 10'(shift1) - 10'sd21;
    end
  end

  // Decode the next step's requests
  logic               plan_issue;
  logic [11:0]        plan_a;
  logic [12:0]        plan_b;
  logic [6:0]         plan_norm;
  logic [3:0]         plan_unit;
  logic [2:0]         plan_accumulate;
  logic signed [9:0]  plan_shift;
  logic               plan_limit_w;
  logic               plan_limit_correction;
  logic signed [10:0] plan_right;

  always_comb begin
    plan_issue = 1'b0;
    plan_a = '0;
    plan_b = '0;
    plan_norm = '0;
    plan_unit = '0;
    plan_accumulate = '0;
    plan_shift = du_shift;
    plan_limit_w = 1'b0;
    plan_limit_correction = 1'b0;
    if (plan_valid && taylor) begin
      if (plan_step == 7'd0) begin
        plan_a[A_FEED] = 1'b1;
        plan_b[B_SCALE] = 1'b1;
      end else if (plan_step <= 7'd10) begin
        plan_a[A_PREP] = 1'b1;
        plan_b[B_PREP_A] = 1'b1;
      end else if (plan_step <= 7'd15) begin
        plan_a[A_PREP] = 1'b1;
        plan_b[B_PREP_B] = 1'b1;
      end
      case (plan_step)
        7'd16: begin
          plan_a[A_SUM_S] = 1'b1;
          plan_b[B_SUM_Q] = 1'b1;
        end
        7'd19: begin
          plan_a[A_SUM_P] = 1'b1;
          plan_b[B_SUM_P] = 1'b1;
        end
        7'd22: begin
          plan_a[A_UNIT] = 1'b1;
          plan_b[B_TOLERANCE] = 1'b1;
        end
        7'd52: begin
          plan_a[A_X_SELECT] = 1'b1;
          plan_b[B_K] = 1'b1;
        end
        7'd53: begin
          plan_a[A_X] = 1'b1;
          plan_b[B_H] = 1'b1;
        end
        7'd54: begin
          plan_a[A_X_ROOT] = 1'b1;
          plan_b[B_ROOT_S] = 1'b1;
        end
        7'd57: begin
          plan_a[A_NORM] = 1'b1;
          plan_b[B_FACTOR] = 1'b1;
        end
        default: begin
        end
      endcase

      if (plan_step >= 7'd4 && plan_step <= 7'd8) begin
        plan_accumulate[0] = 1'b1;
      end
      if (plan_step >= 7'd9 && plan_step <= 7'd13) begin
        plan_accumulate[1] = 1'b1;
      end
      if (plan_step >= 7'd14 && plan_step <= 7'd18) begin
        plan_accumulate[2] = 1'b1;
      end

      case (plan_step)
        7'd4: plan_norm[N_COMMAND] = 1'b1;
        7'd10: plan_norm[N_SUM1] = 1'b1;
        7'd20: plan_norm[N_SUM3] = 1'b1;
        7'd25: plan_norm[N_PRODUCT] = 1'b1;
        7'd56: plan_norm[N_PRODUCT] = 1'b1;
        7'd59: plan_norm[N_TRAVEL] = 1'b1;
        default: begin
        end
      endcase

      case (plan_step)
        7'd9: plan_unit[U_ROOT_S] = 1'b1;
        7'd22: plan_unit[U_X] = 1'b1;
        7'd35: plan_unit[U_K] = 1'b1;
        default: begin
        end
      endcase

      if (plan_step == 7'd55) begin
        plan_shift = w_shift;
        plan_limit_w = 1'b1;
      end else if (plan_step == 7'd57) begin
        plan_shift = travel_shift;
      end
    end else if (plan_valid) begin
      // A correction issues nothing at step 0, because its first chord
      // component is still being prepared
      if (plan_step >= 7'd1 && plan_step <= 7'd5) begin
        plan_a[A_PREP] = 1'b1;
        plan_b[B_PREP_B] = 1'b1;
      end else if (plan_step >= 7'd6 && plan_step <= 7'd10) begin
        plan_a[A_PREP] = 1'b1;
        plan_b[B_PREP_A] = 1'b1;
      end else if (plan_step == 7'd11) begin
        plan_a[A_TRAVEL] = 1'b1;
        plan_b[B_TRAVEL] = 1'b1;
      end else if (plan_step == 7'd24 && power_scale) begin
        plan_a[A_OFFSET] = 1'b1;
        plan_b[B_ONE] = 1'b1;
      end else if (plan_step == 7'd24) begin
        plan_a[A_ERROR] = 1'b1;
        plan_b[B_UNIT] = 1'b1;
      end

      if (plan_step >= 7'd4 && plan_step <= 7'd8) begin
        plan_accumulate[2] = 1'b1;
      end
      if (plan_step >= 7'd9 && plan_step <= 7'd13) begin
        plan_accumulate[1] = 1'b1;
      end

      case (plan_step)
        7'd1: plan_norm[N_H] = 1'b1;
        7'd10: plan_norm[N_SUM3] = 1'b1;
        7'd15: plan_norm[N_ERROR] = 1'b1;
        default: begin
        end
      endcase

      if (plan_step == 7'd11) begin
        plan_unit[U_G] = 1'b1;
      end

      plan_shift = power_scale ? 10'(power_shift) : correction_shift;
      plan_limit_correction = 1'b1;
    end
    plan_issue = plan_a != '0;
  end

  assign plan_right = 11'sd36 - 11'(plan_shift);

  // Registered requests of the current step
  logic               issue;
  logic [11:0]        select_a;
  logic [12:0]        select_b;
  logic [6:0]         select_norm;
  logic [3:0]         select_unit;
  logic [2:0]         select_accumulate;
  logic [6:0]         scale_right;
  logic               scale_over;
  logic               limit_w;
  logic               limit_correction;
  logic [15:0]        scale_operand;
  logic [31:0]        room;

  // Keep the feed scale and the room to the segment end in registers
  // Both follow their sources a cycle late, which is early enough because
  // neither source changes during the arithmetic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_operand <= 16'd0;
      room <= 32'd0;
    end else begin
      scale_operand <= feed_scale[channel];
      room <= remaining - offset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= 1'b0;
      select_a <= '0;
      select_b <= '0;
      select_norm <= '0;
      select_unit <= '0;
      select_accumulate <= '0;
      scale_right <= 7'd0;
      scale_over <= 1'b0;
      limit_w <= 1'b0;
      limit_correction <= 1'b0;
      scaled_q <= 34'd0;
    end else begin
      issue <= plan_issue;
      select_a <= plan_a;
      select_b <= plan_b;
      select_norm <= plan_norm;
      select_unit <= plan_unit;
      select_accumulate <= plan_accumulate;
      scale_over <= plan_right < 0;
      scale_right <= (plan_right > 11'sd101) ? 7'd102 : 7'(plan_right);
      limit_w <= plan_limit_w;
      limit_correction <= plan_limit_correction;
      scaled_q <= scaled;
    end
  end

  // Multiplier operands
  always_comb begin
    mul_issue = issue;
    mul_a = 33'(prep_value) & {33{select_a[A_PREP]}};
    mul_a = mul_a | ({1'b0, feed} & {33{select_a[A_FEED]}});
    mul_a = mul_a | ({1'b0, sum1[60:29]} & {33{select_a[A_SUM_S]}});
    mul_a = mul_a | (sum3[61:29] & {33{select_a[A_SUM_P]}});
    mul_a = mul_a | ({9'd0, unit_a_result} & {33{select_a[A_UNIT]}});
    mul_a = mul_a | ({9'd0, x_select_mantissa} & {33{select_a[A_X_SELECT]}});
    mul_a = mul_a | ({9'd0, x_mantissa} & {33{select_a[A_X]}});
    mul_a = mul_a | ({17'd0, x_root} & {33{select_a[A_X_ROOT]}});
    mul_a = mul_a | ({9'd0, norm_mantissa} & {33{select_a[A_NORM]}});
    mul_a = mul_a | ({1'b0, travel} & {33{select_a[A_TRAVEL]}});
    mul_a = mul_a | ({9'd0, error_mantissa} & {33{select_a[A_ERROR]}});
    mul_a = mul_a | ({1'b0, offset} & {33{select_a[A_OFFSET]}});

    mul_b = 33'(prep_value) & {33{select_b[B_PREP_A]}};
    mul_b = mul_b | (33'(prep_b) & {33{select_b[B_PREP_B]}});
    mul_b = mul_b | ({17'd0, scale_operand} & {33{select_b[B_SCALE]}});
    mul_b = mul_b | ({1'b0, sum2[60:29]} & {33{select_b[B_SUM_Q]}});
    mul_b = mul_b | (sum3[61:29] & {33{select_b[B_SUM_P]}});
    mul_b = mul_b | ({17'd0, tolerance} & {33{select_b[B_TOLERANCE]}});
    mul_b = mul_b | ({9'd0, k_mantissa} & {33{select_b[B_K]}});
    mul_b = mul_b | ({1'b0, eval_h} & {33{select_b[B_H]}});
    mul_b = mul_b | ({9'd0, root_s} & {33{select_b[B_ROOT_S]}});
    mul_b = mul_b | (33'(factor) & {33{select_b[B_FACTOR]}});
    mul_b = mul_b | ({1'b0, travel} & {33{select_b[B_TRAVEL]}});
    mul_b = mul_b | ({9'd0, unit_a_result} & {33{select_b[B_UNIT]}});
    mul_b = mul_b | {32'd0, select_b[B_ONE]};
  end

  // Normalizer input
  always_comb begin
    norm_value = {34'd0, command} & {66{select_norm[N_COMMAND]}};
    norm_value = norm_value | (sum1 & {66{select_norm[N_SUM1]}});
    norm_value = norm_value | (sum3_magnitude & {66{select_norm[N_SUM3]}});
    norm_value = norm_value | (mul_product & {66{select_norm[N_PRODUCT]}});
    norm_value = norm_value | ({34'd0, eval_h} & {66{select_norm[N_H]}});
    norm_value = norm_value | (error_magnitude & {66{select_norm[N_ERROR]}});
    norm_value = norm_value | ({34'd0, travel} & {66{select_norm[N_TRAVEL]}});
  end

  // Unit A requests
  always_comb begin
    unit_a_start = select_unit != '0;
    unit_a_root = select_unit[U_ROOT_S];
    unit_a_operand = 48'(sum1 >> 14) & {48{select_unit[U_ROOT_S]}};
    unit_a_operand = unit_a_operand | ({3'd0, v_mantissa, 21'd0} & {48{select_unit[U_X]}});
    unit_a_operand = unit_a_operand | ({1'd0, p_mantissa, 23'd0} & {48{select_unit[U_K]}});
    unit_a_operand = unit_a_operand | ({1'd0, h_mantissa, 23'd0} & {48{select_unit[U_G]}});
    unit_a_divisor = unit_a_result & {24{select_unit[U_X]}};
    unit_a_divisor = unit_a_divisor | (s_mantissa & {24{select_unit[U_K]}});
    unit_a_divisor = unit_a_divisor | (norm_mantissa & {24{select_unit[U_G]}});
  end

  // Share one adder between the three accumulators
  logic [65:0] accumulate_base;
  logic [65:0] accumulate_sum;

  assign accumulate_base = (sum1 & {66{select_accumulate[0]}})
                           | (sum2 & {66{select_accumulate[1]}})
                           | (sum3 & {66{select_accumulate[2]}});
  assign accumulate_sum = accumulate_base + mul_product;

  // Share one scaler between the weight factor, the limited travel, du and the correction
  // The shift amount and the limit are registered a step ahead, so only the
  // shift and the saturation sit behind the product.
  logic [101:0] scale_window;
  logic         scale_high;
  logic [33:0]  scale_limit;

  assign scale_window = {mul_product, 36'd0} >> scale_right;

  always_comb begin
    if (limit_correction) begin
      scale_limit = 34'h2_0000_0000;
      scale_high = (scale_window[101:34] != '0) || (scale_window[33] && scale_window[32:0] != '0);
    end else if (limit_w) begin
      scale_limit = 34'h0_2000_0000;
      scale_high = (scale_window[101:30] != '0) || (scale_window[29] && scale_window[28:0] != '0);
    end else begin
      scale_limit = 34'h0_FFFF_FFFF;
      scale_high = scale_window[101:32] != '0;
    end
    if (scale_over) begin
      scale_high = mul_product != 66'd0;
    end
  end

  assign scaled = scale_high ? scale_limit : scale_window[33:0];

  logic [31:0]        offset_next;
  logic [31:0]        rounded [5];
  logic               segment_end;
  logic               accept;
  logic [31:0]        command_next;
  logic [31:0]        end_distance;

  assign command_next = (mul_product[65:15] > 51'hFFFF_FFFF) ? 32'hFFFF_FFFF : mul_product[46:15];
  assign end_distance = knot_rdata - u_start;

  // Limit the corrected offset to [1, R]
  // A power-of-two scale comes from the scaler as the new offset, a Newton
  // step as a change of it. Each limit is a compare with a register beside
  // the addition.
  always_comb begin
    if (power_scale) begin
      offset_next = (scaled_q > {2'd0, remaining}) ? remaining
                    : (scaled_q == 34'd0) ? 32'd1 : scaled_q[31:0];
    end else if (error_positive) begin
      offset_next = (scaled_q > {2'd0, room}) ? remaining : offset + scaled_q[31:0];
    end else begin
      offset_next = (scaled_q >= {2'd0, offset}) ? 32'd1 : offset - scaled_q[31:0];
    end
  end

  // Keep the segment-end flag and the corrected u in registers
  // The offset and the segment length settle an evaluation ahead of the
  // decision, so the decision reads both a cycle late.
  logic [31:0] u_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_end <= 1'b0;
      u_current <= 32'd0;
    end else begin
      segment_end <= offset == remaining;
      u_current <= u_start + offset;
    end
  end

  // Stop when the squared chord is within 2 V eps of V^2, eps = 1/8 nm,
  // or at the third correction with a squared chord of at most 2 V^2 or an
  // offset below a long fallback's
  logic fallback_valid;
  logic fallback_short;
  logic fallback_end;
  logic offset_below_fallback;
  logic finish;

  assign accept = error_within || (segment_end && error_positive)
                  || (correction == 2'd3 && (error_near || (!fallback_short && offset_below_fallback)));
  assign finish = state == ARITH && !taylor && step == 7'd15 && (accept || correction == 2'd3);

  // Distance of |E| above 2 V^2 in powers of two
  logic signed [9:0] far_distance;

  assign far_distance = error_exponent - (travel_exponent <<< 1) - 10'sd19;

  // Fallback point of the tick
  // Each updating correction keeps its point when its chord is short, or
  // when no short chord is kept and its offset is the smallest so far.
  logic [31:0] fallback_offset;
  logic [31:0] fallback_u;
  logic [9:0]  fallback_span;
  logic [8:0]  fallback_knot_slot;
  logic [8:0]  fallback_cp_slot;
  logic [31:0] fallback_position [5];
  logic        fallback_take;

  assign fallback_take = state == ARITH && !taylor && step == 7'd15 && !accept && correction != 2'd3
                         && (error_positive || !fallback_valid || (!fallback_short && offset_below_fallback));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fallback_valid <= 1'b0;
    end else if (taylor) begin
      fallback_valid <= 1'b0;
    end else if (fallback_take) begin
      fallback_valid <= 1'b1;
    end
  end

  wire fallback_clock;

  clock_gate u_fallback_gate (
    .clk(clk),
    .enable(fallback_take),
    .test_enable(scan_en),
    .gated_clk(fallback_clock)
  );

  always_ff @(posedge fallback_clock or negedge rst_n) begin
    if (!rst_n) begin
      fallback_short <= 1'b0;
      fallback_end <= 1'b0;
      fallback_offset <= 32'd0;
      fallback_u <= 32'd0;
      fallback_span <= 10'd0;
      fallback_knot_slot <= 9'd0;
      fallback_cp_slot <= 9'd0;
      for (int index = 0; index < 5; index++) begin
        fallback_position[index] <= 32'd0;
      end
    end else begin
      fallback_short <= error_positive;
      fallback_end <= segment_end;
      fallback_offset <= offset;
      fallback_u <= u_current;
      fallback_span <= work_span;
      fallback_knot_slot <= work_knot_slot;
      fallback_cp_slot <= work_cp_slot;
      for (int index = 0; index < 5; index++) begin
        fallback_position[index] <= rounded[index];
      end
    end
  end

  for (genvar index = 0; index < 5; index++) begin : g_round
    logic signed [48:0] biased;
    logic signed [48:0] whole;
    assign biased = $signed({eval_c[48 * index + 47], eval_c[48 * index +: 48]}) + 49'sd32768;
    assign whole = biased >>> 16;
    always_comb begin
      if (whole > 49'sd2147483647) begin
        rounded[index] = 32'h7FFF_FFFF;
      end else if (whole < -49'sd2147483648) begin
        rounded[index] = 32'h8000_0000;
      end else begin
        rounded[index] = whole[31:0];
      end
    end
  end

  // Tick and register requests
  logic       tick_event;
  logic       tick_go;
  logic       reg_pending;
  logic       reg_grant;
  logic [3:0] frames_unread;

  assign tick_event = tick_sync != tick_seen;
  assign tick_go = state == IDLE && (tick_event || tick_pending) && !bist_active && position_turn == 5'd0 && !link_stop;
  assign frames_unread = sp_wr_count - sp_rd_count;
  assign reg_pending = reg_req_ready != reg_ack_toggle;
  assign reg_grant = reg_pending && state != CH_BEGIN && state != FINISH_ERROR && !finish
                     && !(state == WRITE && starting) && !bist_clear && !link_stop;

  // Channel selected by the sequencer
  // The end offset settles long before the evaluation that uses it is done,
  // so it is registered out of the end-slot path.
  logic       ring_empty_seg;
  logic [9:0] end_offset;

  assign ring_empty_seg = seg_rd_count[channel] == seg_wr_count[channel];

  // e - s modulo 512 runs from -16 to 495: an end index up to 16 below the
  // span lies inside a repeated knot and gives R = 0
  logic [8:0] end_difference;
  logic       end_below;
  logic       end_back;

  assign end_difference = 9'(end_index - work_span[8:0]);
  assign end_below = &end_difference[8:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_offset <= 10'd0;
      end_back <= 1'b0;
    end else begin
      end_offset <= end_below ? 10'd0 : {1'b0, end_difference};
      end_back <= end_below;
    end
  end

  logic start_now;

  assign start_now = !running[channel] && start_pending[channel] && !bist_active;

  // The same decision made by each channel from its own flags, for the
  // writes of the start that need no value of another channel: in CH_BEGIN
  // a channel equal to index reads these flags through start_now.
  logic [5:0] channel_start;

  for (genvar index = 0; index < 6; index++) begin : g_channel_start
    assign channel_start[index] = state == CH_BEGIN && channel == 3'(index) && !running[index]
                                  && start_pending[index] && !bist_active;
  end

  // Share one slot adder per ring
  // A release steps back by adding the ring length less the step, which
  // gives the same slot as a subtraction that wraps at the base.
  logic [8:0] knot_operand;
  logic [9:0] knot_step;
  logic [8:0] cp_operand;
  logic [9:0] cp_step;
  logic [8:0] seg_step;
  logic [8:0] knot_slot_sum;
  logic [8:0] cp_slot_sum;
  logic [8:0] seg_slot_sum;


  // Rings that are emptied go through the drain below, which keeps the
  // synchronized write counts out of these adders
  always_comb begin
    knot_operand = knot_rd_slot[channel];
    knot_step = 10'd3;
    cp_operand = cp_rd_slot[channel];
    cp_step = 10'd3;
    if (state == EVAL_WAIT) begin
      knot_operand = work_knot_slot;
      knot_step = end_offset;
    end else if (running[channel]) begin
      knot_operand = chan_knot_slot[channel];
      knot_step = knot_length[channel] - 10'd2;
      cp_operand = chan_cp_slot[channel];
      cp_step = cp_length[channel] - 10'd3;
    end
  end

  assign seg_step = 9'd1;
  assign knot_slot_sum = slot_add(knot_operand, knot_step, knot_base[channel], knot_length[channel]);
  assign cp_slot_sum = slot_add(cp_operand, cp_step, cp_base[channel], cp_length[channel]);
  assign seg_slot_sum = slot_add({1'b0, seg_rd_slot[channel]}, {1'b0, seg_step}, {1'b0, seg_base[channel]}, {1'b0, seg_length[channel]});

  // Memory ports
  always_comb begin
    cs_knot_en = 1'b0;
    cs_knot_addr = 9'd0;
    seg_en = 1'b0;
    seg_addr = 8'd0;
    sp_en = 1'b0;
    sp_addr = 8'd0;
    sp_wdata = 32'd0;
    eval_start = 1'b0;
    if (state == CH_BEGIN && start_now) begin
      cs_knot_en = 1'b1;
      cs_knot_addr = knot_slot_sum;
    end
    if (arith_active && taylor && arith_step == 7'd1) begin
      cs_knot_en = 1'b1;
      cs_knot_addr = end_slot;
    end
    if (state == EVAL_START) begin
      eval_start = 1'b1;
      if (taylor) begin
        seg_en = 1'b1;
        seg_addr = seg_rd_slot[channel];
      end
    end
    if (tick_go && frames_unread < 4'd8) begin
      sp_en = 1'b1;
      sp_addr = {sp_wr_count[2:0], 5'd0};
      sp_wdata = {4'h1, 12'd0, tick_seq};
    end
    if (state == WRITE && writing) begin
      sp_en = 1'b1;
      sp_addr = {sp_wr_count[2:0], 5'(8'd1 + 8'd5 * {5'd0, channel} + {5'd0, word})};
      sp_wdata = position[0];
    end
    if (state == STATUS && writing) begin
      sp_en = 1'b1;
      sp_addr = {sp_wr_count[2:0], 5'd31};
      for (int index = 0; index < 6; index++) begin
        sp_wdata[index] = running[index];
        sp_wdata[8 + index] = starved[index] & running[index];
        sp_wdata[16 + index] = knot_error[index] | ring_error[index];
      end
      sp_wdata[24] = overflow;
      sp_wdata[25] = bist_lost;
    end
  end

  // A starting channel takes u = k3 straight from the read port
  assign eval_u = starting ? knot_rdata : u_start + offset;
  assign eval_span = work_span;
  assign eval_knot_slot = work_knot_slot;
  assign eval_cp_slot = work_cp_slot;
  assign eval_knot_base = knot_base[channel];
  assign eval_knot_len = knot_length[channel];
  assign eval_cp_base = cp_base[channel];
  assign eval_cp_len = cp_length[channel];
  assign eval_second = taylor;

  // Step the frame pointer one Gray code toward the frame count
  // It steps back when the count falls behind it, which only happens while
  // the buffer is emptied for a march.
  logic [3:0] sp_sent;
  logic [3:0] sp_gap;
  logic [3:0] sp_next;
  logic [9:0] sp_next_wide;

  assign sp_gap = sp_wr_count - sp_sent;
  assign sp_next = sp_gap[3] ? sp_sent - 4'd1 : sp_sent + 4'd1;
  assign sp_next_wide = to_gray({6'd0, sp_next});

  wire frame_pointer_clock;

  clock_gate u_frame_pointer_gate (
    .clk(clk),
    .enable(link_stop || sp_gap != 4'd0),
    .test_enable(scan_en),
    .gated_clk(frame_pointer_clock)
  );

  always_ff @(posedge frame_pointer_clock or negedge rst_n) begin
    if (!rst_n) begin
      sp_sent <= 4'd0;
      sp_wr_gray <= 4'd0;
    end else if (link_stop) begin
      sp_sent <= 4'd0;
      sp_wr_gray <= 4'd0;
    end else begin
      frame_gray_step: assert (scan_en || $countones(sp_wr_gray ^ sp_next_wide[3:0]) == 1);
      sp_sent <= sp_next;
      sp_wr_gray <= sp_next_wide[3:0];
    end
  end

  // Register write decode
  logic [2:0] reg_channel;
  logic       reg_channel_valid;
  logic       ring_write_ok;
  logic [9:0] new_length;
  logic [8:0] new_base;

  assign reg_channel = reg_unit_q[2:0];
  assign reg_channel_valid = reg_unit_q < 4'd6;
  assign new_base = reg_wdata_q[8:0];
  assign new_length = reg_wdata_q[25:16];

  // Check the new ring's range a cycle ahead, from the captured fields
  logic range_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_ok <= 1'b0;
    end else begin
      case (reg_addr_q)
        8'h02: range_ok <= new_length >= 10'd6 && new_length <= 10'd512
                           && {1'b0, new_base} + new_length <= 10'd512;
        8'h03: range_ok <= new_length >= 10'd4 && new_length <= 10'd512
                           && {1'b0, new_base} + new_length <= 10'd512;
        8'h04: range_ok <= reg_wdata_q[24:16] >= 9'd1 && reg_wdata_q[24:16] <= 9'd256
                           && {1'b0, reg_wdata_q[7:0]} + reg_wdata_q[24:16] <= 9'd256;
        default: range_ok <= 1'b0;
      endcase
    end
  end

  // Decode the captured unit and address a cycle ahead as well, so that the
  // host's writes of the channel arrays below take one-hot selects from
  // registers rather than a decode of the unit: the channel (none for unit F),
  // and the fields at addresses 00, 02, 03, 04 and 07.
  logic [5:0] reg_select;
  logic [4:0] reg_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_select <= 6'd0;
      reg_field <= 5'd0;
    end else begin
      for (int index = 0; index < 6; index++) begin
        reg_select[index] <= reg_unit_q == 4'(index);
      end
      reg_field <= {reg_addr_q == 8'h07, reg_addr_q == 8'h04, reg_addr_q == 8'h03,
                    reg_addr_q == 8'h02, reg_addr_q == 8'h00};
    end
  end

  // A ring counts as empty only once its release pointer has reached the
  // host. A new, shorter ring could otherwise look full there and drop writes.
  // Each channel forms its own flag, and the selected one answers the host.
  logic [5:0] ring_free;

  for (genvar index = 0; index < 6; index++) begin : g_ring_free
    assign ring_free[index] = range_ok && !running[index] && !start_pending[index]
                              && (reg_field[1] && knot_sent_count[index] == knot_wr_count[index]
                                  || reg_field[2] && cp_sent_count[index] == cp_wr_count[index]
                                  || reg_field[3] && seg_sent_count[index] == seg_wr_count[index]);
  end

  assign ring_write_ok = |(reg_select & ring_free);

  // The host's writes of the channel arrays, one enable per channel
  // A request is granted at the earliest a cycle after its fields were
  // captured, so the selects above already decode them.
  logic [5:0] host_write;
  logic [5:0] host_start;
  logic [5:0] host_stop;
  logic [5:0] host_knot_ring;
  logic [5:0] host_cp_ring;
  logic [5:0] host_seg_ring;
  logic [5:0] host_refused;
  logic [5:0] host_feed_scale;

  for (genvar index = 0; index < 6; index++) begin : g_host_write
    assign host_write[index] = reg_grant && reg_write_q && reg_select[index];
    assign host_start[index] = host_write[index] && reg_field[0] && reg_wdata_q[0] && !running[index];
    assign host_stop[index] = host_write[index] && reg_field[0] && !reg_wdata_q[0] && running[index];
    assign host_knot_ring[index] = host_write[index] && reg_field[1] && ring_free[index];
    assign host_cp_ring[index] = host_write[index] && reg_field[2] && ring_free[index];
    assign host_seg_ring[index] = host_write[index] && reg_field[3] && ring_free[index];
    assign host_refused[index] = host_write[index] && (reg_field[1] || reg_field[2] || reg_field[3])
                                 && !ring_free[index];
    assign host_feed_scale[index] = host_write[index] && reg_field[4];
  end

  always_ff @(posedge clk) begin
    if (rst_n && reg_grant) begin
      select_current: assert (scan_en || (reg_select == (reg_channel_valid ? 6'd1 << reg_channel : 6'd0)
                              && reg_field == {reg_addr_q == 8'h07, reg_addr_q == 8'h04, reg_addr_q == 8'h03,
                                               reg_addr_q == 8'h02, reg_addr_q == 8'h00}));
    end
  end

  // Hold the status of the channel in turn as it was before its turn
  // The turn changes RUNNING, DONE, STARVED and the error bits as it begins
  // and again as it ends, so reads of that channel take this copy until its
  // frame words are written. RING_ERROR and WRITE_REFUSED still show at once
  // when the host side sets them during the turn.
  logic [5:0] turn_status;
  logic       turn_read;
  logic [5:0] status_value;
  wire        status_clock;

  clock_gate u_status_gate (
    .clk(clk),
    .enable(state == CH_BEGIN),
    .test_enable(scan_en),
    .gated_clk(status_clock)
  );

  always_ff @(posedge status_clock or negedge rst_n) begin
    if (!rst_n) begin
      turn_status <= 6'd0;
    end else begin
      turn_status <= {write_refused[channel], knot_error[channel], ring_error[channel],
                      starved[channel] & running[channel], done[channel], running[channel]};
    end
  end

  assign turn_read = reg_channel == channel && state != IDLE && state != CH_BEGIN && state != STATUS;

  always_comb begin
    if (turn_read) begin
      status_value = turn_status | {write_refused[reg_channel], 1'b0, ring_error[reg_channel], 3'd0};
    end else begin
      status_value = {write_refused[reg_channel], knot_error[reg_channel], ring_error[reg_channel],
                      starved[reg_channel] & running[reg_channel], done[reg_channel], running[reg_channel]};
    end
  end

  // Register read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (reg_channel_valid) begin
      case (reg_addr_q)
        8'h00: read_value = {31'd0, status_value[0]};
        8'h01: read_value = {26'd0, status_value};
        8'h02: read_value = {6'd0, knot_length[reg_channel], 7'd0, knot_base[reg_channel]};
        8'h03: read_value = {6'd0, cp_length[reg_channel], 7'd0, cp_base[reg_channel]};
        8'h04: read_value = {7'd0, seg_length[reg_channel], 8'd0, seg_base[reg_channel]};
        8'h05: read_value = chan_u[reg_channel];
        8'h07: read_value = {16'd0, feed_scale[reg_channel]};
        default: read_value = 32'd0;
      endcase
    end else if (reg_unit_q == 4'hF) begin
      case (reg_addr_q)
        8'h06: read_value = {16'd0, step_longest};
        8'h07: read_value = {16'd0, channel_longest};
        8'h08: read_value = {16'd0, tick_longest};
        default: read_value = 32'd0;
      endcase
    end
  end

  // Register the read data, which is then at most a cycle old when served
  logic [31:0] read_value_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_value_q <= 32'd0;
    end else begin
      read_value_q <= read_value;
    end
  end

  // Drain the rings of a channel that has gone idle, one channel at a time
  // over three stages. A ring whose count has not moved is left alone, so a
  // ring register write in the meantime keeps its new base.
  logic [5:0] drain_request;
  logic [2:0] drain_channel;
  logic       drain_select;
  logic       drain_add;
  logic       drain_commit;
  logic [2:0] drain_pick;
  logic [9:0] drain_knot_target;
  logic [9:0] drain_knot_drop;
  logic [8:0] drain_knot_from;
  logic [10:0] drain_knot_limit;
  logic [9:0] drain_knot_length;
  logic [10:0] drain_knot_sum;
  logic [9:0] drain_cp_target;
  logic [9:0] drain_cp_drop;
  logic [8:0] drain_cp_from;
  logic [10:0] drain_cp_limit;
  logic [9:0] drain_cp_length;
  logic [10:0] drain_cp_sum;
  logic [8:0] drain_seg_target;
  logic [8:0] drain_seg_drop;
  logic [7:0] drain_seg_from;
  logic [9:0] drain_seg_limit;
  logic [8:0] drain_seg_length;
  logic [9:0] drain_seg_sum;
  logic [8:0] drain_knot_slot;
  logic [8:0] drain_cp_slot;
  logic [7:0] drain_seg_slot;

  always_comb begin
    drain_pick = 3'd0;
    for (int index = 5; index >= 0; index--) begin
      if (drain_request[index]) begin
        drain_pick = 3'(index);
      end
    end
  end

  logic drain_running;

  assign drain_running = !link_stop && !bist_clear;

  // Pick a channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_channel <= 3'd0;
      drain_select <= 1'b0;
      drain_add <= 1'b0;
      drain_commit <= 1'b0;
    end else if (!drain_running) begin
      drain_select <= 1'b0;
      drain_add <= 1'b0;
      drain_commit <= 1'b0;
    end else begin
      drain_select <= 1'b0;
      if (!drain_select && !drain_add && !drain_commit && drain_request != 6'd0) begin
        drain_channel <= drain_pick;
        drain_select <= 1'b1;
      end
      drain_add <= drain_select;
      drain_commit <= drain_add;
    end
  end

  // Take its counts and ring geometry
  wire drain_take_clock;

  clock_gate u_drain_take_gate (
    .clk(clk),
    .enable(drain_running && drain_select),
    .test_enable(scan_en),
    .gated_clk(drain_take_clock)
  );

  always_ff @(posedge drain_take_clock or negedge rst_n) begin
    if (!rst_n) begin
      drain_knot_target <= 10'd0;
      drain_knot_drop <= 10'd0;
      drain_knot_from <= 9'd0;
      drain_knot_limit <= 11'd0;
      drain_knot_length <= 10'd0;
      drain_cp_target <= 10'd0;
      drain_cp_drop <= 10'd0;
      drain_cp_from <= 9'd0;
      drain_cp_limit <= 11'd0;
      drain_cp_length <= 10'd0;
      drain_seg_target <= 9'd0;
      drain_seg_drop <= 9'd0;
      drain_seg_from <= 8'd0;
      drain_seg_limit <= 10'd0;
      drain_seg_length <= 9'd0;
    end else begin
      drain_knot_target <= knot_wr_count[drain_channel];
      drain_knot_drop <= knot_wr_count[drain_channel] - knot_rd_count[drain_channel];
      drain_knot_from <= knot_rd_slot[drain_channel];
      drain_knot_limit <= {2'd0, knot_base[drain_channel]} + {1'd0, knot_length[drain_channel]};
      drain_knot_length <= knot_length[drain_channel];
      drain_cp_target <= cp_wr_count[drain_channel];
      drain_cp_drop <= cp_wr_count[drain_channel] - cp_rd_count[drain_channel];
      drain_cp_from <= cp_rd_slot[drain_channel];
      drain_cp_limit <= {2'd0, cp_base[drain_channel]} + {1'd0, cp_length[drain_channel]};
      drain_cp_length <= cp_length[drain_channel];
      drain_seg_target <= seg_wr_count[drain_channel];
      drain_seg_drop <= seg_wr_count[drain_channel] - seg_rd_count[drain_channel];
      drain_seg_from <= seg_rd_slot[drain_channel];
      drain_seg_limit <= {2'd0, seg_base[drain_channel]} + {1'd0, seg_length[drain_channel]};
      drain_seg_length <= seg_length[drain_channel];
    end
  end

  // Add the entries to drop
  wire drain_add_clock;

  clock_gate u_drain_add_gate (
    .clk(clk),
    .enable(drain_running && drain_add),
    .test_enable(scan_en),
    .gated_clk(drain_add_clock)
  );

  always_ff @(posedge drain_add_clock or negedge rst_n) begin
    if (!rst_n) begin
      drain_knot_sum <= 11'd0;
      drain_cp_sum <= 11'd0;
      drain_seg_sum <= 10'd0;
    end else begin
      drain_knot_sum <= {2'd0, drain_knot_from} + {1'd0, drain_knot_drop};
      drain_cp_sum <= {2'd0, drain_cp_from} + {1'd0, drain_cp_drop};
      drain_seg_sum <= {2'd0, drain_seg_from} + {1'd0, drain_seg_drop};
    end
  end

  // Wrap the new slots at the end of each ring
  assign drain_knot_slot = (drain_knot_sum >= drain_knot_limit) ? 9'(drain_knot_sum - {1'd0, drain_knot_length}) : drain_knot_sum[8:0];
  assign drain_cp_slot = (drain_cp_sum >= drain_cp_limit) ? 9'(drain_cp_sum - {1'd0, drain_cp_length}) : drain_cp_sum[8:0];
  assign drain_seg_slot = (drain_seg_sum >= drain_seg_limit) ? 8'(drain_seg_sum - {1'd0, drain_seg_length}) : drain_seg_sum[7:0];

  // Let a memory test start between ticks
  assign seq_idle = state == IDLE && !eval_busy;

  // Report the rings settled once no drain is left and every release pointer
  // has reached its count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rings_settled <= 1'b0;
    end else begin
      rings_settled <= drain_request == 6'd0 && !drain_select && !drain_add && !drain_commit
                       && release_moving == 18'd0 && !bist_clear;
    end
  end

  // Channel write ports and the next state, set by the sequencer below
  // The span and both slots of a channel are always written together.
  state_t state_next;
  logic stop_pending_value;
  logic stop_pending_write;
  logic running_value;
  logic running_write;
  logic [9:0] knot_rd_count_value;
  logic knot_rd_count_write;
  logic [9:0] cp_rd_count_value;
  logic cp_rd_count_write;
  logic [8:0] seg_rd_count_value;
  logic seg_rd_count_write;
  logic [8:0] knot_rd_slot_value;
  logic knot_rd_slot_write;
  logic [8:0] cp_rd_slot_value;
  logic cp_rd_slot_write;
  logic [7:0] seg_rd_slot_value;
  logic seg_rd_slot_write;
  logic start_pending_value;
  logic start_pending_write;
  logic done_value;
  logic done_write;
  logic starved_value;
  logic starved_write;
  logic knot_error_value;
  logic knot_error_write;
  logic ring_error_value;
  logic ring_error_write;
  logic write_refused_value;
  logic write_refused_write;
  logic [9:0] chan_span_value;
  logic [8:0] chan_knot_slot_value;
  logic [8:0] chan_cp_slot_value;
  logic chan_span_write;
  logic [31:0] chan_u_value;
  logic chan_u_write;
  logic drain_write;

  // Sequencer next state and channel writes
  always_comb begin
    state_next = state;
    stop_pending_value = '0;
    stop_pending_write = 1'b0;
    running_value = '0;
    running_write = 1'b0;
    knot_rd_count_value = '0;
    knot_rd_count_write = 1'b0;
    cp_rd_count_value = '0;
    cp_rd_count_write = 1'b0;
    seg_rd_count_value = '0;
    seg_rd_count_write = 1'b0;
    knot_rd_slot_value = '0;
    knot_rd_slot_write = 1'b0;
    cp_rd_slot_value = '0;
    cp_rd_slot_write = 1'b0;
    seg_rd_slot_value = '0;
    seg_rd_slot_write = 1'b0;
    start_pending_value = '0;
    start_pending_write = 1'b0;
    done_value = '0;
    done_write = 1'b0;
    starved_value = '0;
    starved_write = 1'b0;
    knot_error_value = '0;
    knot_error_write = 1'b0;
    ring_error_value = '0;
    ring_error_write = 1'b0;
    write_refused_value = '0;
    write_refused_write = 1'b0;
    chan_span_value = '0;
    chan_knot_slot_value = '0;
    chan_cp_slot_value = '0;
    chan_span_write = 1'b0;
    chan_u_value = '0;
    chan_u_write = 1'b0;
    drain_write = 1'b0;

    case (state)
      IDLE: begin
        if (tick_go) begin
          state_next = CH_BEGIN;
        end
      end

      CH_BEGIN: begin
        stop_pending_write = 1'b1;
        stop_pending_value = 1'b0;
        if (running[channel] && stop_pending[channel]) begin
          running_write = 1'b1;
          running_value = 1'b0;
          drain_write = 1'b1;
          state_next = WRITE;
        end else if (start_now) begin
          // Start at span 3, releasing k0 only
          start_pending_write = 1'b1;
          start_pending_value = 1'b0;
          running_write = 1'b1;
          running_value = 1'b1;
          starved_write = 1'b1;
          starved_value = ring_empty_seg;
          knot_error_write = 1'b1;
          knot_error_value = 1'b0;
          ring_error_write = 1'b1;
          ring_error_value = 1'b0;
          write_refused_write = 1'b1;
          write_refused_value = 1'b0;
          knot_rd_count_write = 1'b1;
          knot_rd_count_value = knot_rd_count[channel] + 10'd1;
          knot_rd_slot_write = 1'b1;
          knot_rd_slot_value = slot_add(knot_rd_slot[channel], 10'd1, knot_base[channel], knot_length[channel]);
          chan_span_write = 1'b1;
          chan_span_value = 10'd3;
          chan_knot_slot_value = knot_slot_sum;
          chan_cp_slot_value = cp_slot_sum;
          state_next = START_READ;
        end else if (running[channel]) begin
          // Release what lies behind the span
          knot_rd_count_write = 1'b1;
          knot_rd_count_value = knot_first[channel] + chan_span[channel] - 10'd2;
          cp_rd_count_write = 1'b1;
          cp_rd_count_value = cp_first[channel] + chan_span[channel] - 10'd3;
          knot_rd_slot_write = 1'b1;
          knot_rd_slot_value = knot_slot_sum;
          cp_rd_slot_write = 1'b1;
          cp_rd_slot_value = cp_slot_sum;
          if (ring_empty_seg) begin
            starved_write = 1'b1;
            starved_value = 1'b1;
            state_next = WRITE;
          end else begin
            starved_write = 1'b1;
            starved_value = 1'b0;
            state_next = EVAL_START;
          end
        end else begin
          state_next = WRITE;
        end
      end

      START_READ: begin
        if (starved[channel]) begin
          state_next = WRITE;
        end else begin
          state_next = EVAL_START;
        end
      end

      EVAL_START: begin
        state_next = EVAL_WAIT;
      end

      EVAL_WAIT: begin
        if (eval_done) begin
          state_next = ARITH;
        end
      end

      ARITH: begin
        // The evaluator flags a bad knot window one cycle after its done pulse
        if (step == 7'd0 && eval_error) begin
          state_next = FINISH_ERROR;
        end else if (taylor) begin
          if (step == 7'd61) begin
            state_next = EVAL_START;
          end
        end else if (finish) begin
          // Finish the channel in the decision cycle, at the evaluated
          // point or at the stored fallback
          chan_u_write = 1'b1;
          chan_u_value = accept ? u_current : fallback_u;
          chan_span_write = 1'b1;
          chan_span_value = accept ? work_span : fallback_span;
          chan_knot_slot_value = accept ? work_knot_slot : fallback_knot_slot;
          chan_cp_slot_value = accept ? work_cp_slot : fallback_cp_slot;
          if (accept ? segment_end : fallback_end) begin
            seg_rd_count_write = 1'b1;
            seg_rd_count_value = seg_rd_count[channel] + 9'd1;
            seg_rd_slot_write = 1'b1;
            seg_rd_slot_value = seg_slot_sum[7:0];
            if (last_segment) begin
              done_write = 1'b1;
              done_value = 1'b1;
              running_write = 1'b1;
              running_value = 1'b0;
              drain_write = 1'b1;
            end
          end
          state_next = WRITE;
        end else if (step == 7'd28) begin
          state_next = EVAL_START;
        end
      end

      FINISH_ERROR: begin
        // Leave U at the turn's first u, which is k3 at a start
        chan_u_write = 1'b1;
        chan_u_value = u_start;
        knot_error_write = 1'b1;
        knot_error_value = 1'b1;
        running_write = 1'b1;
        running_value = 1'b0;
        drain_write = 1'b1;
        state_next = WRITE;
      end

      WRITE: begin
        // A channel that starts without a descriptor still takes u = k3
        if (starting) begin
          chan_u_write = 1'b1;
          chan_u_value = knot_rdata;
        end
        if (word == 3'd4) begin
          if (channel == 3'd5) begin
            state_next = STATUS;
          end else begin
            state_next = CH_BEGIN;
          end
        end
      end

      STATUS: begin
        state_next = IDLE;
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Sequencer and channel state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel <= 3'd0;
      word <= 3'd0;
      taylor <= 1'b0;
      starting <= 1'b0;
      correction <= 2'd0;
      first_wait <= 1'b0;
      writing <= 1'b0;
      tick_seen <= 1'b0;
      tick_pending <= 1'b0;
      sp_overflow_toggle <= 1'b0;
      reg_ack_toggle <= 1'b0;
      ring_error_seen <= 6'd0;
      drain_request <= 6'd0;
      for (int index = 0; index < 6; index++) begin
        running[index] <= 1'b0;
        start_pending[index] <= 1'b0;
        stop_pending[index] <= 1'b0;
        done[index] <= 1'b0;
        starved[index] <= 1'b0;
        knot_error[index] <= 1'b0;
        ring_error[index] <= 1'b0;
        write_refused[index] <= 1'b0;
        knot_rd_slot[index] <= 9'd0;
        cp_rd_slot[index] <= 9'd0;
        seg_rd_slot[index] <= 8'd0;
      end
    end else begin
      // Keep one tick that arrives while a tick is in progress
      if (tick_event && state != IDLE) begin
        tick_seen <= tick_sync;
        tick_pending <= 1'b1;
      end

      // Empty every ring after a march, restarting each at its base as the
      // host side does
      if (bist_clear) begin
        for (int index = 0; index < 6; index++) begin
          knot_rd_slot[index] <= knot_base[index];
          cp_rd_slot[index] <= cp_base[index];
          seg_rd_slot[index] <= seg_base[index];
        end
      end

      // Answer a register access from the host port
      if (reg_grant) begin
        reg_ack_toggle <= reg_req_ready;
      end

      case (state)
        IDLE: begin
          if (tick_go) begin
            tick_seen <= tick_sync;
            tick_pending <= 1'b0;
            writing <= frames_unread < 4'd8;
            if (frames_unread >= 4'd8) begin
              sp_overflow_toggle <= !sp_overflow_toggle;
            end
            channel <= 3'd0;
          end else if (tick_event) begin
            tick_seen <= tick_sync;
            tick_pending <= 1'b0;
          end
        end

        CH_BEGIN: begin
          word <= 3'd0;
          starting <= 1'b0;
          if (start_now) begin
            starting <= 1'b1;
            taylor <= 1'b1;
          end else if (running[channel] && !stop_pending[channel] && !ring_empty_seg) begin
            taylor <= 1'b1;
          end
        end

        EVAL_START: begin
          starting <= 1'b0;
          first_wait <= 1'b1;
        end

        EVAL_WAIT: begin
          first_wait <= 1'b0;
        end

        ARITH: begin
          if (taylor && step == 7'd61) begin
            taylor <= 1'b0;
            correction <= 2'd1;
          end else if (!taylor && step == 7'd28) begin
            correction <= correction + 2'd1;
          end
        end

        WRITE: begin
          starting <= 1'b0;
          word <= word + 3'd1;
          if (word == 3'd4) begin
            word <= 3'd0;
            if (channel != 3'd5) begin
              channel <= channel + 3'd1;
            end
          end
        end

        default: begin
        end
      endcase

      // Write the channel arrays through their ports
      // The sequencer port wins when both ports address the same channel.
      for (int index = 0; index < 6; index++) begin
        if (stop_pending_write && channel == 3'(index)) begin
          stop_pending[index] <= stop_pending_value;
        end else if (host_stop[index]) begin
          stop_pending[index] <= 1'b1;
        end
        if (running_write && channel == 3'(index)) begin
          running[index] <= running_value;
        end
        if (knot_rd_slot_write && channel == 3'(index)) begin
          knot_rd_slot[index] <= knot_rd_slot_value;
        end else if (host_knot_ring[index]) begin
          knot_rd_slot[index] <= new_base;
        end
        if (cp_rd_slot_write && channel == 3'(index)) begin
          cp_rd_slot[index] <= cp_rd_slot_value;
        end else if (host_cp_ring[index]) begin
          cp_rd_slot[index] <= new_base;
        end
        if (seg_rd_slot_write && channel == 3'(index)) begin
          seg_rd_slot[index] <= seg_rd_slot_value;
        end else if (host_seg_ring[index]) begin
          seg_rd_slot[index] <= reg_wdata_q[7:0];
        end
        if (start_pending_write && channel == 3'(index)) begin
          start_pending[index] <= start_pending_value;
        end else if (host_start[index]) begin
          start_pending[index] <= 1'b1;
        end
        if (channel_start[index]) begin
          done[index] <= 1'b0;
        end else if (done_write && channel == 3'(index)) begin
          done[index] <= done_value;
        end
        if (starved_write && channel == 3'(index)) begin
          starved[index] <= starved_value;
        end
        if (knot_error_write && channel == 3'(index)) begin
          knot_error[index] <= knot_error_value;
        end
        if (ring_error_write && channel == 3'(index)) begin
          ring_error[index] <= ring_error_value;
        end
        if (write_refused_write && channel == 3'(index)) begin
          write_refused[index] <= write_refused_value;
        end else if (host_refused[index]) begin
          write_refused[index] <= 1'b1;
        end
      end

      // Mark a discarded ring write, even in the cycle of a start
      ring_error_seen <= ring_error_sync;
      for (int index = 0; index < 6; index++) begin
        if (ring_error_sync[index] != ring_error_seen[index]) begin
          ring_error[index] <= 1'b1;
        end
      end

      // Queue the rings of a channel that goes idle, and write back a drain
      if (drain_write) begin
        drain_request[channel] <= 1'b1;
      end
      if (drain_commit) begin
        drain_request[drain_channel] <= 1'b0;
        if (drain_knot_drop != 10'd0) begin
          knot_rd_slot[drain_channel] <= drain_knot_slot;
        end
        if (drain_cp_drop != 10'd0) begin
          cp_rd_slot[drain_channel] <= drain_cp_slot;
        end
        if (drain_seg_drop != 9'd0) begin
          seg_rd_slot[drain_channel] <= drain_seg_slot;
        end
      end
      if (bist_clear) begin
        drain_request <= 6'd0;
      end

      // Clear every channel and this side of every crossing while the host
      // side is in reset or coming out of it
      if (link_stop) begin
        channel <= 3'd0;
        word <= 3'd0;
        taylor <= 1'b0;
        starting <= 1'b0;
        correction <= 2'd0;
        first_wait <= 1'b0;
        writing <= 1'b0;
        tick_seen <= 1'b0;
        tick_pending <= 1'b0;
        sp_overflow_toggle <= 1'b0;
        reg_ack_toggle <= 1'b0;
        ring_error_seen <= 6'd0;
        drain_request <= 6'd0;
        for (int index = 0; index < 6; index++) begin
          running[index] <= 1'b0;
          start_pending[index] <= 1'b0;
          stop_pending[index] <= 1'b0;
          done[index] <= 1'b0;
          starved[index] <= 1'b0;
          knot_error[index] <= 1'b0;
          ring_error[index] <= 1'b0;
          write_refused[index] <= 1'b0;
          knot_rd_slot[index] <= 9'd0;
          cp_rd_slot[index] <= 9'd0;
          seg_rd_slot[index] <= 8'd0;
        end
      end
    end
  end

  // State
  wire state_clock;

  clock_gate u_state_gate (
    .clk(clk),
    .enable(link_stop || state_next != state),
    .test_enable(scan_en),
    .gated_clk(state_clock)
  );

  always_ff @(posedge state_clock or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (link_stop) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Arithmetic step
  wire step_clock;

  clock_gate u_step_gate (
    .clk(clk),
    .enable(link_stop || arith_active || (state == EVAL_WAIT && eval_done)),
    .test_enable(scan_en),
    .gated_clk(step_clock)
  );

  always_ff @(posedge step_clock or negedge rst_n) begin
    if (!rst_n) begin
      step <= 7'd0;
    end else if (link_stop || !arith_active) begin
      step <= 7'd0;
    end else begin
      step <= step + 7'd1;
    end
  end

  // Frame count
  // Every unread frame is dropped while a march runs. The port leaves its
  // park before bist_active falls, so the count follows the read count for
  // the whole march rather than at its end.
  wire frame_count_clock;

  clock_gate u_frame_count_gate (
    .clk(clk),
    .enable(link_stop || bist_active || (state == STATUS && writing)),
    .test_enable(scan_en),
    .gated_clk(frame_count_clock)
  );

  always_ff @(posedge frame_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      sp_wr_count <= 4'd0;
    end else if (link_stop) begin
      sp_wr_count <= 4'd0;
    end else if (bist_active) begin
      sp_wr_count <= sp_rd_count;
    end else begin
      sp_wr_count <= sp_wr_count + 4'd1;
    end
  end

  // Register answer
  wire answer_clock;

  clock_gate u_answer_gate (
    .clk(clk),
    .enable(reg_grant),
    .test_enable(scan_en),
    .gated_clk(answer_clock)
  );

  always_ff @(posedge answer_clock or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= read_value_q;
      if (reg_write_q) begin
        reg_rdata <= 32'd0;
        if (reg_channel_valid) begin
          case (reg_addr_q)
            8'h00, 8'h07: reg_rdata <= 32'd1;
            8'h02, 8'h03, 8'h04: reg_rdata <= {31'd0, ring_write_ok};
            default: begin
            end
          endcase
        end
      end
    end
  end

  // Turn start
  wire turn_clock;

  clock_gate u_turn_gate (
    .clk(clk),
    .enable(state == CH_BEGIN || (state == EVAL_START && starting)),
    .test_enable(scan_en),
    .gated_clk(turn_clock)
  );

  always_ff @(posedge turn_clock or negedge rst_n) begin
    if (!rst_n) begin
      u_start <= 32'd0;
    end else if (state == CH_BEGIN) begin
      u_start <= chan_u[channel];
    end else begin
      u_start <= knot_rdata;
    end
  end

  // Offset from u_start
  wire offset_clock;

  clock_gate u_offset_gate (
    .clk(clk),
    .enable(state == CH_BEGIN || (arith_active && step == (taylor ? 7'd61 : 7'd28))),
    .test_enable(scan_en),
    .gated_clk(offset_clock)
  );

  always_ff @(posedge offset_clock or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 32'd0;
    end else if (state == CH_BEGIN) begin
      offset <= 32'd0;
    end else if (taylor) begin
      // The step is at least one LSB of u while V is nonzero
      if (scaled_q[31:0] > remaining) begin
        offset <= remaining;
      end else if (scaled_q[31:0] == 32'd0 && travel != 32'd0) begin
        offset <= (remaining == 32'd0) ? 32'd0 : 32'd1;
      end else begin
        offset <= scaled_q[31:0];
      end
    end else begin
      offset <= offset_next;
    end
  end

  // Segment descriptor
  wire segment_clock;

  clock_gate u_segment_gate (
    .clk(clk),
    .enable(link_stop || (state == EVAL_WAIT && first_wait && taylor)),
    .test_enable(scan_en),
    .gated_clk(segment_clock)
  );

  always_ff @(posedge segment_clock or negedge rst_n) begin
    if (!rst_n) begin
      feed <= 32'd0;
      tolerance <= 16'd0;
      last_segment <= 1'b0;
      end_index <= 9'd0;
    end else if (link_stop) begin
      feed <= 32'd0;
      tolerance <= 16'd0;
      last_segment <= 1'b0;
      end_index <= 9'd0;
    end else begin
      feed <= seg0_rdata;
      tolerance <= seg1_rdata[31:16];
      last_segment <= seg1_rdata[0];
      end_index <= seg1_rdata[15:7];
    end
  end

  // Evaluation results
  logic eval_taken;

  assign eval_taken = state == EVAL_WAIT && eval_done;

  wire result_clock;
  wire work_clock;
  wire previous_clock;

  clock_gate u_result_gate (
    .clk(clk),
    .enable(eval_taken),
    .test_enable(scan_en),
    .gated_clk(result_clock)
  );

  clock_gate u_work_gate (
    .clk(clk),
    .enable(state == CH_BEGIN || eval_taken),
    .test_enable(scan_en),
    .gated_clk(work_clock)
  );

  clock_gate u_previous_gate (
    .clk(clk),
    .enable(eval_taken && taylor),
    .test_enable(scan_en),
    .gated_clk(previous_clock)
  );

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      end_slot <= 9'd0;
      end_behind <= 1'b0;
      shift1 <= 6'sd0;
      shift2 <= 6'sd0;
    end else begin
      end_slot <= knot_slot_sum;
      end_behind <= end_back;
      shift1 <= shift1_next;
      shift2 <= shift2_next;
    end
  end

  always_ff @(posedge work_clock or negedge rst_n) begin
    if (!rst_n) begin
      work_span <= 10'd0;
      work_knot_slot <= 9'd0;
      work_cp_slot <= 9'd0;
    end else if (state == CH_BEGIN && start_now) begin
      work_span <= 10'd3;
      work_knot_slot <= knot_slot_sum;
      work_cp_slot <= cp_slot_sum;
    end else if (state == CH_BEGIN) begin
      work_span <= chan_span[channel];
      work_knot_slot <= chan_knot_slot[channel];
      work_cp_slot <= chan_cp_slot[channel];
    end else begin
      work_span <= eval_span_out;
      work_knot_slot <= eval_knot_slot_out;
      work_cp_slot <= eval_cp_slot_out;
    end
  end

  always_ff @(posedge previous_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 5; index++) begin
        previous[index] <= 48'd0;
      end
    end else begin
      for (int index = 0; index < 5; index++) begin
        previous[index] <= eval_c[48 * index +: 48];
      end
    end
  end

  // Accumulators, cleared when an evaluation is taken
  // Only the Taylor step accumulates |C'|^2 in sum1. The evaluator's error
  // cycle ends the arithmetic before any accumulation.
  logic       accumulating;
  logic [2:0] sum_load;

  assign accumulating = arith_active && !(step == 7'd0 && eval_error);
  assign sum_load[0] = eval_taken || (accumulating && taylor && select_accumulate[0]);
  assign sum_load[1] = eval_taken || (accumulating && select_accumulate[1]);
  assign sum_load[2] = eval_taken || (accumulating && select_accumulate[2]);

  wire [2:0] sum_clock;

  for (genvar index = 0; index < 3; index++) begin : g_sum_gate
    clock_gate u_sum_gate (
      .clk(clk),
      .enable(sum_load[index]),
      .test_enable(scan_en),
      .gated_clk(sum_clock[index])
    );
  end

  always_ff @(posedge sum_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      sum1 <= 66'd0;
    end else begin
      sum1 <= arith_active ? accumulate_sum : 66'd0;
    end
  end

  always_ff @(posedge sum_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      sum2 <= 66'd0;
    end else begin
      sum2 <= arith_active ? accumulate_sum : 66'd0;
    end
  end

  always_ff @(posedge sum_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      sum3 <= 66'd0;
    end else begin
      sum3 <= arith_active ? accumulate_sum : 66'd0;
    end
  end

  // Taylor and correction results, each gated on the step that loads it
  function automatic logic taylor_load(input int at);
    return at inside {3, 5, 11, 21, 22, 35, 48, 52, 56, 57, 60};
  endfunction

  function automatic logic correction_load(input int at);
    return at inside {2, 11, 14, 16, 17};
  endfunction

  wire [60:3] taylor_clock;
  wire [17:2] correction_clock;

  for (genvar at = 3; at <= 60; at++) begin : g_taylor_step
    if (taylor_load(at)) begin : g_gate
      clock_gate u_taylor_gate (
        .clk(clk),
        .enable(arith_active && taylor && step == 7'(at)),
        .test_enable(scan_en),
        .gated_clk(taylor_clock[at])
      );
    end else begin : g_unused
      assign taylor_clock[at] = 1'b0;
    end
  end

  for (genvar at = 2; at <= 17; at++) begin : g_correction_step
    if (correction_load(at)) begin : g_gate
      clock_gate u_correction_gate (
        .clk(clk),
        .enable(arith_active && !taylor && step == 7'(at)),
        .test_enable(scan_en),
        .gated_clk(correction_clock[at])
      );
    end else begin : g_unused
      assign correction_clock[at] = 1'b0;
    end
  end

  always_ff @(posedge taylor_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      command <= 32'd0;
      remaining <= 32'd0;
    end else begin
      command <= command_next;
      remaining <= (end_distance[31] || end_behind) ? 32'd0 : end_distance;
    end
  end

  always_ff @(posedge taylor_clock[5] or negedge rst_n) begin
    if (!rst_n) begin
      v_mantissa <= 24'd0;
      v_exponent <= 10'sd0;
    end else begin
      v_mantissa <= norm_mantissa;
      v_exponent <= 10'(norm_exponent);
    end
  end

  always_ff @(posedge taylor_clock[11] or negedge rst_n) begin
    if (!rst_n) begin
      s_mantissa <= 24'd0;
      s_exponent <= 10'sd0;
    end else begin
      s_mantissa <= norm_mantissa;
      s_exponent <= 10'(norm_exponent);
    end
  end

  always_ff @(posedge taylor_clock[21] or negedge rst_n) begin
    if (!rst_n) begin
      p_mantissa <= 24'd0;
      p_exponent <= 10'sd0;
      p_negative <= 1'b0;
    end else begin
      p_mantissa <= norm_mantissa;
      p_exponent <= 10'(norm_exponent);
      p_negative <= sum3[65];
    end
  end

  always_ff @(posedge taylor_clock[22] or negedge rst_n) begin
    if (!rst_n) begin
      root_s <= 24'd0;
    end else begin
      root_s <= unit_a_result;
    end
  end

  always_ff @(posedge taylor_clock[35] or negedge rst_n) begin
    if (!rst_n) begin
      x_c_mantissa <= 24'd0;
      x_c_exponent <= 10'sd0;
    end else begin
      x_c_mantissa <= unit_a_result;
      x_c_exponent <= v_exponent - 10'(shift1) - 10'sd28;
    end
  end

  always_ff @(posedge taylor_clock[48] or negedge rst_n) begin
    if (!rst_n) begin
      k_mantissa <= 24'd0;
      k_exponent <= 10'sd0;
    end else begin
      k_mantissa <= (sum1 == 66'd0) ? 24'd0 : unit_a_result;
      k_exponent <= p_exponent - s_exponent - 10'sd23 + 10'(shift2) - 10'(shift1);
    end
  end

  always_ff @(posedge taylor_clock[52] or negedge rst_n) begin
    if (!rst_n) begin
      x_mantissa <= 24'd0;
      x_exponent <= 10'sd0;
    end else begin
      x_mantissa <= x_select_mantissa;
      x_exponent <= x_select_exponent;
    end
  end

  always_ff @(posedge taylor_clock[56] or negedge rst_n) begin
    if (!rst_n) begin
      factor <= 34'sd0;
    end else if (p_negative) begin
      factor <= 34'sd1073741824 + $signed({1'b0, scaled_q[32:0]});
    end else begin
      factor <= 34'sd1073741824 - $signed({1'b0, scaled_q[32:0]});
    end
  end

  always_ff @(posedge taylor_clock[57] or negedge rst_n) begin
    if (!rst_n) begin
      xh_exponent <= 10'sd0;
    end else begin
      xh_exponent <= 10'(norm_exponent);
    end
  end

  always_ff @(posedge taylor_clock[60] or negedge rst_n) begin
    if (!rst_n) begin
      travel_exponent <= 10'sd0;
    end else begin
      travel_exponent <= 10'(norm_exponent);
    end
  end

  always_ff @(posedge correction_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      h_mantissa <= 24'd0;
      h_exponent <= 10'sd0;
    end else begin
      h_mantissa <= norm_mantissa;
      h_exponent <= 10'(norm_exponent);
    end
  end

  always_ff @(posedge correction_clock[11] or negedge rst_n) begin
    if (!rst_n) begin
      projection_exponent <= 10'sd0;
      projection_negative <= 1'b0;
      projection_zero <= 1'b0;
    end else begin
      projection_exponent <= 10'(norm_exponent);
      projection_negative <= sum3[65];
      projection_zero <= norm_mantissa == 24'd0;
    end
  end

  always_ff @(posedge correction_clock[14] or negedge rst_n) begin
    if (!rst_n) begin
      error_negative <= 1'b0;
      error_positive <= 1'b0;
      error_within <= 1'b0;
      error_magnitude <= 66'd0;
      error_near <= 1'b0;
      offset_below_fallback <= 1'b0;
    end else begin
      error_negative <= error_up[66];
      error_positive <= error_down[66];
      error_within <= upper_total[67] && !lower_total[67];
      error_magnitude <= error_up[66] ? error_down[65:0] : error_up[65:0];
      error_near <= {1'b0, sum2} <= {6'd0, mul_product[65:6], 1'b0};
      offset_below_fallback <= offset < fallback_offset;
    end
  end

  always_ff @(posedge correction_clock[16] or negedge rst_n) begin
    if (!rst_n) begin
      error_mantissa <= 24'd0;
      error_exponent <= 10'sd0;
    end else begin
      error_mantissa <= norm_mantissa;
      error_exponent <= 10'(norm_exponent);
    end
  end

  // Scale by the nearest power of two for a chord above about 1.4 V, or
  // double or halve without a forward projection
  always_ff @(posedge correction_clock[17] or negedge rst_n) begin
    if (!rst_n) begin
      power_scale <= 1'b0;
      power_shift <= 8'sd0;
    end else begin
      power_scale <= (error_negative && far_distance >= 10'sd0) || projection_negative || projection_zero;
      if (error_negative && far_distance >= 10'sd0) begin
        power_shift <= -8'((far_distance + 10'sd2) >>> 1);
      end else begin
        power_shift <= error_positive ? 8'sd1 : -8'sd1;
      end
    end
  end

  // Channel registers, each group behind its own gate
  for (genvar index = 0; index < 6; index++) begin : g_channel
    logic turn_here;
    logic drain_here;
    logic knot_drained;
    logic cp_drained;
    logic seg_drained;
    logic knot_count_load;
    logic cp_count_load;
    logic seg_count_load;

    assign turn_here = channel == 3'(index);
    assign drain_here = drain_commit && drain_channel == 3'(index);
    assign knot_drained = drain_here && drain_knot_drop != 10'd0;
    assign cp_drained = drain_here && drain_cp_drop != 10'd0;
    assign seg_drained = drain_here && drain_seg_drop != 9'd0;
    assign knot_count_load = link_stop || bist_clear || knot_drained || (knot_rd_count_write && turn_here);
    assign cp_count_load = link_stop || bist_clear || cp_drained || (cp_rd_count_write && turn_here);
    assign seg_count_load = link_stop || bist_clear || seg_drained || (seg_rd_count_write && turn_here);

    // Read counts
    // A drain overrides the sequencer's write, which overrides the restart
    // after a march.
    wire knot_count_clock;
    wire cp_count_clock;
    wire seg_count_clock;

    clock_gate u_knot_count_gate (
      .clk(clk),
      .enable(knot_count_load),
      .test_enable(scan_en),
      .gated_clk(knot_count_clock)
    );

    clock_gate u_cp_count_gate (
      .clk(clk),
      .enable(cp_count_load),
      .test_enable(scan_en),
      .gated_clk(cp_count_clock)
    );

    clock_gate u_seg_count_gate (
      .clk(clk),
      .enable(seg_count_load),
      .test_enable(scan_en),
      .gated_clk(seg_count_clock)
    );

    always_ff @(posedge knot_count_clock or negedge rst_n) begin
      if (!rst_n) begin
        knot_rd_count[index] <= 10'd0;
      end else if (link_stop) begin
        knot_rd_count[index] <= 10'd0;
      end else if (knot_drained) begin
        knot_rd_count[index] <= drain_knot_target;
      end else if (knot_rd_count_write && turn_here) begin
        knot_rd_count[index] <= knot_rd_count_value;
      end else begin
        knot_rd_count[index] <= knot_wr_count[index];
      end
    end

    always_ff @(posedge cp_count_clock or negedge rst_n) begin
      if (!rst_n) begin
        cp_rd_count[index] <= 10'd0;
      end else if (link_stop) begin
        cp_rd_count[index] <= 10'd0;
      end else if (cp_drained) begin
        cp_rd_count[index] <= drain_cp_target;
      end else if (cp_rd_count_write && turn_here) begin
        cp_rd_count[index] <= cp_rd_count_value;
      end else begin
        cp_rd_count[index] <= cp_wr_count[index];
      end
    end

    always_ff @(posedge seg_count_clock or negedge rst_n) begin
      if (!rst_n) begin
        seg_rd_count[index] <= 9'd0;
      end else if (link_stop) begin
        seg_rd_count[index] <= 9'd0;
      end else if (seg_drained) begin
        seg_rd_count[index] <= drain_seg_target;
      end else if (seg_rd_count_write && turn_here) begin
        seg_rd_count[index] <= seg_rd_count_value;
      end else begin
        seg_rd_count[index] <= seg_wr_count[index];
      end
    end

    wire place_clock;
    wire parameter_clock;
    wire first_clock;
    wire knot_ring_clock;
    wire cp_ring_clock;
    wire seg_ring_clock;
    wire feed_scale_clock;

    clock_gate u_place_gate (
      .clk(clk),
      .enable(link_stop || (chan_span_write && turn_here)),
      .test_enable(scan_en),
      .gated_clk(place_clock)
    );

    clock_gate u_parameter_gate (
      .clk(clk),
      .enable(link_stop || (chan_u_write && turn_here)),
      .test_enable(scan_en),
      .gated_clk(parameter_clock)
    );

    clock_gate u_first_gate (
      .clk(clk),
      .enable(link_stop || channel_start[index]),
      .test_enable(scan_en),
      .gated_clk(first_clock)
    );

    clock_gate u_knot_ring_gate (
      .clk(clk),
      .enable(link_stop || host_knot_ring[index]),
      .test_enable(scan_en),
      .gated_clk(knot_ring_clock)
    );

    clock_gate u_cp_ring_gate (
      .clk(clk),
      .enable(link_stop || host_cp_ring[index]),
      .test_enable(scan_en),
      .gated_clk(cp_ring_clock)
    );

    clock_gate u_seg_ring_gate (
      .clk(clk),
      .enable(link_stop || host_seg_ring[index]),
      .test_enable(scan_en),
      .gated_clk(seg_ring_clock)
    );

    clock_gate u_feed_scale_gate (
      .clk(clk),
      .enable(link_stop || host_feed_scale[index]),
      .test_enable(scan_en),
      .gated_clk(feed_scale_clock)
    );

    // Span and slots
    always_ff @(posedge place_clock or negedge rst_n) begin
      if (!rst_n) begin
        chan_span[index] <= 10'd0;
        chan_knot_slot[index] <= 9'd0;
        chan_cp_slot[index] <= 9'd0;
      end else if (link_stop) begin
        chan_span[index] <= 10'd0;
        chan_knot_slot[index] <= 9'd0;
        chan_cp_slot[index] <= 9'd0;
      end else begin
        chan_span[index] <= chan_span_value;
        chan_knot_slot[index] <= chan_knot_slot_value;
        chan_cp_slot[index] <= chan_cp_slot_value;
      end
    end

    // Parameter
    always_ff @(posedge parameter_clock or negedge rst_n) begin
      if (!rst_n) begin
        chan_u[index] <= 32'd0;
      end else if (link_stop) begin
        chan_u[index] <= 32'd0;
      end else begin
        chan_u[index] <= chan_u_value;
      end
    end

    // Read counts at the start
    always_ff @(posedge first_clock or negedge rst_n) begin
      if (!rst_n) begin
        knot_first[index] <= 10'd0;
        cp_first[index] <= 10'd0;
      end else if (link_stop) begin
        knot_first[index] <= 10'd0;
        cp_first[index] <= 10'd0;
      end else begin
        knot_first[index] <= knot_rd_count[index];
        cp_first[index] <= cp_rd_count[index];
      end
    end

    // Ring registers
    always_ff @(posedge knot_ring_clock or negedge rst_n) begin
      if (!rst_n) begin
        knot_base[index] <= 9'd0;
        knot_length[index] <= 10'd6;
      end else if (link_stop) begin
        knot_base[index] <= 9'd0;
        knot_length[index] <= 10'd6;
      end else begin
        knot_base[index] <= new_base;
        knot_length[index] <= new_length;
      end
    end

    always_ff @(posedge cp_ring_clock or negedge rst_n) begin
      if (!rst_n) begin
        cp_base[index] <= 9'd0;
        cp_length[index] <= 10'd4;
      end else if (link_stop) begin
        cp_base[index] <= 9'd0;
        cp_length[index] <= 10'd4;
      end else begin
        cp_base[index] <= new_base;
        cp_length[index] <= new_length;
      end
    end

    always_ff @(posedge seg_ring_clock or negedge rst_n) begin
      if (!rst_n) begin
        seg_base[index] <= 8'd0;
        seg_length[index] <= 9'd1;
      end else if (link_stop) begin
        seg_base[index] <= 8'd0;
        seg_length[index] <= 9'd1;
      end else begin
        seg_base[index] <= reg_wdata_q[7:0];
        seg_length[index] <= reg_wdata_q[24:16];
      end
    end

    // Feed scale
    always_ff @(posedge feed_scale_clock or negedge rst_n) begin
      if (!rst_n) begin
        feed_scale[index] <= 16'h8000;
      end else if (link_stop) begin
        feed_scale[index] <= 16'h8000;
      end else begin
        feed_scale[index] <= reg_wdata_q[15:0];
      end
    end
  end

  // Frame positions
  // The thirty words rotate by one for every frame word, so the running
  // channel's five words always sit at the head. A stop of the core side
  // clears them, because every channel starts again from position 0. The
  // head also takes the finished point, which never falls in a rotating
  // cycle.
  logic position_rotate;

  assign position_rotate = state == WRITE || (state == IDLE && position_turn != 5'd0);

  wire head_clock;
  wire tail_clock;

  clock_gate u_head_gate (
    .clk(clk),
    .enable(link_stop || finish || position_rotate),
    .test_enable(scan_en),
    .gated_clk(head_clock)
  );

  clock_gate u_tail_gate (
    .clk(clk),
    .enable(link_stop || position_rotate),
    .test_enable(scan_en),
    .gated_clk(tail_clock)
  );

  always_ff @(posedge head_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 5; index++) begin
        position[index] <= 32'd0;
      end
    end else if (link_stop) begin
      for (int index = 0; index < 5; index++) begin
        position[index] <= 32'd0;
      end
    end else if (finish) begin
      for (int axis_index = 0; axis_index < 5; axis_index++) begin
        position[axis_index] <= accept ? rounded[axis_index] : fallback_position[axis_index];
      end
    end else begin
      for (int index = 0; index < 5; index++) begin
        position[index] <= position[index + 1];
      end
    end
  end

  always_ff @(posedge tail_clock or negedge rst_n) begin
    if (!rst_n) begin
      position_turn <= 5'd0;
      for (int index = 5; index < 30; index++) begin
        position[index] <= 32'd0;
      end
    end else if (link_stop) begin
      position_turn <= 5'd0;
      for (int index = 5; index < 30; index++) begin
        position[index] <= 32'd0;
      end
    end else begin
      position_turn <= (position_turn == 5'd29) ? 5'd0 : position_turn + 5'd1;
      for (int index = 5; index < 30; index++) begin
        position[index] <= position[(index + 1) % 30];
      end
    end
  end

  // Sticky status and cycle measurement
  logic measure_clear_step;
  logic measure_clear_channel;
  logic measure_clear_tick;

  assign measure_clear_step = reg_grant && reg_write_q && reg_unit_q == 4'hF && reg_addr_q == 8'h06;
  assign measure_clear_channel = reg_grant && reg_write_q && reg_unit_q == 4'hF && reg_addr_q == 8'h07;
  assign measure_clear_tick = reg_grant && reg_write_q && reg_unit_q == 4'hF && reg_addr_q == 8'h08;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      bist_lost <= 1'b0;
      step_counter <= 16'd0;
      channel_counter <= 16'd0;
      tick_counter <= 16'd0;
    end else begin
      if (tick_go && frames_unread >= 4'd8) begin
        overflow <= 1'b1;
      end
      if (bist_clear) begin
        bist_lost <= 1'b1;
      end

      // Count from 1 in the first cycle of each interval
      step_counter <= step_counter + 16'd1;
      channel_counter <= channel_counter + 16'd1;
      tick_counter <= tick_counter + 16'd1;
      if (state == EVAL_START && !taylor) begin
        step_counter <= 16'd2;
      end
      if (state == CH_BEGIN) begin
        channel_counter <= 16'd2;
      end
      if (state == IDLE) begin
        tick_counter <= 16'd2;
      end
    end
  end

  // Keep the longest of each interval
  logic step_longer;
  logic channel_longer;
  logic tick_longer;

  assign step_longer = state == ARITH && !taylor && (step == 7'd28 || finish) && step_counter > step_longest;
  assign channel_longer = state == WRITE && word == 3'd4 && channel_counter > channel_longest;
  assign tick_longer = state == STATUS && tick_counter > tick_longest;

  wire step_longest_clock;
  wire channel_longest_clock;
  wire tick_longest_clock;

  clock_gate u_step_longest_gate (
    .clk(clk),
    .enable(measure_clear_step || step_longer),
    .test_enable(scan_en),
    .gated_clk(step_longest_clock)
  );

  clock_gate u_channel_longest_gate (
    .clk(clk),
    .enable(measure_clear_channel || channel_longer),
    .test_enable(scan_en),
    .gated_clk(channel_longest_clock)
  );

  clock_gate u_tick_longest_gate (
    .clk(clk),
    .enable(measure_clear_tick || tick_longer),
    .test_enable(scan_en),
    .gated_clk(tick_longest_clock)
  );

  always_ff @(posedge step_longest_clock or negedge rst_n) begin
    if (!rst_n) begin
      step_longest <= 16'd0;
    end else if (measure_clear_step) begin
      step_longest <= 16'd0;
    end else begin
      step_longest <= step_counter;
    end
  end

  always_ff @(posedge channel_longest_clock or negedge rst_n) begin
    if (!rst_n) begin
      channel_longest <= 16'd0;
    end else if (measure_clear_channel) begin
      channel_longest <= 16'd0;
    end else begin
      channel_longest <= channel_counter;
    end
  end

  always_ff @(posedge tick_longest_clock or negedge rst_n) begin
    if (!rst_n) begin
      tick_longest <= 16'd0;
    end else if (measure_clear_tick) begin
      tick_longest <= 16'd0;
    end else begin
      tick_longest <= tick_counter;
    end
  end

endmodule
