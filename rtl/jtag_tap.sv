// JTAG TAP with boundary-scan register

module jtag_tap (
  input  wire         tck,
  input  wire         trst_n,
  input  wire         tms,
  input  wire         tdi,
  output logic        tdo,

  // Input cells, capture only
  input  wire  [15:0] pin_host_data,
  input  wire         pin_host_valid,
  input  wire         pin_sp_ready,
  input  wire         pin_rst_core_n,
  input  wire         pin_rst_host_n,
  output logic [15:0] core_host_data,
  output logic        core_host_valid,
  output logic        core_sp_ready,
  output logic        core_rst_core_n,
  output logic        core_rst_host_n,

  // Output cells, with an update stage for EXTEST
  input  wire         core_host_ready,
  input  wire         core_host_irq,
  input  wire  [15:0] core_sp_data,
  input  wire         core_sp_valid,
  input  wire         core_fault,
  output logic        pin_host_ready,
  output logic        pin_host_irq,
  output logic [15:0] pin_sp_data,
  output logic        pin_sp_valid,
  output logic        pin_fault,

  // Memory BIST, core domain
  output logic        bist_req,
  input  wire         bist_ready,
  input  wire         bist_ack,
  input  wire         bist_done,
  input  wire         bist_pass,
  input  wire         bist_refused,
  input  wire         bist_busy,
  input  wire  [3:0]  bist_fail_macro,
  input  wire         bist_fail_port,
  input  wire  [8:0]  bist_fail_addr
);

  localparam logic [3:0] EXTEST = 4'b0000;
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] SAMPLE_PRELOAD = 4'b0010;
  localparam logic [3:0] BIST_START = 4'b1000;
  localparam logic [3:0] BIST_RESULT = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h14E5_5001;
  localparam int BOUNDARY_LENGTH = 40;
  localparam int OUTPUT_CELLS = 20;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  logic [3:0] ir_shift;
  logic [3:0] instruction;
  logic [BOUNDARY_LENGTH-1:0] dr_shift;
  logic [BOUNDARY_LENGTH-1:0] boundary_capture;
  logic [OUTPUT_CELLS-1:0] boundary_update;
  logic boundary_selected;
  logic word_selected;
  logic extest;

  logic ready_sync;
  logic ack_sync;
  logic done_sync;
  logic busy_sync;
  logic bist_want;
  logic pending;
  logic result_done;
  logic result_busy;
  logic result_pass;
  logic result_refused;
  logic [3:0] result_macro;
  logic result_port;
  logic [8:0] result_addr;
  logic [31:0] result_word;

  // Step the TAP controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: begin
        if (tms) begin
          state_next = TEST_LOGIC_RESET;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
      RUN_TEST_IDLE: begin
        if (tms) begin
          state_next = SELECT_DR;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
      SELECT_DR: begin
        if (tms) begin
          state_next = SELECT_IR;
        end else begin
          state_next = CAPTURE_DR;
        end
      end
      CAPTURE_DR: begin
        if (tms) begin
          state_next = EXIT1_DR;
        end else begin
          state_next = SHIFT_DR;
        end
      end
      SHIFT_DR: begin
        if (tms) begin
          state_next = EXIT1_DR;
        end else begin
          state_next = SHIFT_DR;
        end
      end
      EXIT1_DR: begin
        if (tms) begin
          state_next = UPDATE_DR;
        end else begin
          state_next = PAUSE_DR;
        end
      end
      PAUSE_DR: begin
        if (tms) begin
          state_next = EXIT2_DR;
        end else begin
          state_next = PAUSE_DR;
        end
      end
      EXIT2_DR: begin
        if (tms) begin
          state_next = UPDATE_DR;
        end else begin
          state_next = SHIFT_DR;
        end
      end
      UPDATE_DR: begin
        if (tms) begin
          state_next = SELECT_DR;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
      SELECT_IR: begin
        if (tms) begin
          state_next = TEST_LOGIC_RESET;
        end else begin
          state_next = CAPTURE_IR;
        end
      end
      CAPTURE_IR: begin
        if (tms) begin
          state_next = EXIT1_IR;
        end else begin
          state_next = SHIFT_IR;
        end
      end
      SHIFT_IR: begin
        if (tms) begin
          state_next = EXIT1_IR;
        end else begin
          state_next = SHIFT_IR;
        end
      end
      EXIT1_IR: begin
        if (tms) begin
          state_next = UPDATE_IR;
        end else begin
          state_next = PAUSE_IR;
        end
      end
      PAUSE_IR: begin
        if (tms) begin
          state_next = EXIT2_IR;
        end else begin
          state_next = PAUSE_IR;
        end
      end
      EXIT2_IR: begin
        if (tms) begin
          state_next = UPDATE_IR;
        end else begin
          state_next = SHIFT_IR;
        end
      end
      UPDATE_IR: begin
        if (tms) begin
          state_next = SELECT_DR;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Shift the instruction register. The TAP stays off the scan chains, so
  // its clock gates take no test enable.
  wire ir_clock;

  clock_gate u_ir_gate (
    .clk(tck),
    .enable(state == CAPTURE_IR || state == SHIFT_IR),
    .test_enable(1'b0),
    .gated_clk(ir_clock)
  );

  always_ff @(posedge ir_clock or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Update the instruction on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  assign extest = (instruction == EXTEST);
  assign boundary_selected = (instruction == EXTEST) || (instruction == SAMPLE_PRELOAD);
  assign word_selected = (instruction == IDCODE) || (instruction == BIST_RESULT);

  // Order the cells from TDI: inputs, then outputs, so fault is next to TDO
  assign boundary_capture = {
    pin_host_data,
    pin_host_valid,
    pin_sp_ready,
    pin_rst_core_n,
    pin_rst_host_n,
    core_host_ready,
    core_host_irq,
    core_sp_data,
    core_sp_valid,
    core_fault
  };

  assign result_word = {
    14'd0,
    result_addr,
    result_port,
    result_macro,
    result_busy,
    result_refused,
    result_pass,
    result_done
  };

  // Capture and shift the selected data register; the 32-bit and 1-bit
  // registers share the low end of the boundary-scan shift stage, and
  // each part of the stage has a clock of its own
  logic dr_active;
  wire  word_clock;
  wire  boundary_clock;

  assign dr_active = state == CAPTURE_DR || state == SHIFT_DR;

  clock_gate u_word_gate (
    .clk(tck),
    .enable(dr_active && (boundary_selected || word_selected)),
    .test_enable(1'b0),
    .gated_clk(word_clock)
  );

  clock_gate u_boundary_gate (
    .clk(tck),
    .enable(dr_active && boundary_selected),
    .test_enable(1'b0),
    .gated_clk(boundary_clock)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift[0] <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      if (boundary_selected) begin
        dr_shift[0] <= boundary_capture[0];
      end else if (instruction == IDCODE) begin
        dr_shift[0] <= IDCODE_VALUE[0];
      end else if (instruction == BIST_RESULT) begin
        dr_shift[0] <= result_word[0];
      end else if (instruction == BIST_START) begin
        dr_shift[0] <= ack_sync;
      end else begin
        dr_shift[0] <= 1'b0;
      end
    end else if (state == SHIFT_DR) begin
      if (boundary_selected || word_selected) begin
        dr_shift[0] <= dr_shift[1];
      end else begin
        dr_shift[0] <= tdi;
      end
    end
  end

  always_ff @(posedge word_clock or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift[31:1] <= '0;
    end else if (state == CAPTURE_DR) begin
      if (boundary_selected) begin
        dr_shift[31:1] <= boundary_capture[31:1];
      end else if (instruction == IDCODE) begin
        dr_shift[31:1] <= IDCODE_VALUE[31:1];
      end else begin
        dr_shift[31:1] <= result_word[31:1];
      end
    end else if (boundary_selected) begin
      dr_shift[31:1] <= dr_shift[32:2];
    end else begin
      dr_shift[31:1] <= {tdi, dr_shift[31:2]};
    end
  end

  always_ff @(posedge boundary_clock or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift[BOUNDARY_LENGTH-1:32] <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift[BOUNDARY_LENGTH-1:32] <= boundary_capture[BOUNDARY_LENGTH-1:32];
    end else begin
      dr_shift[BOUNDARY_LENGTH-1:32] <= {tdi, dr_shift[BOUNDARY_LENGTH-1:33]};
    end
  end

  // Update the output cells and the BIST request on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      boundary_update <= '0;
    end else if (state == UPDATE_DR && boundary_selected) begin
      boundary_update <= dr_shift[OUTPUT_CELLS-1:0];
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_want <= 1'b0;
    end else if (state == TEST_LOGIC_RESET || !ready_sync) begin
      bist_want <= 1'b0;
    end else if (state == UPDATE_DR && instruction == BIST_START) begin
      bist_want <= dr_shift[0];
    end
  end

  // Drive TDO on the falling edge; outside Shift-IR and Shift-DR it is held
  // high, which is what a released TDO with its board pull-up would show
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b1;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b1;
    end
  end

  // Pass the inputs through to the core
  assign core_host_data = pin_host_data;
  assign core_host_valid = pin_host_valid;
  assign core_sp_ready = pin_sp_ready;
  assign core_rst_core_n = pin_rst_core_n;
  assign core_rst_host_n = pin_rst_host_n;

  // Select the update stage onto the output pins in EXTEST
  assign pin_host_ready = extest ? boundary_update[19] : core_host_ready;
  assign pin_host_irq = extest ? boundary_update[18] : core_host_irq;
  assign pin_sp_data = extest ? boundary_update[17:2] : core_sp_data;
  assign pin_sp_valid = extest ? boundary_update[1] : core_sp_valid;
  assign pin_fault = extest ? boundary_update[0] : core_fault;

  // Synchronize the BIST status into TCK
  sync_bit u_sync_ready (
    .clk(tck),
    .rst_n(trst_n),
    .d(bist_ready),
    .q(ready_sync)
  );

  sync_bit u_sync_ack (
    .clk(tck),
    .rst_n(trst_n),
    .d(bist_ack),
    .q(ack_sync)
  );

  sync_bit u_sync_done (
    .clk(tck),
    .rst_n(trst_n),
    .d(bist_done),
    .q(done_sync)
  );

  sync_bit u_sync_busy (
    .clk(tck),
    .rst_n(trst_n),
    .d(bist_busy),
    .q(busy_sync)
  );

  // Raise the request only after the previous acknowledge has fallen, and
  // drop it on Test-Logic-Reset or while the core side is in reset
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_req <= 1'b0;
      pending <= 1'b0;
    end else if (state == TEST_LOGIC_RESET || !bist_want || !ready_sync) begin
      bist_req <= 1'b0;
      pending <= 1'b0;
    end else if (!bist_req && !ack_sync) begin
      bist_req <= 1'b1;
      pending <= 1'b1;
    end else if (ack_sync) begin
      pending <= 1'b0;
    end
  end

  // Take done and busy on the same edge as the held result fields, so that a
  // capture never shows done beside fields that a request has cleared
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      result_done <= 1'b0;
      result_busy <= 1'b0;
    end else begin
      result_done <= !pending && done_sync;
      result_busy <= pending || busy_sync;
    end
  end

  // Take the held result fields once done is seen; the core changes them
  // only while done is low
  wire result_clock;

  clock_gate u_result_gate (
    .clk(tck),
    .enable(pending || done_sync),
    .test_enable(1'b0),
    .gated_clk(result_clock)
  );

  always_ff @(posedge result_clock or negedge trst_n) begin
    if (!trst_n) begin
      result_pass <= 1'b0;
      result_refused <= 1'b0;
      result_macro <= 4'd0;
      result_port <= 1'b0;
      result_addr <= 9'd0;
    end else if (pending) begin
      result_pass <= 1'b0;
      result_refused <= 1'b0;
      result_macro <= 4'd0;
      result_port <= 1'b0;
      result_addr <= 9'd0;
    end else begin
      result_pass <= bist_pass;
      result_refused <= bist_refused;
      result_macro <= bist_fail_macro;
      result_port <= bist_fail_port;
      result_addr <= bist_fail_addr;
    end
  end

endmodule
