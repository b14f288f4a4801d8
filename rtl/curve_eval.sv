// Curve evaluator

module curve_eval #(
  parameter int LANES = 3
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // Request from the sequencer
  input  wire          eval_start,
  input  wire [31:0]   eval_u,
  input  wire [9:0]    eval_span,
  input  wire [8:0]    eval_knot_slot,
  input  wire [8:0]    eval_cp_slot,
  input  wire [8:0]    eval_knot_base,
  input  wire [9:0]    eval_knot_len,
  input  wire [8:0]    eval_cp_base,
  input  wire [9:0]    eval_cp_len,
  input  wire          eval_second,

  // Response
  output logic         eval_done,
  output logic         eval_error,
  output logic [9:0]   eval_span_out,
  output logic [8:0]   eval_knot_slot_out,
  output logic [8:0]   eval_cp_slot_out,
  output logic [31:0]  eval_h,
  output logic [239:0] eval_c,
  output logic [239:0] eval_d1,
  output logic [239:0] eval_d2,
  output logic         eval_busy,

  // Knot memory, port B
  output logic         knot_en,
  output logic [8:0]   knot_addr,
  input  wire [31:0]   knot_rdata,

  // Control-point memories, port B
  output logic         cp_en,
  output logic [8:0]   cp_addr,
  input  wire [191:0]  cp_rdata
);

  logic        search_error;
  logic        span_ready;
  logic        basis_start;
  logic        point_done;
  logic        second;
  logic [8:0]  cp_base;
  logic [9:0]  cp_length;
  logic [21:0] t;
  logic [21:0] a1;
  logic [21:0] a2;
  logic [21:0] b0;
  logic [21:0] b1;
  logic [21:0] b2;
  logic [21:0] c0;
  logic [21:0] c1;
  logic [21:0] c2;
  logic [21:0] g1;
  logic [21:0] g2;
  logic [95:0] value;
  logic [95:0] slope;
  logic [95:0] curve;
  logic [32*LANES-1:0] basis_left;
  logic [24*LANES-1:0] basis_right;
  logic [48*LANES-1:0] lane_product;

  // Hold the request options
  always_ff @(posedge clk) begin
    if (eval_start && !eval_busy) begin
      second <= eval_second;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_busy <= 1'b0;
    end else if (eval_start && !eval_busy) begin
      eval_busy <= 1'b1;
    end else if (eval_done) begin
      eval_busy <= 1'b0;
    end
  end

  assign eval_done = search_error || point_done;

  // Start the basis a cycle after the span, once its quotients are registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      basis_start <= 1'b0;
    end else begin
      basis_start <= span_ready;
    end
  end

  span_unit u_span_unit (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(eval_start && !eval_busy),
    .u(eval_u),
    .span(eval_span),
    .knot_slot(eval_knot_slot),
    .knot_base(eval_knot_base),
    .knot_length(eval_knot_len),
    .cp_slot(eval_cp_slot),
    .cp_base(eval_cp_base),
    .cp_length(eval_cp_len),
    .knot_en(knot_en),
    .knot_addr(knot_addr),
    .knot_rdata(knot_rdata),
    .search_error(search_error),
    .failed_search(eval_error),
    .ready(span_ready),
    .span_out(eval_span_out),
    .knot_slot_out(eval_knot_slot_out),
    .cp_slot_out(eval_cp_slot_out),
    .cp_base_held(cp_base),
    .cp_length_held(cp_length),
    .h(eval_h),
    .t(t),
    .a1(a1),
    .a2(a2),
    .b0(b0),
    .b1(b1),
    .b2(b2),
    .c0(c0),
    .c1(c1),
    .c2(c2),
    .g1(g1),
    .g2(g2)
  );

  basis_unit #(.LANES(LANES)) u_basis_unit (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(basis_start),
    .taylor(second),
    .t(t),
    .a1(a1),
    .a2(a2),
    .b0(b0),
    .b1(b1),
    .b2(b2),
    .c0(c0),
    .c1(c1),
    .c2(c2),
    .g1(g1),
    .g2(g2),
    .issue_left(basis_left),
    .issue_right(basis_right),
    .lane_product(lane_product),
    .value(value),
    .slope(slope),
    .curve(curve)
  );

  point_eval #(.LANES(LANES)) u_point_eval (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(basis_start),
    .second(second),
    .cp_slot(eval_cp_slot_out),
    .cp_base(cp_base),
    .cp_length(cp_length),
    .value(value),
    .slope(slope),
    .curve(curve),
    .basis_left(basis_left),
    .basis_right(basis_right),
    .lane_product(lane_product),
    .cp_en(cp_en),
    .cp_addr(cp_addr),
    .cp_rdata(cp_rdata),
    .done(point_done),
    .c(eval_c),
    .d1(eval_d1),
    .d2(eval_d2)
  );

endmodule
