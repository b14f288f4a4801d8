// Homogeneous point and quotient rule

module point_eval #(
  parameter int LANES = 3
) (
  input  wire          clk,
  input  wire          rst_n,

  // Start with the span's reciprocals ready
  input  wire          start,
  input  wire          second,
  input  wire [8:0]    cp_slot,
  input  wire [8:0]    cp_base,
  input  wire [9:0]    cp_length,
  input  wire [95:0]   value,
  input  wire [95:0]   slope,
  input  wire [95:0]   curve,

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
  localparam int MAC_START_CORRECTION = 6;
  localparam int MAC_START_TAYLOR = 7;
  localparam int RECIP_LATENCY = 23;
  localparam int SUM_LATENCY_CORRECTION = (4 * ROUNDS_CORRECTION + 3 > RECIP_LATENCY) ? 4 * ROUNDS_CORRECTION + 3 : RECIP_LATENCY;
  localparam int SUM_LATENCY_TAYLOR = (4 * ROUNDS_TAYLOR + 3 > RECIP_LATENCY) ? 4 * ROUNDS_TAYLOR + 3 : RECIP_LATENCY;
  localparam int QUOTIENT_START_CORRECTION = MAC_START_CORRECTION + SUM_LATENCY_CORRECTION;
  localparam int QUOTIENT_START_TAYLOR = MAC_START_TAYLOR + SUM_LATENCY_TAYLOR;
  localparam int SHORT_ISSUE = 2 * ((5 + LANES - 1) / LANES);
  localparam int LONG_ISSUE = 2 * ((10 + LANES - 1) / LANES);

  localparam logic [2:0] KIND_C = 3'd0;
  localparam logic [2:0] KIND_D1 = 3'd1;
  localparam logic [2:0] KIND_D2 = 3'd2;
  localparam logic [2:0] KIND_WC = 3'd3;
  localparam logic [2:0] KIND_W2C = 3'd4;
  localparam logic [2:0] KIND_WD = 3'd5;

  // Sequence state
  logic       busy;
  logic       taylor;
  logic [7:0] step;
  logic [7:0] mac_start;
  logic [7:0] mac_rounds;
  logic [7:0] quotient_start;
  logic       in_quotient;
  logic [2:0] wave;
  logic [3:0] wave_cycle;
  logic [3:0] wave_issue;
  logic       last_wave;

  assign mac_start = taylor ? 8'(MAC_START_TAYLOR) : 8'(MAC_START_CORRECTION);
  assign mac_rounds = taylor ? 8'(ROUNDS_TAYLOR) : 8'(ROUNDS_CORRECTION);
  assign quotient_start = taylor ? 8'(QUOTIENT_START_TAYLOR) : 8'(QUOTIENT_START_CORRECTION);
  assign wave_issue = (wave == 3'd1 && taylor) ? 4'(LONG_ISSUE) : 4'(SHORT_ISSUE);
  assign last_wave = taylor ? (wave == 3'd4) : (wave == 3'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      taylor <= 1'b0;
      step <= '0;
      in_quotient <= 1'b0;
      wave <= '0;
      wave_cycle <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        taylor <= second;
        step <= 8'd1;
      end else if (busy) begin
        step <= step + 1'b1;
        if (!in_quotient && step + 1'b1 == quotient_start) begin
          in_quotient <= 1'b1;
          wave <= '0;
          wave_cycle <= '0;
        end else if (in_quotient) begin
          if (wave_cycle == wave_issue + 4'd3) begin
            wave_cycle <= '0;
            wave <= wave + 1'b1;
            if (last_wave) begin
              in_quotient <= 1'b0;
              busy <= 1'b0;
              done <= 1'b1;
            end
          end else begin
            wave_cycle <= wave_cycle + 1'b1;
          end
        end
      end
    end
  end

  // Read each control point two cycles before its products issue
  logic [7:0] read_index;
  logic       read_active;
  logic [7:0] mac_index;
  logic       mac_active;
  logic signed [2:0] read_offset;

  assign read_index = step + 8'd2 - mac_start;
  assign read_active = busy && !in_quotient && (step + 8'd2 >= mac_start) && (read_index < {mac_rounds[5:0], 2'b00});
  assign mac_index = step - mac_start;
  assign mac_active = busy && !in_quotient && (step >= mac_start) && (mac_index < {mac_rounds[5:0], 2'b00});
  assign read_offset = $signed({1'b0, read_index[1:0]}) - 3'sd3;

  ring_index u_point_index (
    .slot(cp_slot),
    .base(cp_base),
    .length(cp_length),
    .offset(read_offset),
    .result(cp_addr)
  );

  assign cp_en = read_active;

  // Pair of order and axis for each lane, weight sums first
  function automatic logic [4:0] pair_code(input logic [4:0] pair, input logic with_second);
    logic [4:0] rest;
    rest = pair - (with_second ? 5'd3 : 5'd2);
    if (pair < (with_second ? 5'd3 : 5'd2)) begin
      return {pair[1:0], 3'd5};
    end else if (rest >= 5'd10) begin
      return {2'd2, 3'(rest - 5'd10)};
    end else if (rest >= 5'd5) begin
      return {2'd1, 3'(rest - 5'd5)};
    end
    return {2'd0, rest[2:0]};
  endfunction

  // Operation of each lane in a quotient wave
  function automatic logic [5:0] wave_code(input logic [2:0] wave_number, input logic [4:0] operation);
    logic [2:0] axis;
    axis = (operation >= 5'd5) ? 3'(operation - 5'd5) : operation[2:0];
    case (wave_number)
      3'd0: return {KIND_C, axis};
      3'd1: return (operation < 5'd5) ? {KIND_WC, axis} : {KIND_W2C, axis};
      3'd2: return {KIND_D1, axis};
      3'd3: return {KIND_WD, axis};
      default: return {KIND_D2, axis};
    endcase
  endfunction

  // Sums over the four points, then numerators and outputs
  logic signed [57:0] sum [3][6];
  logic signed [46:0] numerator [5];
  logic signed [47:0] c_out [5];
  logic signed [47:0] d1_out [5];
  logic signed [47:0] d2_out [5];
  logic [28:0]        recip;
  logic [2:0]         weight_shift;

  logic signed [31:0] slope_weight;
  logic signed [31:0] curve_weight;

  assign slope_weight = 32'(sum[1][5] >>> 23);
  assign curve_weight = 32'(sum[2][5] >>> 24);

  // Saturate by checking that the dropped bits copy the sign
  function automatic logic signed [46:0] saturate47(input logic signed [57:0] x);
    if (!x[57] && (|x[56:46])) begin
      return {1'b0, {46{1'b1}}};
    end else if (x[57] && !(&x[56:46])) begin
      return {1'b1, {46{1'b0}}};
    end
    return x[46:0];
  endfunction

  function automatic logic signed [47:0] saturate48(input logic signed [63:0] x);
    if (!x[63] && (|x[62:47])) begin
      return {1'b0, {47{1'b1}}};
    end else if (x[63] && !(&x[62:47])) begin
      return {1'b1, {47{1'b0}}};
    end
    return x[47:0];
  endfunction

  // Wave operands in a ring that turns by LANES each slot, so that lane j
  // always reads entry j and needs no axis multiplexer
  logic signed [46:0] source [5];
  logic signed [46:0] queue [5];

  always_comb begin
    for (int axis = 0; axis < 5; axis++) begin
      case (wave)
        3'd0: source[axis] = saturate47(sum[0][axis] >>> 10);
        3'd1: source[axis] = 47'(c_out[axis] >>> 1);
        3'd3: source[axis] = 47'(d1_out[axis] >>> 1);
        default: source[axis] = numerator[axis];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (in_quotient && wave_cycle[0] && wave_cycle < wave_issue) begin
      for (int i = 0; i < 5; i++) begin
        queue[i] <= (wave_cycle == 4'd1) ? source[(i + LANES) % 5] : queue[(i + LANES) % 5];
      end
    end
  end

  // Per-lane results
  logic signed [57:0] accumulator [LANES];
  logic signed [57:0] sum_value [LANES];
  logic               sum_write [LANES];
  logic [1:0]         sum_order [LANES];
  logic [2:0]         sum_axis [LANES];
  logic               post_valid [LANES];
  logic [2:0]         post_kind [LANES];
  logic [2:0]         post_axis [LANES];

  typedef struct packed {
    logic       issue;
    logic       mac;
    logic       half;
    logic [1:0] point;
    logic [1:0] order;
    logic [2:0] axis;
    logic [2:0] kind;
  } lane_tag_t;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [31:0] left;
    logic signed [23:0] right;
    lane_tag_t          issue_tag;

    // Choose operands for this cycle
    always_comb begin
      logic [4:0] pair;
      logic [4:0] operation;
      logic [4:0] code;
      logic [5:0] op_code;
      logic signed [46:0] wide;

      left = '0;
      right = '0;
      issue_tag = '0;
      wide = '0;

      if (mac_active) begin
        pair = 5'(mac_index[5:2] * LANES + lane);
        code = pair_code(pair, taylor);
        issue_tag.issue = pair < (taylor ? 5'(PAIRS_TAYLOR) : 5'(PAIRS_CORRECTION));
        issue_tag.mac = 1'b1;
        issue_tag.point = mac_index[1:0];
        issue_tag.order = code[4:3];
        issue_tag.axis = code[2:0];
        left = cp_rdata[32*code[2:0] +: 32];
        case (code[4:3])
          2'd0: right = value[24*mac_index[1:0] +: 24];
          2'd1: right = slope[24*mac_index[1:0] +: 24];
          default: right = curve[24*mac_index[1:0] +: 24];
        endcase
      end else if (in_quotient && wave_cycle < wave_issue) begin
        operation = 5'(wave_cycle[3:1] * LANES + lane);
        op_code = wave_code(wave, operation);
        issue_tag.issue = operation < ((wave == 3'd1 && taylor) ? 5'd10 : 5'd5);
        issue_tag.half = wave_cycle[0];
        issue_tag.kind = op_code[5:3];
        issue_tag.axis = op_code[2:0];
        case (op_code[5:3])
          KIND_WC, KIND_WD: left = slope_weight;
          KIND_W2C: left = curve_weight;
          default: left = {3'b000, recip};
        endcase
        wide = (wave_cycle[3:1] == 3'd0) ? source[lane] : queue[lane];
        right = wave_cycle[0] ? $signed({1'b0, wide[22:0]}) : wide[46:23];
      end
    end

    // Three multiplier stages, the second splitting the 24-bit operand
    logic signed [31:0] stage_left;
    logic signed [23:0] stage_right;
    logic signed [44:0] partial_low;
    logic signed [43:0] partial_high;
    logic signed [55:0] product;
    lane_tag_t          tag_first;
    lane_tag_t          tag_second;
    lane_tag_t          tag;

    always_ff @(posedge clk) begin
      stage_left <= left;
      stage_right <= right;
      partial_low <= stage_left * $signed({1'b0, stage_right[11:0]});
      partial_high <= stage_left * $signed(stage_right[23:12]);
      product <= (56'(partial_high) <<< 12) + 56'(partial_low);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_first <= '0;
        tag_second <= '0;
        tag <= '0;
      end else begin
        tag_first <= issue_tag;
        tag_second <= tag_first;
        tag <= tag_second;
      end
    end

    // Accumulate points, or the two halves of a wide product
    always_ff @(posedge clk) begin
      if (tag.issue) begin
        if (tag.mac) begin
          accumulator[lane] <= (tag.point == 2'd0) ? 58'(product) : accumulator[lane] + 58'(product);
        end else if (!tag.half) begin
          accumulator[lane] <= 58'(product);
        end else begin
          accumulator[lane] <= accumulator[lane] + 58'(product >>> 23);
        end
      end
    end

    assign sum_value[lane] = accumulator[lane] + 58'(product);
    assign sum_write[lane] = tag.issue && tag.mac && (tag.point == 2'd3);
    assign sum_order[lane] = tag.order;
    assign sum_axis[lane] = tag.axis;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        post_valid[lane] <= 1'b0;
        post_kind[lane] <= '0;
        post_axis[lane] <= '0;
      end else begin
        post_valid[lane] <= tag.issue && !tag.mac && tag.half;
        post_kind[lane] <= tag.kind;
        post_axis[lane] <= tag.axis;
      end
    end
  end

  // Reciprocal of W, normalized so that a power of two is exact
  logic signed [57:0] weight_wide;
  logic [31:0]        weight;
  logic [31:0]        weight_less;
  logic [2:0]         shift_next;
  logic [31:0]        normalized;
  logic               recip_start;

  // Clamp W at 1/8 so that the output shift stays a right shift
  assign weight_wide = sum[0][5] >>> 22;
  assign weight = (weight_wide < 58'sh200_0000) ? 32'h0200_0000 : weight_wide[31:0];
  assign weight_less = weight - 1'b1;

  always_comb begin
    shift_next = 3'd6;
    for (int b = 24; b <= 30; b++) begin
      if (weight_less[b]) begin
        shift_next = 3'(30 - b);
      end
    end
  end

  assign normalized = weight << shift_next;
  assign recip_start = busy && !in_quotient && (step == mac_start + 8'd7);

  always_ff @(posedge clk) begin
    if (recip_start) begin
      weight_shift <= shift_next;
    end
  end

  logic [29:0] recip_quotient;

  recip_divider #(.QUOTIENT_BITS(30), .PATHS(1)) u_recip (
    .clk(clk),
    .rst_n(rst_n),
    .start(recip_start),
    .divisor(normalized),
    .numerator(32'h2000_0000),
    .quotient(recip_quotient)
  );

  assign recip = recip_quotient[28:0];

  // Combine weight products per axis
  logic               combine_hit [5];
  logic [2:0]         combine_kind [5];
  logic signed [57:0] combine_product [5];
  logic signed [57:0] combine_base [5];
  logic signed [57:0] combine_subtrahend [5];
  logic signed [57:0] combine_difference [5];

  always_comb begin
    for (int axis = 0; axis < 5; axis++) begin
      combine_hit[axis] = 1'b0;
      combine_kind[axis] = KIND_WC;
      combine_product[axis] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (post_valid[lane] && post_axis[lane] == 3'(axis) && post_kind[lane] >= KIND_WC) begin
          combine_hit[axis] = 1'b1;
          combine_kind[axis] = post_kind[lane];
          combine_product[axis] = accumulator[lane];
        end
      end
      case (combine_kind[axis])
        KIND_WC: begin
          combine_base[axis] = sum[1][axis] >>> 4;
          combine_subtrahend[axis] = combine_product[axis] >>> 1;
        end
        KIND_W2C: begin
          combine_base[axis] = sum[2][axis] >>> 3;
          combine_subtrahend[axis] = combine_product[axis] <<< 1;
        end
        default: begin
          combine_base[axis] = sum[2][axis];
          combine_subtrahend[axis] = combine_product[axis];
        end
      endcase
      combine_difference[axis] = combine_base[axis] - combine_subtrahend[axis];
    end
  end

  // Store sums and intermediate numerators
  always_ff @(posedge clk) begin
    for (int order = 0; order < 3; order++) begin
      for (int axis = 0; axis < 6; axis++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (sum_write[lane] && sum_order[lane] == 2'(order) && sum_axis[lane] == 3'(axis)) begin
            sum[order][axis] <= sum_value[lane];
          end
        end
      end
    end
    for (int axis = 0; axis < 5; axis++) begin
      if (combine_hit[axis]) begin
        if (combine_kind[axis] == KIND_W2C) begin
          sum[2][axis] <= combine_difference[axis];
        end else begin
          numerator[axis] <= saturate47(combine_difference[axis] >>> 4);
        end
      end
    end
  end

  // Divide by W into the outputs
  logic signed [47:0] quotient [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      quotient[lane] = saturate48((64'(accumulator[lane]) <<< 2) >>> (3'd6 - weight_shift));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int axis = 0; axis < 5; axis++) begin
        c_out[axis] <= '0;
        d1_out[axis] <= '0;
        d2_out[axis] <= '0;
      end
    end else begin
      if (start && !second) begin
        for (int axis = 0; axis < 5; axis++) begin
          d2_out[axis] <= '0;
        end
      end
      for (int axis = 0; axis < 5; axis++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (post_valid[lane] && post_axis[lane] == 3'(axis)) begin
            case (post_kind[lane])
              KIND_C: c_out[axis] <= quotient[lane];
              KIND_D1: d1_out[axis] <= quotient[lane];
              KIND_D2: d2_out[axis] <= quotient[lane];
              default: begin
              end
            endcase
          end
        end
      end
    end
  end

  for (genvar axis = 0; axis < 5; axis++) begin : g_output
    assign c[48*axis +: 48] = c_out[axis];
    assign d1[48*axis +: 48] = d1_out[axis];
    assign d2[48*axis +: 48] = d2_out[axis];
  end

endmodule
