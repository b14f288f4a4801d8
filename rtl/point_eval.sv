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

  // Basis products on the lanes
  input  wire [LANES-1:0]    basis_issue,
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
  localparam int MAC_START = (LANES == 2) ? 7 : 5;
  localparam int RECIP_LATENCY = 17;
  localparam int SUM_LATENCY_CORRECTION = (4 * ROUNDS_CORRECTION + 2 > RECIP_LATENCY) ? 4 * ROUNDS_CORRECTION + 2 : RECIP_LATENCY;
  localparam int SUM_LATENCY_TAYLOR = (4 * ROUNDS_TAYLOR + 2 > RECIP_LATENCY) ? 4 * ROUNDS_TAYLOR + 2 : RECIP_LATENCY;
  localparam int QUOTIENT_START_CORRECTION = MAC_START + SUM_LATENCY_CORRECTION;
  localparam int QUOTIENT_START_TAYLOR = MAC_START + SUM_LATENCY_TAYLOR;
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

  assign mac_start = 8'(MAC_START);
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
          if (wave_cycle == wave_issue + 4'd2) begin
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

  // Pair of order and axis for each lane, the weight ahead of X to B in each order
  function automatic logic [4:0] pair_code(input logic [4:0] pair);
    logic [1:0] order;
    logic [2:0] place;
    order = (pair >= 5'd12) ? 2'd2 : (pair >= 5'd6) ? 2'd1 : 2'd0;
    place = 3'(pair - 5'(6 * order));
    return {order, (place == 3'd0) ? 3'd5 : place - 3'd1};
  endfunction

  // Coordinates that a lane can meet, so that its word multiplexer has no
  // unused inputs
  function automatic logic lane_reads(input int lane, input int axis);
    for (int pair = lane; pair < PAIRS_TAYLOR; pair += LANES) begin
      if ((pair % 6 == 0 && axis == 5) || (pair % 6 != 0 && axis == pair % 6 - 1)) begin
        return 1'b1;
      end
    end
    return 1'b0;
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

  // Wave operands. Each axis is read only in its own slot, before its
  // result can overwrite the register it came from.
  logic signed [46:0] source [5];

  always_comb begin
    for (int axis = 0; axis < 5; axis++) begin
      case (wave)
        3'd0: source[axis] = c_out[axis][46:0];
        3'd1: source[axis] = 47'(c_out[axis] >>> 1);
        3'd2: source[axis] = d1_out[axis][46:0];
        3'd3: source[axis] = 47'(d1_out[axis] >>> 1);
        default: source[axis] = d2_out[axis][46:0];
      endcase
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
  logic               post_sum [LANES];

  // Twelve radix-4 Booth digits of the 24-bit operand. Each row keeps its
  // sign bit inverted and one constant takes back the sign extensions, so the
  // rows add without sign-extension carries.
  function automatic logic signed [55:0] booth_product(input logic signed [31:0] multiplicand, input logic signed [23:0] multiplier);
    logic [24:0] window;
    logic [55:0] total;
    window = {multiplier, 1'b0};
    total = '0;
    for (int digit = 0; digit < 12; digit++) begin
      logic [2:0]  code;
      logic [32:0] magnitude;
      logic [32:0] row;
      code = window[2*digit +: 3];
      case (code)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {multiplicand[31], multiplicand};
        3'b011, 3'b100: magnitude = {multiplicand, 1'b0};
        default: magnitude = '0;
      endcase
      row = code[2] ? ~magnitude : magnitude;
      total = total + (56'({~row[32], row[31:0]}) << (2 * digit)) + (56'(code[2]) << (2 * digit)) - (56'd1 << (32 + 2 * digit));
    end
    return total;
  endfunction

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
        code = pair_code(pair);
        issue_tag.issue = pair < (taylor ? 5'(PAIRS_TAYLOR) : 5'(PAIRS_CORRECTION));
        issue_tag.mac = 1'b1;
        issue_tag.point = mac_index[1:0];
        issue_tag.order = code[4:3];
        issue_tag.axis = code[2:0];
        for (int axis = 0; axis < 6; axis++) begin
          if (lane_reads(lane, axis) && code[2:0] == 3'(axis)) begin
            left = cp_rdata[32*axis +: 32];
          end
        end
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
        for (int slot = 0; slot < 5; slot++) begin
          if (wave_cycle[3:1] == 3'(slot)) begin
            wide = source[(slot * LANES + lane) % 5];
          end
        end
        right = wave_cycle[0] ? $signed({1'b0, wide[22:0]}) : wide[46:23];
      end else if (basis_issue[lane]) begin
        left = basis_left[32*lane +: 32];
        right = basis_right[24*lane +: 24];
      end
    end

    // Operand and product stages, then the accumulate stage
    logic signed [31:0] stage_left;
    logic signed [23:0] stage_right;
    logic signed [55:0] product;
    lane_tag_t          tag_first;
    lane_tag_t          tag;

    always_ff @(posedge clk) begin
      stage_left <= left;
      stage_right <= right;
      product <= booth_product(stage_left, stage_right);
    end

    assign lane_product[48*lane +: 48] = product[47:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_first <= '0;
        tag <= '0;
      end else begin
        tag_first <= issue_tag;
        tag <= tag_first;
      end
    end

    // Accumulate points, or the two halves of a wide product, on one adder.
    // A weight product is subtracted from the sum term that its high half
    // loads, so the quotient rule needs no subtractor of its own.
    logic               combine;
    logic               keep;
    logic signed [57:0] addend;
    logic signed [57:0] term;
    logic signed [57:0] start_value;

    assign combine = !tag.mac && tag.kind >= KIND_WC;
    assign keep = tag.mac ? (tag.point != 2'd0) : tag.half;
    assign addend = (tag.half ? 58'(product >>> 23) : 58'(product)) <<< (!tag.mac && tag.kind == KIND_W2C);

    // Load 2 (S(1) >> 4) + 1 so that the final shift floors as S(1) >> 4 - W'C >> 1 does
    always_comb begin
      term = '0;
      for (int axis = 0; axis < 5; axis++) begin
        if (lane == axis % LANES && tag.axis == 3'(axis)) begin
          if (tag.kind == KIND_WC) begin
            term = {{3{sum[1][axis][57]}}, sum[1][axis][57:4], 1'b1};
          end else if (tag.kind == KIND_WD) begin
            term = sum[2][axis];
          end
        end
        if (lane == (axis + 5) % LANES && tag.axis == 3'(axis) && tag.kind == KIND_W2C) begin
          term = sum[2][axis] >>> 3;
        end
      end
    end

    always_comb begin
      if (combine && !tag.half) begin
        start_value = term;
      end else if (keep) begin
        start_value = accumulator[lane];
      end else begin
        start_value = '0;
      end
    end

    assign sum_value[lane] = start_value + (addend ^ {58{combine}}) + 58'(combine);

    always_ff @(posedge clk) begin
      if (tag.issue) begin
        accumulator[lane] <= sum_value[lane];
      end
    end

    assign sum_write[lane] = tag.issue && tag.mac && (tag.point == 2'd3);
    assign sum_order[lane] = tag.order;
    assign sum_axis[lane] = tag.axis;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        post_valid[lane] <= 1'b0;
        post_sum[lane] <= 1'b0;
        post_kind[lane] <= '0;
        post_axis[lane] <= '0;
      end else begin
        post_valid[lane] <= tag.issue && !tag.mac && tag.half;
        post_sum[lane] <= sum_write[lane] && tag.order == 2'd0 && tag.axis != 3'd5;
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
  assign recip_start = busy && !in_quotient && (step == mac_start + 8'd6);

  always_ff @(posedge clk) begin
    if (recip_start) begin
      weight_shift <= shift_next;
    end
  end

  logic [29:0] recip_quotient;

  recip_divider #(.QUOTIENT_BITS(30), .PATHS(1), .RADIX_BITS(3)) u_recip (
    .clk(clk),
    .rst_n(rst_n),
    .start(recip_start),
    .divisor(normalized),
    .numerator(32'h2000_0000),
    .divisor_held(),
    .quotient(recip_quotient)
  );

  assign recip = recip_quotient[28:0];

  // Store the weight sums and the higher orders, each from its own lane;
  // the order-0 coordinate sums go straight to the C registers below
  always_ff @(posedge clk) begin
    for (int order = 0; order < 3; order++) begin
      for (int axis = 0; axis < 6; axis++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if ((order > 0 || axis == 5) && lane == (6 * order + (axis + 1) % 6) % LANES &&
              sum_write[lane] && sum_order[lane] == 2'(order) && sum_axis[lane] == 3'(axis)) begin
            sum[order][axis] <= sum_value[lane];
          end
        end
      end
    end
    for (int axis = 0; axis < 5; axis++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane == (axis + 5) % LANES && post_valid[lane] && post_kind[lane] == KIND_W2C && post_axis[lane] == 3'(axis)) begin
          sum[2][axis] <= accumulator[lane];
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

  // The output registers also hold each numerator until its quotient
  // replaces it: C holds S(0) >> 10, C' holds T1 and C'' holds T2.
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
          if (lane == (axis + 1) % LANES && post_sum[lane] && post_axis[lane] == 3'(axis)) begin
            c_out[axis] <= 48'(saturate47(accumulator[lane] >>> 10));
          end
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane == axis % LANES && post_valid[lane] && post_axis[lane] == 3'(axis)) begin
            case (post_kind[lane])
              KIND_C: c_out[axis] <= quotient[lane];
              KIND_D1: d1_out[axis] <= quotient[lane];
              KIND_D2: d2_out[axis] <= quotient[lane];
              KIND_WC: d1_out[axis] <= 48'(saturate47(accumulator[lane] >>> 5));
              KIND_WD: d2_out[axis] <= 48'(saturate47(accumulator[lane] >>> 4));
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
