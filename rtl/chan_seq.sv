// Channel sequencer

module chan_seq (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          rst_link_n,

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

  function automatic logic [8:0] slot_sub(input logic [8:0] slot, input logic [9:0] n,
                                          input logic [8:0] base, input logic [9:0] length);
    logic [10:0] result;
    if ({2'd0, slot} < {2'd0, base} + {1'd0, n}) begin
      result = {2'd0, slot} + {1'd0, length} - {1'd0, n};
    end else begin
      result = {2'd0, slot} - {1'd0, n};
    end
    return result[8:0];
  endfunction

  // Bit length of a magnitude
  function automatic logic [6:0] bit_length(input logic [65:0] value);
    logic [6:0] length;
    length = 7'd0;
    for (int bit_index = 0; bit_index < 66; bit_index++) begin
      if (value[bit_index]) begin
        length = 7'(bit_index + 1);
      end
    end
    return length;
  endfunction

  // Shift a magnitude by a signed amount and saturate
  function automatic logic [35:0] scale(input logic [65:0] value, input logic signed [9:0] amount,
                                        input logic [35:0] limit);
    logic signed [10:0] right;
    logic [101:0]       wide;
    right = 11'sd36 - 11'(amount);
    wide = 102'd0;
    if (right < 0) begin
      wide = (value != 66'd0) ? {102{1'b1}} : 102'd0;
    end else if (right <= 11'sd101) begin
      wide = {value, 36'd0} >> right[6:0];
    end
    if (wide > {66'd0, limit}) begin
      return limit;
    end
    return wide[35:0];
  endfunction

  // Synchronizers for the crossings
  logic [59:0] knot_wr_sync;
  logic [59:0] cp_wr_sync;
  logic [53:0] seg_wr_sync;
  logic [3:0]  sp_rd_sync;
  logic        tick_sync;
  logic        reg_req_sync;

  for (genvar index = 0; index < 60; index++) begin : g_sync_knot
    sync_bit u_sync_knot (.clk(clk), .rst_n(rst_link_n), .d(knot_wr_gray[index]), .q(knot_wr_sync[index]));
    sync_bit u_sync_cp (.clk(clk), .rst_n(rst_link_n), .d(cp_wr_gray[index]), .q(cp_wr_sync[index]));
  end

  for (genvar index = 0; index < 54; index++) begin : g_sync_seg
    sync_bit u_sync_seg (.clk(clk), .rst_n(rst_link_n), .d(seg_wr_gray[index]), .q(seg_wr_sync[index]));
  end

  for (genvar index = 0; index < 4; index++) begin : g_sync_sp
    sync_bit u_sync_sp (.clk(clk), .rst_n(rst_link_n), .d(sp_rd_gray[index]), .q(sp_rd_sync[index]));
  end

  sync_bit u_sync_tick (.clk(clk), .rst_n(rst_link_n), .d(tick_toggle), .q(tick_sync));
  sync_bit u_sync_reg (.clk(clk), .rst_n(rst_link_n), .d(reg_req_toggle), .q(reg_req_sync));

  // Write counts in binary
  logic [9:0] knot_wr_count [6];
  logic [9:0] cp_wr_count [6];
  logic [8:0] seg_wr_count [6];
  logic [3:0] sp_rd_count;

  for (genvar index = 0; index < 6; index++) begin : g_decode
    logic [9:0] seg_wide;
    assign knot_wr_count[index] = from_gray(knot_wr_sync[10 * index +: 10]);
    assign cp_wr_count[index] = from_gray(cp_wr_sync[10 * index +: 10]);
    assign seg_wide = from_gray({1'b0, seg_wr_sync[9 * index +: 9]});
    assign seg_wr_count[index] = seg_wide[8:0];
  end

  logic [9:0] sp_rd_wide;

  assign sp_rd_wide = from_gray({6'd0, sp_rd_sync});
  assign sp_rd_count = sp_rd_wide[3:0];

  // Each received Gray pointer moves at most one bit a cycle
  logic [59:0] knot_wr_last;
  logic [59:0] cp_wr_last;
  logic [53:0] seg_wr_last;
  logic [3:0]  sp_rd_last;
  logic [59:0] knot_wr_moved;
  logic [59:0] cp_wr_moved;
  logic [53:0] seg_wr_moved;
  logic [3:0]  sp_rd_moved;

  assign knot_wr_moved = knot_wr_sync ^ knot_wr_last;
  assign cp_wr_moved = cp_wr_sync ^ cp_wr_last;
  assign seg_wr_moved = seg_wr_sync ^ seg_wr_last;
  assign sp_rd_moved = sp_rd_sync ^ sp_rd_last;

  always_ff @(posedge clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      knot_wr_last <= 60'd0;
      cp_wr_last <= 60'd0;
      seg_wr_last <= 54'd0;
      sp_rd_last <= 4'd0;
    end else begin
      knot_wr_last <= knot_wr_sync;
      cp_wr_last <= cp_wr_sync;
      seg_wr_last <= seg_wr_sync;
      sp_rd_last <= sp_rd_sync;
    end
  end

  for (genvar index = 0; index < 6; index++) begin : g_gray_check
    logic [9:0] knot_step;
    logic [9:0] cp_step;
    logic [8:0] seg_step;
    assign knot_step = knot_wr_moved[10 * index +: 10];
    assign cp_step = cp_wr_moved[10 * index +: 10];
    assign seg_step = seg_wr_moved[9 * index +: 9];
    always_ff @(posedge clk) begin
      knot_gray_step: assert ((knot_step & (knot_step - 10'd1)) == 10'd0);
      cp_gray_step: assert ((cp_step & (cp_step - 10'd1)) == 10'd0);
      seg_gray_step: assert ((seg_step & (seg_step - 9'd1)) == 9'd0);
    end
  end

  always_ff @(posedge clk) begin
    sp_gray_step: assert ((sp_rd_moved & (sp_rd_moved - 4'd1)) == 4'd0);
  end

  // Per-channel state
  logic        running [6];
  logic        start_pending [6];
  logic        stop_pending [6];
  logic        done [6];
  logic        starved [6];
  logic        knot_error [6];
  logic        write_refused [6];
  logic [31:0] chan_u [6];
  logic [9:0]  chan_span [6];
  logic [8:0]  chan_knot_slot [6];
  logic [8:0]  chan_cp_slot [6];
  logic [9:0]  knot_first [6];
  logic [9:0]  cp_first [6];
  logic [9:0]  knot_rd_count [6];
  logic [8:0]  knot_rd_slot [6];
  logic [9:0]  cp_rd_count [6];
  logic [8:0]  cp_rd_slot [6];
  logic [8:0]  seg_rd_count [6];
  logic [7:0]  seg_rd_slot [6];
  logic [8:0]  knot_base [6];
  logic [9:0]  knot_length [6];
  logic [8:0]  cp_base [6];
  logic [9:0]  cp_length [6];
  logic [7:0]  seg_base [6];
  logic [8:0]  seg_length [6];
  logic [15:0] feed_scale [6];
  logic [31:0] position [6][5];

  for (genvar index = 0; index < 6; index++) begin : g_levels
    assign chan_running[index] = running[index];
    assign chan_done[index] = done[index];
    assign chan_starved[index] = starved[index] & running[index];
    assign chan_error[index] = knot_error[index];
    assign knot_rd_gray[10 * index +: 10] = to_gray(knot_rd_count[index]);
    assign cp_rd_gray[10 * index +: 10] = to_gray(cp_rd_count[index]);
    logic [9:0] seg_rd_wide;
    assign seg_rd_wide = to_gray({1'b0, seg_rd_count[index]});
    assign seg_rd_gray[9 * index +: 9] = seg_rd_wide[8:0];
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
  logic        bist_last;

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
  logic [65:0]        sum3_negated;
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
  logic [35:0]        step_value;
  logic [8:0]         end_index;
  logic [23:0]        error_mantissa;
  logic signed [9:0]  error_exponent;

  // Measurement
  logic [15:0] step_counter;
  logic [15:0] channel_counter;
  logic [15:0] tick_counter;
  logic [15:0] step_longest;
  logic [15:0] channel_longest;
  logic [15:0] tick_longest;

  // Arithmetic step in progress
  logic       arith_active;
  logic [6:0] arith_step;

  assign arith_active = (state == EVAL_WAIT && eval_done) || state == ARITH;
  assign arith_step = (state == ARITH) ? step : 7'd0;

  // Axis served by the multiplier in this step
  logic [2:0] axis;

  always_comb begin
    axis = 3'd0;
    if (taylor) begin
      if (arith_step >= 7'd11) begin
        axis = 3'(arith_step - 7'd11);
      end else if (arith_step >= 7'd6) begin
        axis = 3'(arith_step - 7'd6);
      end else if (arith_step >= 7'd1) begin
        axis = 3'(arith_step - 7'd1);
      end
    end else begin
      if (arith_step >= 7'd6) begin
        axis = 3'(arith_step - 7'd5);
      end else if (arith_step >= 7'd1) begin
        axis = 3'(arith_step - 7'd1);
      end
    end
  end

  // Normalized derivative and chord components
  logic signed [47:0] d1_component;
  logic signed [47:0] d2_component;
  logic signed [47:0] c_component;
  logic signed [32:0] d1_scaled;
  logic signed [32:0] d2_scaled;
  logic signed [32:0] chord_component;
  logic signed [48:0] chord_difference;
  logic signed [48:0] chord_eighth;

  function automatic logic signed [32:0] normalize_component(input logic signed [47:0] value,
                                                             input logic signed [5:0] amount);
    logic signed [76:0] wide;
    wide = $signed({value, 29'd0}) >>> (7'(amount) + 7'd29);
    return wide[32:0];
  endfunction

  assign d1_component = $signed(eval_d1[48 * axis +: 48]);
  assign d2_component = $signed(eval_d2[48 * axis +: 48]);
  assign c_component = $signed(eval_c[48 * axis +: 48]);
  assign d1_scaled = normalize_component(d1_component, shift1);
  assign d2_scaled = normalize_component(d2_component, shift2);
  assign chord_difference = 49'(c_component) - 49'($signed(previous[axis]));
  assign chord_eighth = chord_difference >>> 3;

  always_comb begin
    if (chord_eighth > 49'sd1073741823) begin
      chord_component = 33'sd1073741823;
    end else if (chord_eighth < -49'sd1073741824) begin
      chord_component = -33'sd1073741824;
    end else begin
      chord_component = 33'(chord_eighth);
    end
  end

  // Scale of the derivative vectors, straight from the evaluator outputs
  logic [47:0]       envelope1;
  logic [47:0]       envelope2;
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

  assign shift1_next = 6'($signed({1'b0, bit_length({18'd0, envelope1})}) - 8'sd29);
  assign shift2_next = 6'($signed({1'b0, bit_length({18'd0, envelope2})}) - 8'sd29);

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

  logic               limit_mul_issue;
  logic [32:0]        limit_mul_a;
  logic [32:0]        limit_mul_b;
  logic               limit_norm_request;
  logic               limited;
  logic [15:0]        x_root;
  logic signed [9:0]  root_exponent;
  logic [31:0]        travel;
  logic [23:0]        root_s_now;

  assign root_s_now = (arith_step == 7'd22) ? unit_a_result : root_s;

  step_math u_step_math (
    .clk(clk),
    .rst_n(rst_link_n),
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
    .rst_n(rst_link_n),
    .active(arith_active && taylor),
    .step(arith_step),
    .tolerance(tolerance),
    .command(command),
    .sum_s(sum1[60:0]),
    .sum_q(sum2[60:0]),
    .sum_p(sum3[61:0]),
    .root_s(root_s_now),
    .shift1(shift1),
    .shift2(shift2),
    .x_mantissa(x_c_mantissa),
    .x_exponent(x_c_exponent),
    .mul_product(mul_product),
    .mul_issue(limit_mul_issue),
    .mul_a(limit_mul_a),
    .mul_b(limit_mul_b),
    .unit_start(unit_b_start),
    .unit_root(unit_b_root),
    .unit_short(unit_b_short),
    .unit_operand(unit_b_operand),
    .unit_divisor(unit_b_divisor),
    .unit_result(unit_b_result),
    .norm_request(limit_norm_request),
    .norm_mantissa(norm_mantissa),
    .norm_exponent(norm_exponent),
    .limited(limited),
    .x_root(x_root),
    .root_exponent(root_exponent),
    .travel(travel)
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

  // Both signs of C'.C'' are accumulated, so no negation sits ahead of the normalizer
  assign sum3_magnitude = sum3[65] ? sum3_negated : sum3;

  // Multiplier, unit and normalizer requests by step
  always_comb begin
    mul_issue = 1'b0;
    mul_a = 33'd0;
    mul_b = 33'd0;
    unit_a_start = 1'b0;
    unit_a_root = 1'b0;
    unit_a_operand = 48'd0;
    unit_a_divisor = 24'd0;
    norm_value = 66'd0;
    if (arith_active && taylor) begin
      mul_issue = limit_mul_issue;
      mul_a = limit_mul_a;
      mul_b = limit_mul_b;
      if (limit_norm_request) begin
        norm_value = mul_product;
      end
      if (arith_step == 7'd0) begin
        mul_issue = 1'b1;
        mul_a = {1'b0, feed};
        mul_b = {17'd0, feed_scale[channel]};
      end else if (arith_step >= 7'd1 && arith_step <= 7'd5) begin
        mul_issue = 1'b1;
        mul_a = d1_scaled;
        mul_b = d1_scaled;
      end else if (arith_step >= 7'd6 && arith_step <= 7'd10) begin
        mul_issue = 1'b1;
        mul_a = d2_scaled;
        mul_b = d2_scaled;
      end else if (arith_step >= 7'd11 && arith_step <= 7'd15) begin
        mul_issue = 1'b1;
        mul_a = d1_scaled;
        mul_b = d2_scaled;
      end else if (arith_step == 7'd51) begin
        mul_issue = 1'b1;
        mul_a = {9'd0, x_select_mantissa};
        mul_b = {9'd0, k_mantissa};
      end else if (arith_step == 7'd52) begin
        mul_issue = 1'b1;
        mul_a = {9'd0, x_mantissa};
        mul_b = {1'b0, eval_h};
      end else if (arith_step == 7'd56) begin
        mul_issue = 1'b1;
        mul_a = {9'd0, norm_mantissa};
        mul_b = 33'(factor);
      end
      case (arith_step)
        7'd4: norm_value = {34'd0, command};
        7'd9: norm_value = sum1;
        7'd19: norm_value = sum3_magnitude;
        7'd55: norm_value = mul_product;
        default: begin
        end
      endcase
      if (arith_step == 7'd9) begin
        unit_a_start = 1'b1;
        unit_a_root = 1'b1;
        unit_a_operand = 48'(sum1 >> 14);
      end else if (arith_step == 7'd22) begin
        unit_a_start = 1'b1;
        unit_a_operand = {3'd0, v_mantissa, 21'd0};
        unit_a_divisor = unit_a_result;
      end else if (arith_step == 7'd35) begin
        unit_a_start = 1'b1;
        unit_a_operand = {1'd0, p_mantissa, 23'd0};
        unit_a_divisor = s_mantissa;
      end
    end else if (arith_active) begin
      if (arith_step == 7'd0 || (arith_step >= 7'd6 && arith_step <= 7'd9)) begin
        mul_issue = 1'b1;
        mul_a = chord_component;
        mul_b = chord_component;
      end else if (arith_step >= 7'd1 && arith_step <= 7'd5) begin
        mul_issue = 1'b1;
        mul_a = chord_component;
        mul_b = d1_scaled;
      end else if (arith_step == 7'd10) begin
        mul_issue = 1'b1;
        mul_a = {1'b0, travel};
        mul_b = {1'b0, travel};
      end else if (arith_step == 7'd23) begin
        mul_issue = 1'b1;
        mul_a = {9'd0, error_mantissa};
        mul_b = {9'd0, unit_a_result};
      end
      case (arith_step)
        7'd0: norm_value = {34'd0, eval_h};
        7'd9: norm_value = sum3_magnitude;
        7'd14: norm_value = error_magnitude;
        default: begin
        end
      endcase
      if (arith_step == 7'd10) begin
        unit_a_start = 1'b1;
        unit_a_operand = {1'd0, h_mantissa, 23'd0};
        unit_a_divisor = norm_mantissa;
      end
    end
  end

  // Step results
  logic signed [9:0]  w_shift;
  logic [35:0]        w_magnitude;
  logic signed [9:0]  du_shift;
  logic [35:0]        du_value;
  logic signed [9:0]  correction_shift;
  logic [35:0]        correction_value;
  logic signed [35:0] offset_next;
  logic [31:0]        rounded [5];
  logic               segment_end;
  logic               accept;
  logic [31:0]        command_next;
  logic [31:0]        end_distance;

  assign w_shift = x_exponent + k_exponent + 10'sd29;
  assign w_magnitude = scale(mul_product, w_shift, 36'h0_8000_0000);
  assign du_shift = xh_exponent + x_exponent - 10'sd30;
  assign du_value = scale(mul_product, du_shift, 36'h0_FFFF_FFFF);
  assign correction_shift = error_exponent + h_exponent - projection_exponent - 10'(shift1) - 10'sd21;
  assign correction_value = scale(mul_product, correction_shift, 36'h2_0000_0000);
  assign command_next = (mul_product[65:15] > 51'hFFFF_FFFF) ? 32'hFFFF_FFFF : mul_product[46:15];
  assign end_distance = knot_rdata - u_start;

  always_comb begin
    if (error_negative != projection_negative) begin
      offset_next = $signed({4'd0, offset}) - $signed({1'b0, step_value[34:0]});
    end else begin
      offset_next = $signed({4'd0, offset}) + $signed({1'b0, step_value[34:0]});
    end
    if (offset_next < 0) begin
      offset_next = 36'sd0;
    end else if (offset_next > $signed({4'd0, remaining})) begin
      offset_next = $signed({4'd0, remaining});
    end
  end

  // Stop when the squared chord is within 2 V eps of V^2, eps = 1/8 nm
  assign accept = (error_magnitude <= {26'd0, travel, 8'd0}) || correction == 2'd3
                  || (offset == remaining && !error_negative && error_magnitude != 66'd0);
  assign segment_end = offset == remaining;

  logic finish;

  assign finish = state == ARITH && !taylor && step == 7'd14 && accept;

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
  assign tick_go = state == IDLE && (tick_event || tick_pending) && !bist_active;
  assign frames_unread = sp_wr_count - sp_rd_count;
  assign reg_pending = reg_req_sync != reg_ack_toggle;
  assign reg_grant = reg_pending && state != CH_BEGIN && state != FINISH_ERROR && !finish
                     && !(state == WRITE && starting) && !(bist_last && !bist_active);

  // Channel selected by the sequencer
  logic       ring_empty_seg;
  logic [9:0] end_offset;
  logic [8:0] start_slot;

  assign ring_empty_seg = seg_rd_count[channel] == seg_wr_count[channel];
  assign end_offset = {1'b0, 9'(end_index - work_span[8:0])};
  assign start_slot = slot_add(knot_rd_slot[channel], 10'd3, knot_base[channel], knot_length[channel]);

  logic start_now;

  assign start_now = !running[channel] && start_pending[channel] && !bist_active;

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
      cs_knot_addr = start_slot;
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
      sp_wdata = position[channel][word];
    end
    if (state == STATUS && writing) begin
      sp_en = 1'b1;
      sp_addr = {sp_wr_count[2:0], 5'd31};
      for (int index = 0; index < 6; index++) begin
        sp_wdata[index] = running[index];
        sp_wdata[8 + index] = starved[index] & running[index];
        sp_wdata[16 + index] = knot_error[index];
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

  logic [9:0] sp_wr_wide;

  assign sp_wr_wide = to_gray({6'd0, sp_wr_count});
  assign sp_wr_gray = sp_wr_wide[3:0];

  // Register write decode
  logic [2:0] reg_channel;
  logic       reg_channel_valid;
  logic       ring_write_ok;
  logic [9:0] new_length;
  logic [8:0] new_base;

  assign reg_channel = reg_unit[2:0];
  assign reg_channel_valid = reg_unit < 4'd6;
  assign new_base = reg_wdata[8:0];
  assign new_length = reg_wdata[25:16];

  always_comb begin
    ring_write_ok = 1'b0;
    if (reg_channel_valid && !running[reg_channel] && !start_pending[reg_channel]) begin
      case (reg_addr)
        8'h02: ring_write_ok = knot_rd_count[reg_channel] == knot_wr_count[reg_channel]
                               && new_length >= 10'd6 && new_length <= 10'd512
                               && {1'b0, new_base} + new_length <= 10'd512;
        8'h03: ring_write_ok = cp_rd_count[reg_channel] == cp_wr_count[reg_channel]
                               && new_length >= 10'd4 && new_length <= 10'd512
                               && {1'b0, new_base} + new_length <= 10'd512;
        8'h04: ring_write_ok = seg_rd_count[reg_channel] == seg_wr_count[reg_channel]
                               && reg_wdata[24:16] >= 9'd1 && reg_wdata[24:16] <= 9'd256
                               && {1'b0, reg_wdata[7:0]} + reg_wdata[24:16] <= 9'd256;
        default: ring_write_ok = 1'b0;
      endcase
    end
  end

  // Register read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (reg_channel_valid) begin
      case (reg_addr)
        8'h00: read_value = {31'd0, running[reg_channel]};
        8'h01: read_value = {26'd0, write_refused[reg_channel], knot_error[reg_channel], 1'b0,
                             starved[reg_channel] & running[reg_channel], done[reg_channel],
                             running[reg_channel]};
        8'h02: read_value = {6'd0, knot_length[reg_channel], 7'd0, knot_base[reg_channel]};
        8'h03: read_value = {6'd0, cp_length[reg_channel], 7'd0, cp_base[reg_channel]};
        8'h04: read_value = {7'd0, seg_length[reg_channel], 8'd0, seg_base[reg_channel]};
        8'h05: read_value = chan_u[reg_channel];
        8'h07: read_value = {16'd0, feed_scale[reg_channel]};
        default: read_value = 32'd0;
      endcase
    end else if (reg_unit == 4'hF) begin
      case (reg_addr)
        8'h06: read_value = {16'd0, step_longest};
        8'h07: read_value = {16'd0, channel_longest};
        8'h08: read_value = {16'd0, tick_longest};
        default: read_value = 32'd0;
      endcase
    end
  end

  // Ring emptying for a stop, a finished program or an evaluation error
  logic [9:0] knot_drop;
  logic [9:0] cp_drop;
  logic [8:0] seg_drop;
  logic [8:0] knot_empty_slot;
  logic [8:0] cp_empty_slot;
  logic [8:0] seg_empty_slot;

  assign knot_drop = knot_wr_count[channel] - knot_rd_count[channel];
  assign cp_drop = cp_wr_count[channel] - cp_rd_count[channel];
  assign seg_drop = seg_wr_count[channel] - seg_rd_count[channel];
  assign knot_empty_slot = slot_add(knot_rd_slot[channel], knot_drop, knot_base[channel], knot_length[channel]);
  assign cp_empty_slot = slot_add(cp_rd_slot[channel], cp_drop, cp_base[channel], cp_length[channel]);
  assign seg_empty_slot = slot_add({1'b0, seg_rd_slot[channel]}, {1'b0, seg_drop}, {1'b0, seg_base[channel]}, {1'b0, seg_length[channel]});

  logic [8:0] seg_next_slot;

  assign seg_next_slot = slot_add({1'b0, seg_rd_slot[channel]}, 10'd1, {1'b0, seg_base[channel]}, {1'b0, seg_length[channel]});

  // Sequencer and channel state
  always_ff @(posedge clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      state <= IDLE;
      channel <= 3'd0;
      step <= 7'd0;
      word <= 3'd0;
      taylor <= 1'b0;
      starting <= 1'b0;
      correction <= 2'd0;
      first_wait <= 1'b0;
      writing <= 1'b0;
      tick_seen <= 1'b0;
      tick_pending <= 1'b0;
      sp_wr_count <= 4'd0;
      sp_overflow_toggle <= 1'b0;
      reg_ack_toggle <= 1'b0;
      reg_rdata <= 32'd0;
      bist_last <= 1'b0;
      u_start <= 32'd0;
      offset <= 32'd0;
      remaining <= 32'd0;
      command <= 32'd0;
      feed <= 32'd0;
      tolerance <= 16'd0;
      last_segment <= 1'b0;
      end_slot <= 9'd0;
      work_span <= 10'd0;
      work_knot_slot <= 9'd0;
      work_cp_slot <= 9'd0;
      shift1 <= 6'sd0;
      shift2 <= 6'sd0;
      sum1 <= 66'd0;
      sum2 <= 66'd0;
      sum3 <= 66'd0;
      root_s <= 24'd0;
      v_mantissa <= 24'd0;
      v_exponent <= 10'sd0;
      s_mantissa <= 24'd0;
      s_exponent <= 10'sd0;
      p_mantissa <= 24'd0;
      p_exponent <= 10'sd0;
      p_negative <= 1'b0;
      x_c_mantissa <= 24'd0;
      x_c_exponent <= 10'sd0;
      k_mantissa <= 24'd0;
      k_exponent <= 10'sd0;
      x_mantissa <= 24'd0;
      x_exponent <= 10'sd0;
      factor <= 34'sd0;
      xh_exponent <= 10'sd0;
      h_mantissa <= 24'd0;
      h_exponent <= 10'sd0;
      projection_exponent <= 10'sd0;
      projection_negative <= 1'b0;
      error_magnitude <= 66'd0;
      error_negative <= 1'b0;
      step_value <= 36'd0;
      end_index <= 9'd0;
      sum3_negated <= 66'd0;
      error_mantissa <= 24'd0;
      error_exponent <= 10'sd0;
      for (int index = 0; index < 5; index++) begin
        previous[index] <= 48'd0;
      end
      for (int index = 0; index < 6; index++) begin
        running[index] <= 1'b0;
        start_pending[index] <= 1'b0;
        stop_pending[index] <= 1'b0;
        done[index] <= 1'b0;
        starved[index] <= 1'b0;
        knot_error[index] <= 1'b0;
        write_refused[index] <= 1'b0;
        chan_u[index] <= 32'd0;
        chan_span[index] <= 10'd0;
        chan_knot_slot[index] <= 9'd0;
        chan_cp_slot[index] <= 9'd0;
        knot_first[index] <= 10'd0;
        cp_first[index] <= 10'd0;
        knot_rd_count[index] <= 10'd0;
        knot_rd_slot[index] <= 9'd0;
        cp_rd_count[index] <= 10'd0;
        cp_rd_slot[index] <= 9'd0;
        seg_rd_count[index] <= 9'd0;
        seg_rd_slot[index] <= 8'd0;
        knot_base[index] <= 9'd0;
        knot_length[index] <= 10'd6;
        cp_base[index] <= 9'd0;
        cp_length[index] <= 10'd4;
        seg_base[index] <= 8'd0;
        seg_length[index] <= 9'd1;
        feed_scale[index] <= 16'h8000;
      end
    end else begin
      bist_last <= bist_active;

      // Keep one tick that arrives while a tick is in progress
      if (tick_event && state != IDLE) begin
        tick_seen <= tick_sync;
        tick_pending <= 1'b1;
      end

      // Empty every ring after a march
      if (bist_last && !bist_active) begin
        for (int index = 0; index < 6; index++) begin
          knot_rd_count[index] <= knot_wr_count[index];
          cp_rd_count[index] <= cp_wr_count[index];
          seg_rd_count[index] <= seg_wr_count[index];
          knot_rd_slot[index] <= knot_base[index];
          cp_rd_slot[index] <= cp_base[index];
          seg_rd_slot[index] <= seg_base[index];
        end
      end

      // Register access from the host port
      if (reg_grant) begin
        reg_ack_toggle <= reg_req_sync;
        reg_rdata <= read_value;
        if (reg_write) begin
          reg_rdata <= 32'd0;
          if (reg_channel_valid) begin
            case (reg_addr)
              8'h00: begin
                reg_rdata <= 32'd1;
                if (reg_wdata[0] && !running[reg_channel]) begin
                  start_pending[reg_channel] <= 1'b1;
                end
                if (!reg_wdata[0] && running[reg_channel]) begin
                  stop_pending[reg_channel] <= 1'b1;
                end
              end
              8'h02: begin
                reg_rdata <= {31'd0, ring_write_ok};
                if (ring_write_ok) begin
                  knot_base[reg_channel] <= new_base;
                  knot_length[reg_channel] <= new_length;
                  knot_rd_slot[reg_channel] <= new_base;
                end else begin
                  write_refused[reg_channel] <= 1'b1;
                end
              end
              8'h03: begin
                reg_rdata <= {31'd0, ring_write_ok};
                if (ring_write_ok) begin
                  cp_base[reg_channel] <= new_base;
                  cp_length[reg_channel] <= new_length;
                  cp_rd_slot[reg_channel] <= new_base;
                end else begin
                  write_refused[reg_channel] <= 1'b1;
                end
              end
              8'h04: begin
                reg_rdata <= {31'd0, ring_write_ok};
                if (ring_write_ok) begin
                  seg_base[reg_channel] <= reg_wdata[7:0];
                  seg_length[reg_channel] <= reg_wdata[24:16];
                  seg_rd_slot[reg_channel] <= reg_wdata[7:0];
                end else begin
                  write_refused[reg_channel] <= 1'b1;
                end
              end
              8'h07: begin
                reg_rdata <= 32'd1;
                feed_scale[reg_channel] <= reg_wdata[15:0];
              end
              default: begin
              end
            endcase
          end
        end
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
            state <= CH_BEGIN;
          end else if (tick_event) begin
            tick_seen <= tick_sync;
            tick_pending <= 1'b0;
          end
        end

        CH_BEGIN: begin
          offset <= 32'd0;
          word <= 3'd0;
          starting <= 1'b0;
          u_start <= chan_u[channel];
          work_span <= chan_span[channel];
          work_knot_slot <= chan_knot_slot[channel];
          work_cp_slot <= chan_cp_slot[channel];
          stop_pending[channel] <= 1'b0;
          if (running[channel] && stop_pending[channel]) begin
            running[channel] <= 1'b0;
            knot_rd_count[channel] <= knot_wr_count[channel];
            cp_rd_count[channel] <= cp_wr_count[channel];
            seg_rd_count[channel] <= seg_wr_count[channel];
            knot_rd_slot[channel] <= knot_empty_slot;
            cp_rd_slot[channel] <= cp_empty_slot;
            seg_rd_slot[channel] <= seg_empty_slot[7:0];
            state <= WRITE;
          end else if (start_now) begin
            // Start at span 3, releasing k0 only
            start_pending[channel] <= 1'b0;
            running[channel] <= 1'b1;
            done[channel] <= 1'b0;
            starved[channel] <= ring_empty_seg;
            knot_error[channel] <= 1'b0;
            write_refused[channel] <= 1'b0;
            knot_first[channel] <= knot_rd_count[channel];
            cp_first[channel] <= cp_rd_count[channel];
            knot_rd_count[channel] <= knot_rd_count[channel] + 10'd1;
            knot_rd_slot[channel] <= slot_add(knot_rd_slot[channel], 10'd1, knot_base[channel], knot_length[channel]);
            chan_span[channel] <= 10'd3;
            chan_knot_slot[channel] <= start_slot;
            chan_cp_slot[channel] <= slot_add(cp_rd_slot[channel], 10'd3, cp_base[channel], cp_length[channel]);
            work_span <= 10'd3;
            work_knot_slot <= start_slot;
            work_cp_slot <= slot_add(cp_rd_slot[channel], 10'd3, cp_base[channel], cp_length[channel]);
            starting <= 1'b1;
            taylor <= 1'b1;
            state <= START_READ;
          end else if (running[channel]) begin
            // Release what lies behind the span
            knot_rd_count[channel] <= knot_first[channel] + chan_span[channel] - 10'd2;
            cp_rd_count[channel] <= cp_first[channel] + chan_span[channel] - 10'd3;
            knot_rd_slot[channel] <= slot_sub(chan_knot_slot[channel], 10'd2, knot_base[channel], knot_length[channel]);
            cp_rd_slot[channel] <= slot_sub(chan_cp_slot[channel], 10'd3, cp_base[channel], cp_length[channel]);
            if (ring_empty_seg) begin
              starved[channel] <= 1'b1;
              state <= WRITE;
            end else begin
              starved[channel] <= 1'b0;
              taylor <= 1'b1;
              state <= EVAL_START;
            end
          end else begin
            state <= WRITE;
          end
        end

        START_READ: begin
          state <= starved[channel] ? WRITE : EVAL_START;
        end

        EVAL_START: begin
          if (starting) begin
            chan_u[channel] <= knot_rdata;
            u_start <= knot_rdata;
            starting <= 1'b0;
          end
          first_wait <= 1'b1;
          state <= EVAL_WAIT;
        end

        EVAL_WAIT: begin
          first_wait <= 1'b0;
          if (first_wait && taylor) begin
            feed <= seg0_rdata;
            tolerance <= seg1_rdata[31:16];
            last_segment <= seg1_rdata[0];
            end_index <= seg1_rdata[15:7];
          end
          if (eval_done) begin
            end_slot <= slot_add(work_knot_slot, end_offset, knot_base[channel], knot_length[channel]);
            work_span <= eval_span_out;
            work_knot_slot <= eval_knot_slot_out;
            work_cp_slot <= eval_cp_slot_out;
            shift1 <= shift1_next;
            shift2 <= shift2_next;
            sum1 <= 66'd0;
            sum2 <= 66'd0;
            sum3 <= 66'd0;
            sum3_negated <= 66'd0;
            if (taylor) begin
              for (int index = 0; index < 5; index++) begin
                previous[index] <= eval_c[48 * index +: 48];
              end
            end
            step <= 7'd1;
            state <= ARITH;
          end
        end

        ARITH: begin
          step <= step + 7'd1;

          // The evaluator flags a bad knot window one cycle after its done pulse
          if (step == 7'd1 && eval_error) begin
            state <= FINISH_ERROR;
          end else if (taylor) begin
            // Accumulate |C'|^2, |C''|^2 and C'.C''
            if (step >= 7'd4 && step <= 7'd8) begin
              sum1 <= sum1 + mul_product;
            end
            if (step >= 7'd9 && step <= 7'd13) begin
              sum2 <= sum2 + mul_product;
            end
            if (step >= 7'd14 && step <= 7'd18) begin
              sum3 <= sum3 + mul_product;
              sum3_negated <= sum3_negated - mul_product;
            end

            case (step)
              7'd3: begin
                command <= command_next;
                remaining <= end_distance[31] ? 32'd0 : end_distance;
              end
              7'd5: begin
                v_mantissa <= norm_mantissa;
                v_exponent <= 10'(norm_exponent);
              end
              7'd10: begin
                s_mantissa <= norm_mantissa;
                s_exponent <= 10'(norm_exponent);
              end
              7'd20: begin
                p_mantissa <= norm_mantissa;
                p_exponent <= 10'(norm_exponent);
                p_negative <= sum3[65];
              end
              7'd22: begin
                root_s <= unit_a_result;
              end
              7'd35: begin
                x_c_mantissa <= unit_a_result;
                x_c_exponent <= v_exponent - 10'(shift1) - 10'sd28;
              end
              7'd48: begin
                k_mantissa <= (sum1 == 66'd0) ? 24'd0 : unit_a_result;
                k_exponent <= p_exponent - s_exponent - 10'sd23 + 10'(shift2) - 10'(shift1);
              end
              7'd51: begin
                x_mantissa <= x_select_mantissa;
                x_exponent <= x_select_exponent;
              end
              7'd54: begin
                if (p_negative) begin
                  factor <= 34'sd1073741824 + $signed({1'b0, w_magnitude[32:0]});
                end else begin
                  factor <= 34'sd1073741824 - $signed({1'b0, w_magnitude[32:0]});
                end
              end
              7'd56: begin
                xh_exponent <= 10'(norm_exponent);
              end
              7'd59: begin
                if (factor <= 0) begin
                  offset <= 32'd0;
                end else if (du_value[31:0] > remaining) begin
                  offset <= remaining;
                end else begin
                  offset <= du_value[31:0];
                end
                taylor <= 1'b0;
                correction <= 2'd1;
                state <= EVAL_START;
              end
              default: begin
              end
            endcase
          end else begin
            // Accumulate the squared chord and the chord projection on C'
            if (step == 7'd3 || (step >= 7'd9 && step <= 7'd12)) begin
              sum2 <= sum2 + mul_product;
            end
            if (step >= 7'd4 && step <= 7'd8) begin
              sum3 <= sum3 + mul_product;
              sum3_negated <= sum3_negated - mul_product;
            end

            case (step)
              7'd1: begin
                h_mantissa <= norm_mantissa;
                h_exponent <= 10'(norm_exponent);
              end
              7'd10: begin
                projection_exponent <= 10'(norm_exponent);
                projection_negative <= sum3[65];
              end
              7'd13: begin
                error_negative <= error_up[66];
                error_magnitude <= error_up[66] ? error_down[65:0] : error_up[65:0];
              end
              7'd14: begin
                if (accept) begin
                  // Finish the channel in the decision cycle
                  chan_u[channel] <= u_start + offset;
                  chan_span[channel] <= work_span;
                  chan_knot_slot[channel] <= work_knot_slot;
                  chan_cp_slot[channel] <= work_cp_slot;
                  if (segment_end) begin
                    seg_rd_count[channel] <= seg_rd_count[channel] + 9'd1;
                    seg_rd_slot[channel] <= seg_next_slot[7:0];
                    if (last_segment) begin
                      done[channel] <= 1'b1;
                      running[channel] <= 1'b0;
                      knot_rd_count[channel] <= knot_wr_count[channel];
                      cp_rd_count[channel] <= cp_wr_count[channel];
                      seg_rd_count[channel] <= seg_wr_count[channel];
                      knot_rd_slot[channel] <= knot_empty_slot;
                      cp_rd_slot[channel] <= cp_empty_slot;
                      seg_rd_slot[channel] <= seg_empty_slot[7:0];
                    end
                  end
                  state <= WRITE;
                end
              end
              7'd15: begin
                error_mantissa <= norm_mantissa;
                error_exponent <= 10'(norm_exponent);
              end
              7'd26: begin
                step_value <= correction_value;
              end
              7'd27: begin
                offset <= offset_next[31:0];
                correction <= correction + 2'd1;
                state <= EVAL_START;
              end
              default: begin
              end
            endcase
          end
        end

        FINISH_ERROR: begin
          knot_error[channel] <= 1'b1;
          running[channel] <= 1'b0;
          knot_rd_count[channel] <= knot_wr_count[channel];
          cp_rd_count[channel] <= cp_wr_count[channel];
          seg_rd_count[channel] <= seg_wr_count[channel];
          knot_rd_slot[channel] <= knot_empty_slot;
          cp_rd_slot[channel] <= cp_empty_slot;
          seg_rd_slot[channel] <= seg_empty_slot[7:0];
          state <= WRITE;
        end

        WRITE: begin
          // A channel that starts without a descriptor still takes u = k3
          if (starting) begin
            chan_u[channel] <= knot_rdata;
            starting <= 1'b0;
          end
          word <= word + 3'd1;
          if (word == 3'd4) begin
            word <= 3'd0;
            if (channel == 3'd5) begin
              state <= STATUS;
            end else begin
              channel <= channel + 3'd1;
              state <= CH_BEGIN;
            end
          end
        end

        STATUS: begin
          if (writing) begin
            sp_wr_count <= sp_wr_count + 4'd1;
          end
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Frame positions, kept through a lone host reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 6; index++) begin
        for (int axis_index = 0; axis_index < 5; axis_index++) begin
          position[index][axis_index] <= 32'd0;
        end
      end
    end else if (finish) begin
      for (int axis_index = 0; axis_index < 5; axis_index++) begin
        position[channel][axis_index] <= rounded[axis_index];
      end
    end
  end

  // Sticky status and cycle measurement
  logic measure_clear_step;
  logic measure_clear_channel;
  logic measure_clear_tick;

  assign measure_clear_step = reg_grant && reg_write && reg_unit == 4'hF && reg_addr == 8'h06;
  assign measure_clear_channel = reg_grant && reg_write && reg_unit == 4'hF && reg_addr == 8'h07;
  assign measure_clear_tick = reg_grant && reg_write && reg_unit == 4'hF && reg_addr == 8'h08;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      bist_lost <= 1'b0;
      step_counter <= 16'd0;
      channel_counter <= 16'd0;
      tick_counter <= 16'd0;
      step_longest <= 16'd0;
      channel_longest <= 16'd0;
      tick_longest <= 16'd0;
    end else begin
      if (tick_go && frames_unread >= 4'd8) begin
        overflow <= 1'b1;
      end
      if (bist_last && !bist_active) begin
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

      if (measure_clear_step) begin
        step_longest <= 16'd0;
      end else if (state == ARITH && !taylor && (step == 7'd27 || (step == 7'd14 && accept))
                   && step_counter > step_longest) begin
        step_longest <= step_counter;
      end
      if (measure_clear_channel) begin
        channel_longest <= 16'd0;
      end else if (state == WRITE && word == 3'd4 && channel_counter > channel_longest) begin
        channel_longest <= channel_counter;
      end
      if (measure_clear_tick) begin
        tick_longest <= 16'd0;
      end else if (state == STATUS && tick_counter > tick_longest) begin
        tick_longest <= tick_counter;
      end
    end
  end

endmodule
