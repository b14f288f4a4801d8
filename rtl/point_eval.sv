// Homogeneous point and quotient rule

module point_eval #(
  parameter int LANES = 3
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // Start with the span's reciprocals ready
  input  wire          start,
  input  wire          second,
  input  wire [8:0]    cp_slot,
  input  wire [8:0]    cp_base,
  input  wire [9:0]    cp_length,
  input  wire [95:0]   value,
  input  wire [95:0]   slope,
  input  wire [95:0]   curve,

  // Basis products on the lanes, zero operands when a lane has none
  input  wire [32*LANES-1:0] basis_left,
  input  wire [24*LANES-1:0] basis_right,
  output logic [48*LANES-1:0] lane_product,

  // Control-point memories, port B
  output logic         cp_en,
  output logic [8:0]   cp_addr,
  input  wire [191:0]  cp_rdata,

  // Result
  output logic         done,
  output logic [239:0] c,
  output logic [239:0] d1,
  output logic [239:0] d2
);

  localparam int PAIRS_CORRECTION = 12;
  localparam int PAIRS_TAYLOR = 18;
  localparam int ROUNDS_CORRECTION = (PAIRS_CORRECTION + LANES - 1) / LANES;
  localparam int ROUNDS_TAYLOR = (PAIRS_TAYLOR + LANES - 1) / LANES;
  localparam int RESULT_LATENCY = 6;
  localparam int RECIP_BITS = 36;
  localparam int RECIP_START = 8;
  localparam int RECIP_READY = RECIP_START + 1 + RECIP_BITS / 2;
  localparam int HIGH_READY = RECIP_READY - 2;
  localparam int DEGREE_THREE_STEP = 4;
  localparam int FIRST_MAC_STEP = 8;

  localparam logic [2:0] KIND_C = 3'd0;
  localparam logic [2:0] KIND_D1 = 3'd1;
  localparam logic [2:0] KIND_D2 = 3'd2;
  localparam logic [2:0] KIND_WC = 3'd3;
  localparam logic [2:0] KIND_W2C = 3'd4;
  localparam logic [2:0] KIND_WD = 3'd5;

  localparam logic [2:0] SHIFT_NONE = 3'd0;
  localparam logic [2:0] SHIFT_LOW = 3'd1;
  localparam logic [2:0] SHIFT_EXTRA = 3'd2;
  localparam logic [2:0] SHIFT_DOUBLE = 3'd3;
  localparam logic [2:0] SHIFT_LOW_DOUBLE = 3'd4;

  // First point issue: lanes free of basis products and the values captured
  function automatic int mac_start_step(input int products);
    int last_issue;
    last_issue = DEGREE_THREE_STEP + (products - 4 + LANES - 1) / LANES - 1;
    return (last_issue + 1 > FIRST_MAC_STEP) ? last_issue + 1 : FIRST_MAC_STEP;
  endfunction

  localparam int MAC_START_CORRECTION = mac_start_step(10);
  localparam int MAC_START_TAYLOR = mac_start_step(13);
  localparam int QUOTIENT_START_CORRECTION = MAC_START_CORRECTION +
    ((4 * ROUNDS_CORRECTION > HIGH_READY) ? 4 * ROUNDS_CORRECTION : HIGH_READY);
  localparam int QUOTIENT_START_TAYLOR = MAC_START_TAYLOR +
    ((4 * ROUNDS_TAYLOR > HIGH_READY) ? 4 * ROUNDS_TAYLOR : HIGH_READY);

  // Waves of the quotient rule: C, W'C (with W''C), C', W'C', C''
  function automatic int wave_operations(input int wave_number, input logic is_taylor);
    return (wave_number == 1 && is_taylor) ? 10 : 5;
  endfunction

  function automatic int wave_passes(input int wave_number);
    return (wave_number == 0) ? 3 : 2;
  endfunction

  function automatic int wave_slots(input int wave_number, input logic is_taylor);
    return (wave_operations(wave_number, is_taylor) + LANES - 1) / LANES;
  endfunction

  // Idle cycles after a wave, so that each operation finds the result of its
  // axis from the wave before
  function automatic int wave_gap(input int wave_number, input logic is_taylor);
    int gap;
    int ready;
    int issue;
    gap = 0;
    for (int operation = 0; operation < wave_operations(wave_number + 1, is_taylor); operation++) begin
      ready = (operation % 5 / LANES) * wave_passes(wave_number) + wave_passes(wave_number) - 1 + RESULT_LATENCY;
      issue = wave_slots(wave_number, is_taylor) * wave_passes(wave_number) + (operation / LANES) * wave_passes(wave_number + 1);
      if (ready - issue > gap) begin
        gap = ready - issue;
      end
    end
    return gap;
  endfunction

  // Pair of order and axis, the weight ahead of X to B in each order
  function automatic logic [4:0] pair_code(input logic [4:0] pair);
    logic [1:0] order;
    logic [2:0] place;
    order = (pair >= 5'd12) ? 2'd2 : (pair >= 5'd6) ? 2'd1 : 2'd0;
    place = 3'(pair - 5'(6 * order));
    return {order, (place == 3'd0) ? 3'd5 : place - 3'd1};
  endfunction

  // Axis of a wave operation
  function automatic logic [2:0] operation_axis(input logic [3:0] operation);
    return (operation >= 4'd10) ? 3'(operation - 4'd10) : (operation >= 4'd5) ? 3'(operation - 4'd5) : operation[2:0];
  endfunction

  // Coordinates that a lane can meet in the point sums
  function automatic logic lane_reads(input int lane, input int axis);
    logic [4:0] code;
    for (int pair = lane; pair < PAIRS_TAYLOR; pair += LANES) begin
      code = pair_code(5'(pair));
      if (code[2:0] == 3'(axis)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Axes that a lane can meet in the quotient waves
  function automatic logic lane_sources(input int lane, input int axis);
    for (int operation = lane; operation < 10; operation += LANES) begin
      if (operation % 5 == axis) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Sequence state
  logic       busy;
  logic       taylor;
  logic [7:0] step;
  logic [7:0] mac_start;
  logic [7:0] mac_cycles;
  logic [7:0] quotient_start;
  logic [4:0] pairs;

  assign mac_start = taylor ? 8'(MAC_START_TAYLOR) : 8'(MAC_START_CORRECTION);
  assign mac_cycles = taylor ? 8'(4 * ROUNDS_TAYLOR) : 8'(4 * ROUNDS_CORRECTION);
  assign quotient_start = taylor ? 8'(QUOTIENT_START_TAYLOR) : 8'(QUOTIENT_START_CORRECTION);
  assign pairs = taylor ? 5'(PAIRS_TAYLOR) : 5'(PAIRS_CORRECTION);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      taylor <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      taylor <= second;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  wire step_clock;

  clock_gate u_step_gate (
    .clk(clk),
    .enable(start || (!done && busy)),
    .test_enable(scan_en),
    .gated_clk(step_clock)
  );

  always_ff @(posedge step_clock or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start) begin
      step <= 8'd1;
    end else begin
      step <= step + 1'b1;
    end
  end

  // Plan the wave issues one cycle ahead. The next_* registers hold the
  // issue of the coming cycle, and their decode is registered below.
  logic       next_valid;
  logic [2:0] next_wave;
  logic [2:0] next_slot;
  logic [1:0] next_pass;
  logic [2:0] gap_count;
  logic       next_last;
  logic [2:0] last_wave;
  logic [2:0] wave_slot_count;
  logic [1:0] wave_pass_count;
  logic [2:0] next_gap;

  assign last_wave = taylor ? 3'd4 : 3'd2;

  always_comb begin
    wave_slot_count = 3'(wave_slots(0, 1'b0));
    wave_pass_count = 2'(wave_passes(0));
    next_gap = '0;
    for (int wave_number = 0; wave_number < 5; wave_number++) begin
      if (next_wave == 3'(wave_number)) begin
        wave_slot_count = taylor ? 3'(wave_slots(wave_number, 1'b1)) : 3'(wave_slots(wave_number, 1'b0));
        wave_pass_count = 2'(wave_passes(wave_number));
      end
      if (wave_number < 4 && next_wave == 3'(wave_number)) begin
        next_gap = taylor ? 3'(wave_gap(wave_number, 1'b1)) : 3'(wave_gap(wave_number, 1'b0));
      end
    end
  end

  assign next_last = next_wave == last_wave && next_slot == wave_slot_count - 1'b1 && next_pass == wave_pass_count - 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_wave <= '0;
      next_slot <= '0;
      next_pass <= '0;
      gap_count <= '0;
    end else if (start) begin
      next_valid <= 1'b0;
      gap_count <= '0;
    end else if (busy && step + 8'd2 == quotient_start) begin
      next_valid <= 1'b1;
      next_wave <= '0;
      next_slot <= '0;
      next_pass <= '0;
    end else if (next_valid) begin
      if (next_pass != wave_pass_count - 1'b1) begin
        next_pass <= next_pass + 1'b1;
      end else begin
        next_pass <= '0;
        if (next_slot != wave_slot_count - 1'b1) begin
          next_slot <= next_slot + 1'b1;
        end else begin
          next_slot <= '0;
          next_wave <= next_wave + 1'b1;
          next_valid <= !next_last && next_gap == 0;
          gap_count <= next_last ? 3'd0 : next_gap;
        end
      end
    end else if (gap_count != 0) begin
      gap_count <= gap_count - 1'b1;
      next_valid <= gap_count == 3'd1;
    end
  end

  // Plan the point sums one cycle ahead
  logic [7:0] mac_plan_index;
  logic       mac_plan;

  assign mac_plan_index = step + 8'd1 - mac_start;
  assign mac_plan = busy && (step + 8'd1 >= mac_start) && (mac_plan_index < mac_cycles);

  // Word arrays with a clock per word are packed, because synthesis cannot
  // map a memory whose words have clocks of their own
  typedef logic [8:0] slot_t;
  typedef logic signed [57:0] sum_t;

  // Walk the four point slots down from P(s) once per evaluation, wrapping
  // at the ring base, so that no ring arithmetic lies on the read path
  slot_t [3:0] point_slot;
  logic [8:0] walk_slot;
  logic [8:0] walk_from;
  logic [8:0] walk_next;
  logic [1:0] walk_count;
  logic [9:0] ring_last;

  assign ring_last = {1'b0, cp_base} + cp_length - 1'b1;
  assign walk_from = start ? cp_slot : walk_slot;
  assign walk_next = (walk_from == cp_base) ? ring_last[8:0] : walk_from - 1'b1;

  wire walk_clock;

  clock_gate u_walk_gate (
    .clk(clk),
    .enable(start || walk_count != 0),
    .test_enable(scan_en),
    .gated_clk(walk_clock)
  );

  always_ff @(posedge walk_clock or negedge rst_n) begin
    if (!rst_n) begin
      walk_count <= '0;
    end else if (start) begin
      walk_count <= 2'd3;
    end else begin
      walk_count <= walk_count - 1'b1;
    end
  end

  always_ff @(posedge walk_clock) begin
    walk_slot <= walk_next;
  end

  for (genvar point = 0; point < 4; point++) begin : g_point
    wire point_clock;

    if (point == 3) begin : g_first
      clock_gate u_point_gate (
        .clk(clk),
        .enable(start),
        .test_enable(scan_en),
        .gated_clk(point_clock)
      );

      always_ff @(posedge point_clock) begin
        point_slot[point] <= cp_slot;
      end
    end else begin : g_walk
      clock_gate u_point_gate (
        .clk(clk),
        .enable(!start && walk_count == 2'(point + 1)),
        .test_enable(scan_en),
        .gated_clk(point_clock)
      );

      always_ff @(posedge point_clock) begin
        point_slot[point] <= walk_slot;
      end
    end
  end

  // Read each control point two cycles before its products issue, with the
  // read registered one cycle ahead
  logic [7:0] read_plan_index;
  logic       read_plan;

  assign read_plan_index = step + 8'd3 - mac_start;
  assign read_plan = busy && (step + 8'd3 >= mac_start) && (read_plan_index < mac_cycles);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cp_en <= 1'b0;
      cp_addr <= '0;
    end else begin
      cp_en <= read_plan;
      cp_addr <= point_slot[read_plan_index[1:0]];
    end
  end

  // Weight sum, its reciprocal and the weight derivatives
  sum_t [2:0][5:0]    sum;
  logic [30:0]        recip_high;
  logic [4:0]         recip_low;
  logic [5:0]         weight_shift;
  logic signed [31:0] slope_weight;
  logic signed [31:0] curve_weight;

  assign slope_weight = 32'(sum[1][5] >>> 23);
  assign curve_weight = 32'(sum[2][5] >>> 24);

  // Source of each quotient wave: numerators, C, T1, C' and T2
  logic [4:0]         source_select;
  logic signed [47:0] c_out [5];
  logic signed [47:0] d1_out [5];
  logic signed [47:0] d2_out [5];
  logic signed [46:0] source [5];

  always_comb begin
    for (int axis = 0; axis < 5; axis++) begin
      logic signed [46:0] c_half;
      logic signed [46:0] d1_half;
      c_half = 47'(c_out[axis] >>> 1);
      d1_half = 47'(d1_out[axis] >>> 1);
      source[axis] = ({47{source_select[0]}} & c_out[axis][46:0]) |
                     ({47{source_select[1]}} & c_half) |
                     ({47{source_select[2]}} & d1_out[axis][46:0]) |
                     ({47{source_select[3]}} & d1_half) |
                     ({47{source_select[4]}} & d2_out[axis][46:0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int wave_number = 0; wave_number < 5; wave_number++) begin
      source_select[wave_number] <= next_valid && next_wave == 3'(wave_number);
    end
  end

  // Issue tag of each lane, carried down the pipeline
  typedef struct packed {
    logic       valid;
    logic       mac;
    logic       keep;
    logic       load_term;
    logic       negate;
    logic [2:0] shift;
    logic       sum_write;
    logic       final_pass;
    logic       last;
    logic [1:0] order;
    logic [2:0] axis;
    logic [2:0] kind;
  } lane_tag_t;

  // Twelve radix-4 Booth digits of the 24-bit operand. Each row keeps its
  // sign bit inverted and one constant row takes back the sign extensions,
  // with the negation bits of every digit in its free low bits.
  function automatic logic [55:0] booth_row(input logic signed [31:0] multiplicand, input logic [2:0] code, input int digit);
    logic [32:0] magnitude;
    logic [32:0] row;
    case (code)
      3'b001, 3'b010, 3'b101, 3'b110: magnitude = {multiplicand[31], multiplicand};
      3'b011, 3'b100: magnitude = {multiplicand, 1'b0};
      default: magnitude = '0;
    endcase
    row = code[2] ? ~magnitude : magnitude;
    return 56'({~row[32], row[31:0]}) << (2 * digit);
  endfunction

  function automatic logic [55:0] carry_sum(input logic [55:0] a, input logic [55:0] b, input logic [55:0] d);
    return a ^ b ^ d;
  endfunction

  function automatic logic [55:0] carry_out(input logic [55:0] a, input logic [55:0] b, input logic [55:0] d);
    return ((a & b) | (a & d) | (b & d)) << 1;
  endfunction

  // Rows left after each level of three-to-two compressors
  function automatic int rows_after(input int level);
    int count;
    count = 13;
    for (int i = 0; i < level; i++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Carry generate and propagate of each 4-bit group of a + b, and of each
  // run of four groups. The group flags are registered with the two rows, so
  // that the add in the next stage ripples over four runs, four groups and
  // four bits. A plain 58-bit add is mapped to a ripple chain of about 40
  // gates, which misses the period once placed, and only a register boundary
  // keeps the mapper from rebuilding that chain.
  function automatic logic [29:0] group_flags(input logic [59:0] a, input logic [59:0] b);
    logic [4:0]  total;
    logic [14:0] generates;
    logic [14:0] propagates;
    for (int group = 0; group < 15; group++) begin
      total = {1'b0, a[4*group +: 4]} + {1'b0, b[4*group +: 4]};
      generates[group] = total[4];
      propagates[group] = &(a[4*group +: 4] ^ b[4*group +: 4]);
    end
    return {propagates, generates};
  endfunction

  function automatic logic [37:0] run_flags(input logic [29:0] flags);
    logic [3:0] run_generates;
    logic [3:0] run_propagates;
    for (int run = 0; run < 4; run++) begin
      run_generates[run] = 1'b0;
      run_propagates[run] = 1'b1;
      for (int group = 4 * run; group < 4 * run + 4 && group < 15; group++) begin
        run_generates[run] = flags[group] | (flags[15 + group] & run_generates[run]);
        run_propagates[run] = run_propagates[run] & flags[15 + group];
      end
    end
    return {run_propagates, run_generates, flags};
  endfunction

  function automatic logic [59:0] group_add(input logic [59:0] a, input logic [59:0] b, input logic [37:0] flags);
    logic [4:0]  total;
    logic [59:0] result;
    logic        run_carry;
    logic        carry;
    run_carry = 1'b0;
    for (int run = 0; run < 4; run++) begin
      carry = run_carry;
      for (int group = 4 * run; group < 4 * run + 4 && group < 15; group++) begin
        total = {1'b0, a[4*group +: 4]} + {1'b0, b[4*group +: 4]} + 5'(carry);
        result[4*group +: 4] = total[3:0];
        carry = flags[group] | (flags[15 + group] & carry);
      end
      run_carry = flags[30 + run] | (flags[34 + run] & run_carry);
    end
    return result;
  endfunction

  sum_t [LANES-1:0]   accumulator;
  logic signed [57:0] sum_value [LANES];
  lane_tag_t          result_tag [LANES];
  lane_tag_t          post_tag [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // Decode the coming issue
    lane_tag_t  plan_tag;
    logic [5:0] plan_point_axis;
    logic [2:0] plan_order;
    logic [3:0] plan_point;
    logic [3:0] plan_left;
    logic [4:0] plan_source_axis;
    logic       plan_high_chunk;

    always_comb begin
      logic [4:0] pair;
      logic [3:0] operation;
      logic [2:0] axis_code;
      logic [4:0] code;
      logic [2:0] kind;
      logic       combine;
      logic       low_pass;

      pair = '0;
      operation = '0;
      axis_code = '0;
      code = '0;
      kind = '0;
      combine = 1'b0;
      low_pass = 1'b0;
      plan_tag = '0;
      plan_point_axis = '0;
      plan_order = '0;
      plan_point = '0;
      plan_left = '0;
      plan_source_axis = '0;
      plan_high_chunk = 1'b0;

      if (mac_plan) begin
        pair = 5'(mac_plan_index[6:2] * LANES + lane);
        code = pair_code(pair);
        plan_tag.valid = pair < pairs;
        plan_tag.mac = 1'b1;
        plan_tag.keep = mac_plan_index[1:0] != 2'd0;
        plan_tag.sum_write = mac_plan_index[1:0] == 2'd3;
        plan_tag.order = code[4:3];
        plan_tag.axis = code[2:0];
        for (int axis = 0; axis < 6; axis++) begin
          plan_point_axis[axis] = lane_reads(lane, axis) && code[2:0] == 3'(axis);
        end
        for (int order = 0; order < 3; order++) begin
          plan_order[order] = code[4:3] == 2'(order);
        end
        for (int point = 0; point < 4; point++) begin
          plan_point[point] = mac_plan_index[1:0] == 2'(point);
        end
      end else if (next_valid) begin
        operation = 4'(next_slot * LANES + lane);
        axis_code = operation_axis(operation);
        kind = (next_wave == 3'd0) ? KIND_C :
               (next_wave == 3'd1) ? ((operation < 4'd5) ? KIND_WC : KIND_W2C) :
               (next_wave == 3'd2) ? KIND_D1 :
               (next_wave == 3'd3) ? KIND_WD : KIND_D2;
        combine = kind == KIND_WC || kind == KIND_W2C || kind == KIND_WD;
        low_pass = next_pass == 2'd1;
        plan_tag.valid = operation < ((next_wave == 3'd1 && taylor) ? 4'd10 : 4'd5);
        plan_tag.keep = next_pass != 2'd0;
        plan_tag.load_term = combine && next_pass == 2'd0;
        plan_tag.negate = combine;
        plan_tag.final_pass = next_pass == wave_pass_count - 1'b1;
        plan_tag.last = lane == 0 && next_last;
        plan_tag.kind = kind;
        plan_tag.axis = axis_code;
        if (kind == KIND_W2C) begin
          plan_tag.shift = low_pass ? SHIFT_LOW_DOUBLE : SHIFT_DOUBLE;
        end else if (next_pass == 2'd2) begin
          plan_tag.shift = SHIFT_EXTRA;
        end else begin
          plan_tag.shift = low_pass ? SHIFT_LOW : SHIFT_NONE;
        end
        plan_left[0] = (kind == KIND_C && next_pass != 2'd2) || kind == KIND_D1 || kind == KIND_D2;
        plan_left[1] = kind == KIND_C && next_pass == 2'd2;
        plan_left[2] = kind == KIND_WC || kind == KIND_WD;
        plan_left[3] = kind == KIND_W2C;
        for (int axis = 0; axis < 5; axis++) begin
          plan_source_axis[axis] = lane_sources(lane, axis) && axis_code == 3'(axis);
        end
        plan_high_chunk = !low_pass;
      end
    end

    lane_tag_t  issue_tag;
    logic [5:0] point_axis;
    logic [2:0] point_order;
    logic [3:0] point_index;
    logic [3:0] left_select;
    logic [4:0] source_axis;
    logic       high_chunk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_tag <= '0;
        point_axis <= '0;
        point_order <= '0;
        point_index <= '0;
        left_select <= '0;
        source_axis <= '0;
        high_chunk <= 1'b0;
      end else begin
        issue_tag <= plan_tag;
        point_axis <= plan_point_axis;
        point_order <= plan_order;
        point_index <= plan_point;
        left_select <= plan_left;
        source_axis <= plan_source_axis;
        high_chunk <= plan_high_chunk;
      end
    end

    // Choose operands
    logic signed [31:0] left;
    logic signed [23:0] right;
    logic signed [46:0] wide;
    logic [23:0]        basis_word;

    always_comb begin
      left = basis_left[32*lane +: 32];
      for (int axis = 0; axis < 6; axis++) begin
        if (lane_reads(lane, axis)) begin
          left = left | ({32{point_axis[axis]}} & cp_rdata[32*axis +: 32]);
        end
      end
      left = left | ({32{left_select[0]}} & {1'b0, recip_high}) |
                    ({32{left_select[1]}} & {27'd0, recip_low}) |
                    ({32{left_select[2]}} & slope_weight) |
                    ({32{left_select[3]}} & curve_weight);

      wide = '0;
      for (int axis = 0; axis < 5; axis++) begin
        if (lane_sources(lane, axis)) begin
          wide = wide | ({47{source_axis[axis]}} & source[axis]);
        end
      end

      basis_word = '0;
      for (int point = 0; point < 4; point++) begin
        basis_word = basis_word | ({24{point_index[point] & point_order[0]}} & value[24*point +: 24]) |
                                  ({24{point_index[point] & point_order[1]}} & slope[24*point +: 24]) |
                                  ({24{point_index[point] & point_order[2]}} & curve[24*point +: 24]);
      end

      right = basis_right[24*lane +: 24] | basis_word |
              ({24{high_chunk}} & wide[46:23]) |
              ({24{|source_axis && !high_chunk}} & {1'b0, wide[22:0]});
    end

    // Operand stage
    logic signed [31:0] stage_left;
    logic signed [23:0] stage_right;
    lane_tag_t          tag_operand;

    always_ff @(posedge clk) begin
      stage_left <= left;
      stage_right <= right;
    end

    // Booth rows compressed to two
    logic [55:0] rows [6][13];
    logic [55:0] partial_sum;
    logic [55:0] partial_carry;
    logic [29:0] partial_flags;
    lane_tag_t   tag_partial;

    always_comb begin
      logic [24:0] window;
      logic [55:0] low_row;
      window = {stage_right, 1'b0};
      low_row = 56'hAA_AAAB_0000_0000;
      for (int digit = 0; digit < 12; digit++) begin
        rows[0][digit] = booth_row(stage_left, window[2*digit +: 3], digit);
        low_row[2 * digit] = window[2 * digit + 2];
      end
      rows[0][12] = low_row;
      for (int level = 0; level < 5; level++) begin
        for (int i = 0; i < 13; i++) begin
          rows[level + 1][i] = '0;
        end
        for (int group = 0; group < rows_after(level) / 3; group++) begin
          rows[level + 1][2 * group] = carry_sum(rows[level][3 * group], rows[level][3 * group + 1], rows[level][3 * group + 2]);
          rows[level + 1][2 * group + 1] = carry_out(rows[level][3 * group], rows[level][3 * group + 1], rows[level][3 * group + 2]);
        end
        for (int i = 0; i < rows_after(level) % 3; i++) begin
          rows[level + 1][2 * (rows_after(level) / 3) + i] = rows[level][3 * (rows_after(level) / 3) + i];
        end
      end
    end

    always_ff @(posedge clk) begin
      partial_sum <= rows[5][0];
      partial_carry <= rows[5][1];
      partial_flags <= group_flags(60'(rows[5][0]), 60'(rows[5][1]));
    end

    // Resolve the product
    logic signed [55:0] product;
    logic signed [57:0] term;
    logic signed [57:0] term_next;
    lane_tag_t          tag_product;

    always_ff @(posedge clk) begin
      product <= 56'(group_add(60'(partial_sum), 60'(partial_carry), run_flags(partial_flags)));
    end

    assign lane_product[48*lane +: 48] = product[47:0];

    // Load 2 (S(1) >> 4) + 1 so that the final shift floors as S(1) >> 4 - W'C >> 1 does
    always_comb begin
      term_next = '0;
      for (int axis = 0; axis < 5; axis++) begin
        if (lane == axis % LANES && tag_partial.axis == 3'(axis)) begin
          if (tag_partial.kind == KIND_WC) begin
            term_next = {{3{sum[1][axis][57]}}, sum[1][axis][57:4], 1'b1};
          end else if (tag_partial.kind == KIND_WD) begin
            term_next = sum[2][axis];
          end
        end
        if (lane == (axis + 5) % LANES && tag_partial.axis == 3'(axis) && tag_partial.kind == KIND_W2C) begin
          term_next = sum[2][axis] >>> 3;
        end
      end
    end

    always_ff @(posedge clk) begin
      term <= tag_partial.load_term ? term_next : '0;
    end

    // Scale and sign the product
    logic signed [57:0] scaled;
    logic [57:0]        addend;

    always_comb begin
      case (tag_product.shift)
        SHIFT_LOW: scaled = 58'(product >>> 23);
        SHIFT_EXTRA: scaled = 58'(product >>> 5);
        SHIFT_DOUBLE: scaled = 58'(product) <<< 1;
        SHIFT_LOW_DOUBLE: scaled = 58'(product >>> 23) <<< 1;
        default: scaled = 58'(product);
      endcase
    end

    assign addend = scaled ^ {58{tag_product.negate}};

    // Accumulate in carry-save form, so that no carry ripples in the loop.
    // A weight product is subtracted from the sum term that its first pass
    // loads, and the negation's carry-in takes the free low bit of the
    // carry row.
    logic [57:0] start_sum;
    logic [57:0] start_carry;
    logic [57:0] next_sum;
    logic [57:0] next_carry;
    logic [57:0] save_sum;
    logic [57:0] save_carry;
    logic [37:0] save_flags;
    lane_tag_t   tag_save;

    assign start_sum = tag_product.keep ? save_sum : term;
    assign start_carry = tag_product.keep ? save_carry : '0;

    assign next_sum = start_sum ^ start_carry ^ addend;
    assign next_carry = {(start_sum[56:0] & start_carry[56:0]) | (start_sum[56:0] & addend[56:0]) | (start_carry[56:0] & addend[56:0]), tag_product.negate};

    wire save_clock;

    clock_gate u_save_gate (
      .clk(clk),
      .enable(tag_product.valid),
      .test_enable(scan_en),
      .gated_clk(save_clock)
    );

    always_ff @(posedge save_clock) begin
      save_sum <= next_sum;
      save_carry <= next_carry;
      save_flags <= run_flags(group_flags(60'(next_sum), 60'(next_carry)));
    end

    // Resolve the sum a cycle later
    wire accumulator_clock;

    assign sum_value[lane] = 58'(group_add(60'(save_sum), 60'(save_carry), save_flags));

    clock_gate u_accumulator_gate (
      .clk(clk),
      .enable(tag_save.valid),
      .test_enable(scan_en),
      .gated_clk(accumulator_clock)
    );

    always_ff @(posedge accumulator_clock) begin
      accumulator[lane] <= sum_value[lane];
    end

    // Tag pipeline
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_operand <= '0;
        tag_partial <= '0;
        tag_product <= '0;
        tag_save <= '0;
        post_tag[lane] <= '0;
      end else begin
        tag_operand <= issue_tag;
        tag_partial <= tag_operand;
        tag_product <= tag_partial;
        tag_save <= tag_product;
        post_tag[lane] <= tag_save;
      end
    end

    assign result_tag[lane] = tag_save;
  end

  // Reciprocal of W: clamp at 1/8, round to 32 bits with the top bit set,
  // divide into 2^66
  logic               recip_plan;
  logic               recip_start;
  logic signed [57:0] weight_sum;
  logic               weight_low;
  logic [5:0]         shift_next;
  logic [32:0]        weight_rounded;
  logic [31:0]        divisor;
  logic [35:0]        recip_quotient;

  assign recip_plan = busy && step + 8'd1 == mac_start + 8'(RECIP_START);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recip_start <= 1'b0;
    end else begin
      recip_start <= recip_plan;
    end
  end

  assign weight_sum = sum[0][5];
  assign weight_low = weight_sum[57] || !(|weight_sum[56:47]);

  // Round at each of the six possible shifts in parallel with finding the
  // leading one, to keep the increment off the selection path
  logic [32:0] rounded [6];

  always_comb begin
    for (int place = 0; place < 6; place++) begin
      rounded[place] = {1'b0, weight_sum[47 + place -: 32]} + 33'(weight_sum[15 + place]);
    end
  end

  always_comb begin
    shift_next = 6'd1;
    weight_rounded = rounded[0];
    for (int place = 1; place < 6; place++) begin
      if (weight_sum[47 + place]) begin
        shift_next = 6'd1 << place;
        weight_rounded = rounded[place];
      end
    end
  end

  always_comb begin
    if (weight_low) begin
      divisor = 32'h8000_0000;
    end else if (weight_rounded[32]) begin
      divisor = 32'hFFFF_FFFF;
    end else begin
      divisor = weight_rounded[31:0];
    end
  end

  wire weight_clock;

  clock_gate u_weight_gate (
    .clk(clk),
    .enable(recip_start),
    .test_enable(scan_en),
    .gated_clk(weight_clock)
  );

  always_ff @(posedge weight_clock) begin
    weight_shift <= weight_low ? 6'd1 : shift_next;
  end

  recip_divider #(.QUOTIENT_BITS(RECIP_BITS), .PATHS(1), .RADIX_BITS(2)) u_recip (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(recip_start),
    .divisor(divisor),
    .numerator(32'h4000_0000),
    .divisor_held(),
    .quotient(recip_quotient)
  );

  // Read VH two cycles before the divider ends. Each step shifts two
  // quotient bits in at the bottom, so VH is complete after 16 steps and
  // stands four and then two bits low until the last step. The C wave first
  // reads VL in its third cycle, when the quotient is whole.
  logic [4:0] recip_wait;
  logic       high_early;
  logic       high_late;

  wire recip_wait_clock;

  clock_gate u_recip_wait_gate (
    .clk(clk),
    .enable(recip_start || recip_wait != 0),
    .test_enable(scan_en),
    .gated_clk(recip_wait_clock)
  );

  always_ff @(posedge recip_wait_clock or negedge rst_n) begin
    if (!rst_n) begin
      recip_wait <= '0;
    end else if (recip_start) begin
      recip_wait <= 5'(RECIP_BITS / 2);
    end else begin
      recip_wait <= recip_wait - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_early <= 1'b0;
      high_late <= 1'b0;
    end else begin
      high_early <= recip_wait == 5'd3;
      high_late <= recip_wait == 5'd2;
    end
  end

  assign recip_high = high_early ? recip_quotient[31:1] :
                      high_late ? recip_quotient[33:3] :
                      recip_quotient[35:5];
  assign recip_low = recip_quotient[4:0];

  // Store the weight sums and the higher orders, each from its own lane;
  // the order-0 coordinate sums go to the C registers below
  for (genvar order = 0; order < 3; order++) begin : g_sum_order
    for (genvar axis = 0; axis < 6; axis++) begin : g_sum_axis
      if (order > 0 || axis == 5) begin : g_stored
        localparam int SUM_LANE = (6 * order + (axis + 1) % 6) % LANES;
        localparam int TERM_LANE = (axis + 5) % LANES;

        logic sum_load;
        logic term_load;
        wire  sum_clock;

        assign sum_load = result_tag[SUM_LANE].valid && result_tag[SUM_LANE].sum_write &&
                          result_tag[SUM_LANE].order == 2'(order) && result_tag[SUM_LANE].axis == 3'(axis);

        // Overwrite the order-2 coordinate sums with their W''C terms
        if (order == 2 && axis < 5) begin : g_term
          assign term_load = post_tag[TERM_LANE].valid && post_tag[TERM_LANE].final_pass &&
                             post_tag[TERM_LANE].kind == KIND_W2C && post_tag[TERM_LANE].axis == 3'(axis);
        end else begin : g_no_term
          assign term_load = 1'b0;
        end

        clock_gate u_sum_gate (
          .clk(clk),
          .enable(sum_load || term_load),
          .test_enable(scan_en),
          .gated_clk(sum_clock)
        );

        always_ff @(posedge sum_clock) begin
          if (term_load) begin
            sum[order][axis] <= accumulator[TERM_LANE];
          end else begin
            sum[order][axis] <= sum_value[SUM_LANE];
          end
        end
      end
    end
  end

  // Saturate by checking that the dropped bits copy the sign
  function automatic logic signed [46:0] saturate47(input logic signed [57:0] x);
    if (!x[57] && (|x[56:46])) begin
      return {1'b0, {46{1'b1}}};
    end else if (x[57] && !(&x[56:46])) begin
      return {1'b1, {46{1'b0}}};
    end
    return x[46:0];
  endfunction

  function automatic logic signed [47:0] saturate48(input logic signed [57:0] x);
    if (!x[57] && (|x[56:47])) begin
      return {1'b0, {47{1'b1}}};
    end else if (x[57] && !(&x[56:47])) begin
      return {1'b1, {47{1'b0}}};
    end
    return x[47:0];
  endfunction

  // Divide by W into the outputs
  logic signed [47:0] quotient [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [57:0] shifted;
      logic signed [57:0] candidate;
      shifted = '0;
      for (int place = 0; place < 6; place++) begin
        candidate = accumulator[lane] >>> place;
        shifted = shifted | ({58{weight_shift[place]}} & candidate);
      end
      quotient[lane] = saturate48(shifted);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= post_tag[0].valid && post_tag[0].last;
    end
  end

  // The output registers also hold each numerator until its quotient
  // replaces it: C holds S(0) >> 10, C' holds T1 and C'' holds T2. A
  // correction starts with C'' cleared.
  for (genvar axis = 0; axis < 5; axis++) begin : g_result
    localparam int LANE = axis % LANES;
    localparam int SUM_LANE = (axis + 1) % LANES;

    logic numerator_load;
    logic final_load;
    logic point_load;
    logic slope_load;
    logic curve_load;
    wire  point_clock;
    wire  slope_clock;
    wire  curve_clock;

    assign numerator_load = post_tag[SUM_LANE].valid && post_tag[SUM_LANE].mac && post_tag[SUM_LANE].sum_write &&
                            post_tag[SUM_LANE].order == 2'd0 && post_tag[SUM_LANE].axis == 3'(axis);
    assign final_load = post_tag[LANE].valid && !post_tag[LANE].mac && post_tag[LANE].final_pass &&
                        post_tag[LANE].axis == 3'(axis);
    assign point_load = final_load && post_tag[LANE].kind == KIND_C;
    assign slope_load = final_load && (post_tag[LANE].kind == KIND_D1 || post_tag[LANE].kind == KIND_WC);
    assign curve_load = final_load && (post_tag[LANE].kind == KIND_D2 || post_tag[LANE].kind == KIND_WD);

    clock_gate u_point_gate (
      .clk(clk),
      .enable(numerator_load || point_load),
      .test_enable(scan_en),
      .gated_clk(point_clock)
    );

    clock_gate u_slope_gate (
      .clk(clk),
      .enable(slope_load),
      .test_enable(scan_en),
      .gated_clk(slope_clock)
    );

    clock_gate u_curve_gate (
      .clk(clk),
      .enable((start && !second) || curve_load),
      .test_enable(scan_en),
      .gated_clk(curve_clock)
    );

    always_ff @(posedge point_clock or negedge rst_n) begin
      if (!rst_n) begin
        c_out[axis] <= '0;
      end else if (point_load) begin
        c_out[axis] <= quotient[LANE];
      end else begin
        c_out[axis] <= 48'(saturate47(accumulator[SUM_LANE] >>> 10));
      end
    end

    always_ff @(posedge slope_clock or negedge rst_n) begin
      if (!rst_n) begin
        d1_out[axis] <= '0;
      end else if (post_tag[LANE].kind == KIND_D1) begin
        d1_out[axis] <= quotient[LANE];
      end else begin
        d1_out[axis] <= 48'(saturate47(accumulator[LANE] >>> 5));
      end
    end

    always_ff @(posedge curve_clock or negedge rst_n) begin
      if (!rst_n) begin
        d2_out[axis] <= '0;
      end else if (!curve_load) begin
        d2_out[axis] <= '0;
      end else if (post_tag[LANE].kind == KIND_D2) begin
        d2_out[axis] <= quotient[LANE];
      end else begin
        d2_out[axis] <= 48'(saturate47(accumulator[LANE] >>> 4));
      end
    end
  end

  for (genvar axis = 0; axis < 5; axis++) begin : g_output
    assign c[48*axis +: 48] = c_out[axis];
    assign d1[48*axis +: 48] = d1_out[axis];
    assign d2[48*axis +: 48] = d2_out[axis];
  end

endmodule
