// NURBS interpolator core

module nurbs_core #(
  parameter int LANES = 2
) (
  input  wire        clk_core,
  input  wire        clk_host,
  input  wire        tck,
  input  wire        tms,
  input  wire        tdi,
  output wire        tdo,
  input  wire        trst_n,
  input  wire        rst_core_n,
  input  wire        rst_host_n,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [15:0] host_data,
  input  wire        host_valid,
  output wire        host_ready,
  output wire        host_irq,
  output wire [15:0] sp_data,
  output wire        sp_valid,
  input  wire        sp_ready,
  output wire        fault
);

  // Pins after the boundary-scan cells
  wire [15:0] core_host_data;
  wire        core_host_valid;
  wire        core_sp_ready;
  wire        core_rst_core_n;
  wire        core_rst_host_n;
  wire        func_host_ready;
  wire        func_host_irq;
  wire [15:0] func_sp_data;
  wire        func_sp_valid;
  wire        func_fault;
  wire [15:0] test_sp_data;

  // Scan chain ends. Scan insertion stitches the six chains from
  // host_data[5:0] and connects their last flops here in place of the tie.
  wire [5:0] scan_out;

  assign scan_out = 6'd0;

  // Resets
  wire  rst_core_sync_n;
  wire  rst_host_sync_n;
  wire  rst_core_request_n;
  wire  rst_host_request_n;
  wire  rst_tck_n;
  wire  host_pin_seen;
  wire  core_pin_seen;
  wire  host_active_seen;
  wire  core_active_seen;
  wire  core_running_seen;
  logic core_active;
  logic host_active;
  logic core_pin_stop;
  logic host_pin_stop;
  logic core_stop;
  logic host_stop;

  // A functional reset pin first stops the other domain, and asserts in its
  // own domain only once that domain has seen the other one stopped. The
  // reset then lands on an edge of its own clock and never clears a crossing
  // flop under logic that is still running on the other clock.
  assign rst_core_request_n = core_rst_core_n | (host_active_seen & ~test_mode);
  assign rst_host_request_n = core_rst_host_n | (core_active_seen & ~test_mode);

  reset_sync u_reset_core (
    .clk(clk_core),
    .rst_in_n(rst_core_request_n),
    .test_mode(test_mode),
    .rst_out_n(rst_core_sync_n)
  );

  reset_sync u_reset_host (
    .clk(clk_host),
    .rst_in_n(rst_host_request_n),
    .test_mode(test_mode),
    .rst_out_n(rst_host_sync_n)
  );

  reset_sync u_reset_tck (
    .clk(tck),
    .rst_in_n(trst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_tck_n)
  );

  // See the other domain's reset pin
  sync_bit u_host_pin_sync (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .d(core_rst_host_n),
    .q(host_pin_seen)
  );

  sync_bit u_core_pin_sync (
    .clk(clk_host),
    .rst_n(rst_host_sync_n),
    .d(core_rst_core_n),
    .q(core_pin_seen)
  );

  // Stop a domain while the other one is requested or not yet running. The
  // active flag follows only the other pin, so the two domains cannot hold
  // each other stopped.
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      core_pin_stop <= 1'b1;
      core_stop <= 1'b1;
      core_active <= 1'b0;
    end else begin
      core_pin_stop <= ~host_pin_seen;
      core_stop <= ~(host_pin_seen & host_active_seen);
      core_active <= ~core_pin_stop;
    end
  end

  always_ff @(posedge clk_host or negedge rst_host_sync_n) begin
    if (!rst_host_sync_n) begin
      host_pin_stop <= 1'b1;
      host_stop <= 1'b1;
      host_active <= 1'b0;
    end else begin
      host_pin_stop <= ~core_pin_seen;
      host_stop <= ~(core_pin_seen & core_active_seen & core_running_seen);
      host_active <= ~host_pin_stop;
    end
  end

  // The active flags cross without a reset on the receiving side, because
  // that side's own reset request depends on them
  sync_bit u_host_active_sync (
    .clk(clk_core),
    .rst_n(1'b1),
    .d(host_active),
    .q(host_active_seen)
  );

  sync_bit u_core_active_sync (
    .clk(clk_host),
    .rst_n(1'b1),
    .d(core_active),
    .q(core_active_seen)
  );

  // Hold the host side stopped until it sees the core side resumed, so that
  // the ports open only once both domains run
  sync_bit u_core_running_sync (
    .clk(clk_host),
    .rst_n(rst_host_sync_n),
    .d(~core_stop),
    .q(core_running_seen)
  );

  // Host to core crossing
  wire         reg_req_toggle;
  wire [3:0]   reg_unit;
  wire [7:0]   reg_addr;
  wire         reg_write;
  wire [31:0]  reg_wdata;
  wire         reg_ack_toggle;
  wire [31:0]  reg_rdata;
  wire         tick_toggle;
  wire [15:0]  tick_seq;
  wire [59:0]  knot_wr_gray;
  wire [59:0]  cp_wr_gray;
  wire [53:0]  seg_wr_gray;
  wire [59:0]  knot_rd_gray;
  wire [59:0]  cp_rd_gray;
  wire [53:0]  seg_rd_gray;
  wire [5:0]   ring_error_toggle;
  wire [5:0]   chan_running;
  wire [5:0]   chan_done;
  wire [5:0]   chan_starved;
  wire [5:0]   chan_error;
  wire         sp_overflow_toggle;
  wire [3:0]   sp_rd_gray;
  wire [3:0]   sp_wr_gray;

  // Read responses
  wire         resp_valid;
  wire [3:0]   resp_unit;
  wire [7:0]   resp_addr;
  wire [31:0]  resp_data;
  wire         resp_taken;

  // SRAM port A, host side
  wire         cp_a_en;
  wire [8:0]   cp_a_addr;
  wire [191:0] cp_a_wdata;
  wire         knot_a_en;
  wire [8:0]   knot_a_addr;
  wire [31:0]  knot_a_wdata;
  wire         seg_a_en;
  wire [7:0]   seg_a_addr;
  wire [31:0]  seg0_a_wdata;
  wire [31:0]  seg1_a_wdata;
  wire         spb_a_en;
  wire [7:0]   spb_a_addr;

  // SRAM port B, core side
  wire         eval_knot_en;
  wire [8:0]   eval_knot_addr;
  wire         cs_knot_en;
  wire [8:0]   cs_knot_addr;
  wire         knot_b_en;
  wire [8:0]   knot_b_addr;
  wire         cp_b_en;
  wire [8:0]   cp_b_addr;
  wire         seg_b_en;
  wire [7:0]   seg_b_addr;
  wire         sp_en;
  wire [7:0]   sp_addr;
  wire [31:0]  sp_wdata;

  // Read data, macro m at slice m: cp_mem0..5, knot_mem, seg_mem0, seg_mem1, sp_buf
  wire [319:0] a_rdata;
  wire [319:0] b_rdata;

  // BIST pins, one set per side
  wire [9:0]   a_bist_en;
  wire [9:0]   a_bist_men;
  wire [9:0]   a_bist_wen;
  wire [9:0]   a_bist_ren;
  wire [89:0]  a_bist_addr;
  wire [319:0] a_bist_din;
  wire [9:0]   b_bist_en;
  wire [9:0]   b_bist_men;
  wire [9:0]   b_bist_wen;
  wire [9:0]   b_bist_ren;
  wire [89:0]  b_bist_addr;
  wire [319:0] b_bist_din;

  // Evaluation request and response
  wire         eval_start;
  wire [31:0]  eval_u;
  wire [9:0]   eval_span;
  wire [8:0]   eval_knot_slot;
  wire [8:0]   eval_cp_slot;
  wire [8:0]   eval_knot_base;
  wire [9:0]   eval_knot_len;
  wire [8:0]   eval_cp_base;
  wire [9:0]   eval_cp_len;
  wire         eval_second;
  wire         eval_done;
  wire         eval_error;
  wire [9:0]   eval_span_out;
  wire [8:0]   eval_knot_slot_out;
  wire [8:0]   eval_cp_slot_out;
  wire [31:0]  eval_h;
  wire [239:0] eval_c;
  wire [239:0] eval_d1;
  wire [239:0] eval_d2;
  wire         eval_busy;

  // BIST control
  wire         bist_req;
  wire         bist_ready;
  wire         bist_ack;
  wire         bist_done;
  wire         bist_pass;
  wire         bist_refused;
  wire         bist_busy;
  wire [3:0]   bist_fail_macro;
  wire         bist_fail_port;
  wire [8:0]   bist_fail_addr;
  wire         bist_active;
  wire         core_bist_clear;
  wire         channels_busy;
  wire         seq_idle;
  wire         rings_settled;
  wire         park_request;
  wire         march_request;
  wire         clear_request;
  wire         park_ack;
  wire         march_ack;
  wire         clear_ack;
  wire         march_pass;
  wire [3:0]   march_fail_macro;
  wire [8:0]   march_fail_addr;
  wire         bist_park;
  wire         sp_park;
  wire         host_bist_clear;
  wire         host_parked;
  wire         sp_parked;

  // Boundary scan
  jtag_tap u_jtag_tap (
    .tck(tck),
    .trst_n(rst_tck_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .pin_host_data(host_data),
    .pin_host_valid(host_valid),
    .pin_sp_ready(sp_ready),
    .pin_rst_core_n(rst_core_n),
    .pin_rst_host_n(rst_host_n),
    .core_host_data(core_host_data),
    .core_host_valid(core_host_valid),
    .core_sp_ready(core_sp_ready),
    .core_rst_core_n(core_rst_core_n),
    .core_rst_host_n(core_rst_host_n),
    .core_host_ready(func_host_ready),
    .core_host_irq(func_host_irq),
    .core_sp_data(test_sp_data),
    .core_sp_valid(func_sp_valid),
    .core_fault(func_fault),
    .pin_host_ready(host_ready),
    .pin_host_irq(host_irq),
    .pin_sp_data(sp_data),
    .pin_sp_valid(sp_valid),
    .pin_fault(fault),
    .bist_req(bist_req),
    .bist_ready(bist_ready),
    .bist_ack(bist_ack),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_refused(bist_refused),
    .bist_busy(bist_busy),
    .bist_fail_macro(bist_fail_macro),
    .bist_fail_port(bist_fail_port),
    .bist_fail_addr(bist_fail_addr)
  );

  // Scan out on the setpoint pins in test mode
  assign test_sp_data[15:6] = func_sp_data[15:6];
  assign test_sp_data[5:0] = test_mode ? scan_out : func_sp_data[5:0];

  // Host side
  host_port u_host_port (
    .clk_host(clk_host),
    .rst_host_n(rst_host_sync_n),
    .link_stop(host_stop),
    .scan_en(scan_en),
    .host_data(core_host_data),
    .host_valid(core_host_valid),
    .host_ready(func_host_ready),
    .host_irq(func_host_irq),
    .fault(func_fault),
    .reg_req_toggle(reg_req_toggle),
    .reg_unit(reg_unit),
    .reg_addr(reg_addr),
    .reg_write(reg_write),
    .reg_wdata(reg_wdata),
    .reg_ack_toggle(reg_ack_toggle),
    .reg_rdata(reg_rdata),
    .tick_toggle(tick_toggle),
    .tick_seq(tick_seq),
    .knot_wr_gray(knot_wr_gray),
    .cp_wr_gray(cp_wr_gray),
    .seg_wr_gray(seg_wr_gray),
    .knot_rd_gray(knot_rd_gray),
    .cp_rd_gray(cp_rd_gray),
    .seg_rd_gray(seg_rd_gray),
    .ring_error_toggle(ring_error_toggle),
    .chan_done(chan_done),
    .chan_starved(chan_starved),
    .chan_error(chan_error),
    .sp_overflow_toggle(sp_overflow_toggle),
    .resp_valid(resp_valid),
    .resp_unit(resp_unit),
    .resp_addr(resp_addr),
    .resp_data(resp_data),
    .resp_taken(resp_taken),
    .cp_a_en(cp_a_en),
    .cp_a_addr(cp_a_addr),
    .cp_a_wdata(cp_a_wdata),
    .knot_a_en(knot_a_en),
    .knot_a_addr(knot_a_addr),
    .knot_a_wdata(knot_a_wdata),
    .seg_a_en(seg_a_en),
    .seg_a_addr(seg_a_addr),
    .seg0_a_wdata(seg0_a_wdata),
    .seg1_a_wdata(seg1_a_wdata),
    .bist_park(bist_park),
    .bist_clear(host_bist_clear),
    .host_parked(host_parked)
  );

  sp_port u_sp_port (
    .clk_host(clk_host),
    .rst_host_n(rst_host_sync_n),
    .link_stop(host_stop),
    .scan_en(scan_en),
    .sp_data(func_sp_data),
    .sp_valid(func_sp_valid),
    .sp_ready(core_sp_ready),
    .spb_a_en(spb_a_en),
    .spb_a_addr(spb_a_addr),
    .spb_a_rdata(a_rdata[319:288]),
    .sp_rd_gray(sp_rd_gray),
    .sp_wr_gray(sp_wr_gray),
    .resp_valid(resp_valid),
    .resp_unit(resp_unit),
    .resp_addr(resp_addr),
    .resp_data(resp_data),
    .resp_taken(resp_taken),
    .bist_park(sp_park),
    .sp_parked(sp_parked)
  );

  // Core side
  chan_seq u_chan_seq (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .scan_en(scan_en),
    .link_stop(core_stop),
    .reg_req_toggle(reg_req_toggle),
    .reg_unit(reg_unit),
    .reg_addr(reg_addr),
    .reg_write(reg_write),
    .reg_wdata(reg_wdata),
    .reg_ack_toggle(reg_ack_toggle),
    .reg_rdata(reg_rdata),
    .tick_toggle(tick_toggle),
    .tick_seq(tick_seq),
    .ring_error_toggle(ring_error_toggle),
    .knot_wr_gray(knot_wr_gray),
    .cp_wr_gray(cp_wr_gray),
    .seg_wr_gray(seg_wr_gray),
    .knot_rd_gray(knot_rd_gray),
    .cp_rd_gray(cp_rd_gray),
    .seg_rd_gray(seg_rd_gray),
    .chan_running(chan_running),
    .chan_done(chan_done),
    .chan_starved(chan_starved),
    .chan_error(chan_error),
    .sp_rd_gray(sp_rd_gray),
    .sp_wr_gray(sp_wr_gray),
    .sp_overflow_toggle(sp_overflow_toggle),
    .bist_active(bist_active),
    .bist_clear(core_bist_clear),
    .channels_busy(channels_busy),
    .seq_idle(seq_idle),
    .rings_settled(rings_settled),
    .eval_start(eval_start),
    .eval_u(eval_u),
    .eval_span(eval_span),
    .eval_knot_slot(eval_knot_slot),
    .eval_cp_slot(eval_cp_slot),
    .eval_knot_base(eval_knot_base),
    .eval_knot_len(eval_knot_len),
    .eval_cp_base(eval_cp_base),
    .eval_cp_len(eval_cp_len),
    .eval_second(eval_second),
    .eval_done(eval_done),
    .eval_error(eval_error),
    .eval_span_out(eval_span_out),
    .eval_knot_slot_out(eval_knot_slot_out),
    .eval_cp_slot_out(eval_cp_slot_out),
    .eval_h(eval_h),
    .eval_c(eval_c),
    .eval_d1(eval_d1),
    .eval_d2(eval_d2),
    .eval_busy(eval_busy),
    .cs_knot_en(cs_knot_en),
    .cs_knot_addr(cs_knot_addr),
    .knot_rdata(b_rdata[223:192]),
    .seg_en(seg_b_en),
    .seg_addr(seg_b_addr),
    .seg0_rdata(b_rdata[255:224]),
    .seg1_rdata(b_rdata[287:256]),
    .sp_en(sp_en),
    .sp_addr(sp_addr),
    .sp_wdata(sp_wdata)
  );

  curve_eval #(
    .LANES(LANES)
  ) u_curve_eval (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .scan_en(scan_en),
    .eval_start(eval_start),
    .eval_u(eval_u),
    .eval_span(eval_span),
    .eval_knot_slot(eval_knot_slot),
    .eval_cp_slot(eval_cp_slot),
    .eval_knot_base(eval_knot_base),
    .eval_knot_len(eval_knot_len),
    .eval_cp_base(eval_cp_base),
    .eval_cp_len(eval_cp_len),
    .eval_second(eval_second),
    .eval_done(eval_done),
    .eval_error(eval_error),
    .eval_span_out(eval_span_out),
    .eval_knot_slot_out(eval_knot_slot_out),
    .eval_cp_slot_out(eval_cp_slot_out),
    .eval_h(eval_h),
    .eval_c(eval_c),
    .eval_d1(eval_d1),
    .eval_d2(eval_d2),
    .eval_busy(eval_busy),
    .knot_en(eval_knot_en),
    .knot_addr(eval_knot_addr),
    .knot_rdata(b_rdata[223:192]),
    .cp_en(cp_b_en),
    .cp_addr(cp_b_addr),
    .cp_rdata(b_rdata[191:0])
  );

  // Share knot_mem port B; chan_seq reads it only while the evaluator is idle
  assign knot_b_en = eval_knot_en | cs_knot_en;
  assign knot_b_addr = eval_knot_en ? eval_knot_addr : cs_knot_addr;

  // Memory BIST, port B then port A
  mbist #(
    .SIDE(0)
  ) u_mbist_core (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .link_stop(core_stop),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .rst_core_pin_n(core_rst_core_n),
    .rst_host_pin_n(core_rst_host_n),
    .trst_pin_n(trst_n),
    .bist_req(bist_req),
    .bist_ready(bist_ready),
    .bist_ack(bist_ack),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_refused(bist_refused),
    .bist_busy(bist_busy),
    .bist_fail_macro(bist_fail_macro),
    .bist_fail_port(bist_fail_port),
    .bist_fail_addr(bist_fail_addr),
    .channels_busy(channels_busy),
    .seq_idle(seq_idle),
    .rings_settled(rings_settled),
    .bist_active(bist_active),
    .bist_clear(core_bist_clear),
    .park_request(park_request),
    .march_request(march_request),
    .clear_request(clear_request),
    .peer_park_ack(park_ack),
    .peer_march_ack(march_ack),
    .peer_clear_ack(clear_ack),
    .peer_pass(march_pass),
    .peer_fail_macro(march_fail_macro),
    .peer_fail_addr(march_fail_addr),
    .peer_park_request(1'b0),
    .peer_march_request(1'b0),
    .peer_clear_request(1'b0),
    .park_ack(),
    .march_ack(),
    .clear_ack(),
    .march_pass(),
    .march_fail_macro(),
    .march_fail_addr(),
    .bist_park(),
    .sp_park(),
    .host_clear(),
    .host_parked(1'b0),
    .sp_parked(1'b0),
    .bist_en(b_bist_en),
    .bist_men(b_bist_men),
    .bist_wen(b_bist_wen),
    .bist_ren(b_bist_ren),
    .bist_addr(b_bist_addr),
    .bist_din(b_bist_din),
    .rdata(b_rdata)
  );

  mbist #(
    .SIDE(1)
  ) u_mbist_host (
    .clk(clk_host),
    .rst_n(rst_host_sync_n),
    .link_stop(host_stop),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .rst_core_pin_n(1'b1),
    .rst_host_pin_n(1'b1),
    .trst_pin_n(1'b1),
    .bist_req(1'b0),
    .bist_ready(),
    .bist_ack(),
    .bist_done(),
    .bist_pass(),
    .bist_refused(),
    .bist_busy(),
    .bist_fail_macro(),
    .bist_fail_port(),
    .bist_fail_addr(),
    .channels_busy(1'b0),
    .seq_idle(1'b0),
    .rings_settled(1'b0),
    .bist_active(),
    .bist_clear(),
    .park_request(),
    .march_request(),
    .clear_request(),
    .peer_park_ack(1'b0),
    .peer_march_ack(1'b0),
    .peer_clear_ack(1'b0),
    .peer_pass(1'b0),
    .peer_fail_macro(4'd0),
    .peer_fail_addr(9'd0),
    .peer_park_request(park_request),
    .peer_march_request(march_request),
    .peer_clear_request(clear_request),
    .park_ack(park_ack),
    .march_ack(march_ack),
    .clear_ack(clear_ack),
    .march_pass(march_pass),
    .march_fail_macro(march_fail_macro),
    .march_fail_addr(march_fail_addr),
    .bist_park(bist_park),
    .sp_park(sp_park),
    .host_clear(host_bist_clear),
    .host_parked(host_parked),
    .sp_parked(sp_parked),
    .bist_en(a_bist_en),
    .bist_men(a_bist_men),
    .bist_wen(a_bist_wen),
    .bist_ren(a_bist_ren),
    .bist_addr(a_bist_addr),
    .bist_din(a_bist_din),
    .rdata(a_rdata)
  );

  // Control-point memories, one coordinate each
  sram_2p_512x32 cp_mem0 (
    .a_clk(clk_host),
    .a_en(cp_a_en),
    .a_write(1'b1),
    .a_addr(cp_a_addr),
    .a_wdata(cp_a_wdata[31:0]),
    .a_rdata(a_rdata[31:0]),
    .a_bist_en(a_bist_en[0]),
    .a_bist_men(a_bist_men[0]),
    .a_bist_wen(a_bist_wen[0]),
    .a_bist_ren(a_bist_ren[0]),
    .a_bist_addr(a_bist_addr[8:0]),
    .a_bist_din(a_bist_din[31:0]),
    .b_clk(clk_core),
    .b_en(cp_b_en),
    .b_write(1'b0),
    .b_addr(cp_b_addr),
    .b_wdata(32'd0),
    .b_rdata(b_rdata[31:0]),
    .b_bist_en(b_bist_en[0]),
    .b_bist_men(b_bist_men[0]),
    .b_bist_wen(b_bist_wen[0]),
    .b_bist_ren(b_bist_ren[0]),
    .b_bist_addr(b_bist_addr[8:0]),
    .b_bist_din(b_bist_din[31:0])
  );

  sram_2p_512x32 cp_mem1 (
    .a_clk(clk_host),
    .a_en(cp_a_en),
    .a_write(1'b1),
    .a_addr(cp_a_addr),
    .a_wdata(cp_a_wdata[63:32]),
    .a_rdata(a_rdata[63:32]),
    .a_bist_en(a_bist_en[1]),
    .a_bist_men(a_bist_men[1]),
    .a_bist_wen(a_bist_wen[1]),
    .a_bist_ren(a_bist_ren[1]),
    .a_bist_addr(a_bist_addr[17:9]),
    .a_bist_din(a_bist_din[63:32]),
    .b_clk(clk_core),
    .b_en(cp_b_en),
    .b_write(1'b0),
    .b_addr(cp_b_addr),
    .b_wdata(32'd0),
    .b_rdata(b_rdata[63:32]),
    .b_bist_en(b_bist_en[1]),
    .b_bist_men(b_bist_men[1]),
    .b_bist_wen(b_bist_wen[1]),
    .b_bist_ren(b_bist_ren[1]),
    .b_bist_addr(b_bist_addr[17:9]),
    .b_bist_din(b_bist_din[63:32])
  );

  sram_2p_512x32 cp_mem2 (
    .a_clk(clk_host),
    .a_en(cp_a_en),
    .a_write(1'b1),
    .a_addr(cp_a_addr),
    .a_wdata(cp_a_wdata[95:64]),
    .a_rdata(a_rdata[95:64]),
    .a_bist_en(a_bist_en[2]),
    .a_bist_men(a_bist_men[2]),
    .a_bist_wen(a_bist_wen[2]),
    .a_bist_ren(a_bist_ren[2]),
    .a_bist_addr(a_bist_addr[26:18]),
    .a_bist_din(a_bist_din[95:64]),
    .b_clk(clk_core),
    .b_en(cp_b_en),
    .b_write(1'b0),
    .b_addr(cp_b_addr),
    .b_wdata(32'd0),
    .b_rdata(b_rdata[95:64]),
    .b_bist_en(b_bist_en[2]),
    .b_bist_men(b_bist_men[2]),
    .b_bist_wen(b_bist_wen[2]),
    .b_bist_ren(b_bist_ren[2]),
    .b_bist_addr(b_bist_addr[26:18]),
    .b_bist_din(b_bist_din[95:64])
  );

  sram_2p_512x32 cp_mem3 (
    .a_clk(clk_host),
    .a_en(cp_a_en),
    .a_write(1'b1),
    .a_addr(cp_a_addr),
    .a_wdata(cp_a_wdata[127:96]),
    .a_rdata(a_rdata[127:96]),
    .a_bist_en(a_bist_en[3]),
    .a_bist_men(a_bist_men[3]),
    .a_bist_wen(a_bist_wen[3]),
    .a_bist_ren(a_bist_ren[3]),
    .a_bist_addr(a_bist_addr[35:27]),
    .a_bist_din(a_bist_din[127:96]),
    .b_clk(clk_core),
    .b_en(cp_b_en),
    .b_write(1'b0),
    .b_addr(cp_b_addr),
    .b_wdata(32'd0),
    .b_rdata(b_rdata[127:96]),
    .b_bist_en(b_bist_en[3]),
    .b_bist_men(b_bist_men[3]),
    .b_bist_wen(b_bist_wen[3]),
    .b_bist_ren(b_bist_ren[3]),
    .b_bist_addr(b_bist_addr[35:27]),
    .b_bist_din(b_bist_din[127:96])
  );

  sram_2p_512x32 cp_mem4 (
    .a_clk(clk_host),
    .a_en(cp_a_en),
    .a_write(1'b1),
    .a_addr(cp_a_addr),
    .a_wdata(cp_a_wdata[159:128]),
    .a_rdata(a_rdata[159:128]),
    .a_bist_en(a_bist_en[4]),
    .a_bist_men(a_bist_men[4]),
    .a_bist_wen(a_bist_wen[4]),
    .a_bist_ren(a_bist_ren[4]),
    .a_bist_addr(a_bist_addr[44:36]),
    .a_bist_din(a_bist_din[159:128]),
    .b_clk(clk_core),
    .b_en(cp_b_en),
    .b_write(1'b0),
    .b_addr(cp_b_addr),
    .b_wdata(32'd0),
    .b_rdata(b_rdata[159:128]),
    .b_bist_en(b_bist_en[4]),
    .b_bist_men(b_bist_men[4]),
    .b_bist_wen(b_bist_wen[4]),
    .b_bist_ren(b_bist_ren[4]),
    .b_bist_addr(b_bist_addr[44:36]),
    .b_bist_din(b_bist_din[159:128])
  );

  sram_2p_512x32 cp_mem5 (
    .a_clk(clk_host),
    .a_en(cp_a_en),
    .a_write(1'b1),
    .a_addr(cp_a_addr),
    .a_wdata(cp_a_wdata[191:160]),
    .a_rdata(a_rdata[191:160]),
    .a_bist_en(a_bist_en[5]),
    .a_bist_men(a_bist_men[5]),
    .a_bist_wen(a_bist_wen[5]),
    .a_bist_ren(a_bist_ren[5]),
    .a_bist_addr(a_bist_addr[53:45]),
    .a_bist_din(a_bist_din[191:160]),
    .b_clk(clk_core),
    .b_en(cp_b_en),
    .b_write(1'b0),
    .b_addr(cp_b_addr),
    .b_wdata(32'd0),
    .b_rdata(b_rdata[191:160]),
    .b_bist_en(b_bist_en[5]),
    .b_bist_men(b_bist_men[5]),
    .b_bist_wen(b_bist_wen[5]),
    .b_bist_ren(b_bist_ren[5]),
    .b_bist_addr(b_bist_addr[53:45]),
    .b_bist_din(b_bist_din[191:160])
  );

  // Knots
  sram_2p_512x32 knot_mem (
    .a_clk(clk_host),
    .a_en(knot_a_en),
    .a_write(1'b1),
    .a_addr(knot_a_addr),
    .a_wdata(knot_a_wdata),
    .a_rdata(a_rdata[223:192]),
    .a_bist_en(a_bist_en[6]),
    .a_bist_men(a_bist_men[6]),
    .a_bist_wen(a_bist_wen[6]),
    .a_bist_ren(a_bist_ren[6]),
    .a_bist_addr(a_bist_addr[62:54]),
    .a_bist_din(a_bist_din[223:192]),
    .b_clk(clk_core),
    .b_en(knot_b_en),
    .b_write(1'b0),
    .b_addr(knot_b_addr),
    .b_wdata(32'd0),
    .b_rdata(b_rdata[223:192]),
    .b_bist_en(b_bist_en[6]),
    .b_bist_men(b_bist_men[6]),
    .b_bist_wen(b_bist_wen[6]),
    .b_bist_ren(b_bist_ren[6]),
    .b_bist_addr(b_bist_addr[62:54]),
    .b_bist_din(b_bist_din[223:192])
  );

  // Segment descriptors
  sram_2p_256x32 seg_mem0 (
    .a_clk(clk_host),
    .a_en(seg_a_en),
    .a_write(1'b1),
    .a_addr(seg_a_addr),
    .a_wdata(seg0_a_wdata),
    .a_rdata(a_rdata[255:224]),
    .a_bist_en(a_bist_en[7]),
    .a_bist_men(a_bist_men[7]),
    .a_bist_wen(a_bist_wen[7]),
    .a_bist_ren(a_bist_ren[7]),
    .a_bist_addr(a_bist_addr[70:63]),
    .a_bist_din(a_bist_din[255:224]),
    .b_clk(clk_core),
    .b_en(seg_b_en),
    .b_write(1'b0),
    .b_addr(seg_b_addr),
    .b_wdata(32'd0),
    .b_rdata(b_rdata[255:224]),
    .b_bist_en(b_bist_en[7]),
    .b_bist_men(b_bist_men[7]),
    .b_bist_wen(b_bist_wen[7]),
    .b_bist_ren(b_bist_ren[7]),
    .b_bist_addr(b_bist_addr[70:63]),
    .b_bist_din(b_bist_din[255:224])
  );

  sram_2p_256x32 seg_mem1 (
    .a_clk(clk_host),
    .a_en(seg_a_en),
    .a_write(1'b1),
    .a_addr(seg_a_addr),
    .a_wdata(seg1_a_wdata),
    .a_rdata(a_rdata[287:256]),
    .a_bist_en(a_bist_en[8]),
    .a_bist_men(a_bist_men[8]),
    .a_bist_wen(a_bist_wen[8]),
    .a_bist_ren(a_bist_ren[8]),
    .a_bist_addr(a_bist_addr[79:72]),
    .a_bist_din(a_bist_din[287:256]),
    .b_clk(clk_core),
    .b_en(seg_b_en),
    .b_write(1'b0),
    .b_addr(seg_b_addr),
    .b_wdata(32'd0),
    .b_rdata(b_rdata[287:256]),
    .b_bist_en(b_bist_en[8]),
    .b_bist_men(b_bist_men[8]),
    .b_bist_wen(b_bist_wen[8]),
    .b_bist_ren(b_bist_ren[8]),
    .b_bist_addr(b_bist_addr[79:72]),
    .b_bist_din(b_bist_din[287:256])
  );

  // Setpoint buffer
  sram_2p_256x32 sp_buf (
    .a_clk(clk_host),
    .a_en(spb_a_en),
    .a_write(1'b0),
    .a_addr(spb_a_addr),
    .a_wdata(32'd0),
    .a_rdata(a_rdata[319:288]),
    .a_bist_en(a_bist_en[9]),
    .a_bist_men(a_bist_men[9]),
    .a_bist_wen(a_bist_wen[9]),
    .a_bist_ren(a_bist_ren[9]),
    .a_bist_addr(a_bist_addr[88:81]),
    .a_bist_din(a_bist_din[319:288]),
    .b_clk(clk_core),
    .b_en(sp_en),
    .b_write(1'b1),
    .b_addr(sp_addr),
    .b_wdata(sp_wdata),
    .b_rdata(b_rdata[319:288]),
    .b_bist_en(b_bist_en[9]),
    .b_bist_men(b_bist_men[9]),
    .b_bist_wen(b_bist_wen[9]),
    .b_bist_ren(b_bist_ren[9]),
    .b_bist_addr(b_bist_addr[88:81]),
    .b_bist_din(b_bist_din[319:288])
  );

endmodule
