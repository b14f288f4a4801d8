// TAP driver

localparam logic [3:0] IR_EXTEST = 4'b0000;
localparam logic [3:0] IR_IDCODE = 4'b0001;
localparam logic [3:0] IR_SAMPLE = 4'b0010;
localparam logic [3:0] IR_BIST_START = 4'b1000;
localparam logic [3:0] IR_BIST_RESULT = 4'b1001;
localparam logic [3:0] IR_BYPASS = 4'b1111;
localparam logic [31:0] IDCODE_VALUE = 32'h14E5_5001;
localparam int BSR_LENGTH = 40;

// Rising TCK edges that the driver has clocked, to place a capture against a request
longint tap_clocks;

// TMS and TDI change on the falling edge; TDO is read on the rising edge
task automatic tap_clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
  @(negedge tck);
  tms = tms_value;
  tdi = tdi_value;
  @(posedge tck);
  tdo_value = tdo;
  tap_clocks++;
endtask

task automatic tap_idle(input int cycles);
  bit unused;
  repeat (cycles) tap_clock(1'b0, 1'b0, unused);
endtask

// Test-Logic-Reset, then Run-Test/Idle
task automatic tap_reset();
  bit unused;
  repeat (5) tap_clock(1'b1, 1'b0, unused);
  tap_clock(1'b0, 1'b0, unused);
endtask

// Shift from Run-Test/Idle and return there; bit 0 goes first
task automatic tap_shift(input bit instruction, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
  bit out_bit;
  data_out = 64'h0;
  tap_clock(1'b1, 1'b0, out_bit);
  if (instruction) begin
    tap_clock(1'b1, 1'b0, out_bit);
  end
  tap_clock(1'b0, 1'b0, out_bit);
  tap_clock(1'b0, 1'b0, out_bit);
  for (int i = 0; i < length; i++) begin
    tap_clock(i == length - 1, data_in[i], out_bit);
    data_out[i] = out_bit;
  end
  tap_clock(1'b1, 1'b0, out_bit);
  tap_clock(1'b0, 1'b0, out_bit);
endtask

// Shift as above, but leave through Exit1 after pause_at bits, wait in Pause and go on through Exit2
task automatic tap_shift_paused(input bit instruction, input int length, input int pause_at,
                                input logic [63:0] data_in, output logic [63:0] data_out);
  bit out_bit;
  data_out = 64'h0;
  tap_clock(1'b1, 1'b0, out_bit);
  if (instruction) begin
    tap_clock(1'b1, 1'b0, out_bit);
  end
  tap_clock(1'b0, 1'b0, out_bit);
  tap_clock(1'b0, 1'b0, out_bit);
  for (int i = 0; i < length; i++) begin
    tap_clock(i == pause_at - 1 || i == length - 1, data_in[i], out_bit);
    data_out[i] = out_bit;
    if (i == pause_at - 1) begin
      tap_clock(1'b0, 1'b0, out_bit);
      tap_clock(1'b0, 1'b0, out_bit);
      tap_clock(1'b1, 1'b0, out_bit);
      tap_clock(1'b0, 1'b0, out_bit);
    end
  end
  tap_clock(1'b1, 1'b0, out_bit);
  tap_clock(1'b0, 1'b0, out_bit);
endtask

// Go from Capture to Update through Exit1, Pause and Exit2 without shifting
task automatic tap_skip_shift(input bit instruction);
  bit unused;
  tap_clock(1'b1, 1'b0, unused);
  if (instruction) begin
    tap_clock(1'b1, 1'b0, unused);
  end
  tap_clock(1'b0, 1'b0, unused);
  tap_clock(1'b1, 1'b0, unused);
  tap_clock(1'b0, 1'b0, unused);
  tap_clock(1'b1, 1'b0, unused);
  tap_clock(1'b1, 1'b0, unused);
  tap_clock(1'b0, 1'b0, unused);
endtask

task automatic tap_instruction(input logic [3:0] code);
  logic [63:0] captured;
  tap_shift(1'b1, 4, {60'h0, code}, captured);
  if (captured[1:0] !== 2'b01) begin
    fail($sformatf("instruction register captured 0x%01h, expected 0x1", captured[3:0]));
  end
endtask

task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
  tap_shift(1'b0, length, data_in, data_out);
endtask

task automatic tap_expect_idcode();
  logic [63:0] captured;
  tap_data(32, 64'h0, captured);
  if (captured[31:0] !== IDCODE_VALUE) begin
    fail($sformatf("IDCODE reads 0x%08h, expected 0x%08h", captured[31:0], IDCODE_VALUE));
  end
endtask

task automatic bist_request(input bit value);
  logic [63:0] captured;
  tap_instruction(IR_BIST_START);
  tap_data(1, {63'h0, value}, captured);
endtask

task automatic bist_result(output logic [31:0] result);
  logic [63:0] captured;
  tap_instruction(IR_BIST_RESULT);
  tap_data(32, 64'h0, captured);
  result = captured[31:0];
endtask

// Boundary register as shifted: position 39 (next to TDO) comes out first
function automatic logic [39:0] bsr_vector(input logic [15:0] data_in, input bit valid_in, input bit ready_in,
                                          input bit core_reset, input bit host_reset, input bit ready_out,
                                          input bit irq_out, input logic [15:0] data_out, input bit valid_out,
                                          input bit fault_out);
  logic [39:0] positions;
  for (int bit_index = 0; bit_index < 16; bit_index++) begin
    positions[bit_index] = data_in[15 - bit_index];
    positions[22 + bit_index] = data_out[15 - bit_index];
  end
  positions[16] = valid_in;
  positions[17] = ready_in;
  positions[18] = core_reset;
  positions[19] = host_reset;
  positions[20] = ready_out;
  positions[21] = irq_out;
  positions[38] = valid_out;
  positions[39] = fault_out;
  for (int i = 0; i < 40; i++) begin
    bsr_vector[i] = positions[39 - i];
  end
endfunction

// Shift BIST_START and pause
task automatic tap_bist_prepare(input bit value);
  bit unused;
  tap_instruction(IR_BIST_START);
  tap_clock(1'b1, 1'b0, unused);
  tap_clock(1'b0, 1'b0, unused);
  tap_clock(1'b0, 1'b0, unused);
  tap_clock(1'b1, value, unused);
  tap_clock(1'b0, 1'b0, unused);
endtask

// Leave Pause-DR through Update-DR, which falls 150 ns after the first rising TCK edge here
task automatic tap_bist_update();
  bit unused;
  tap_clock(1'b1, 1'b0, unused);
  tap_clock(1'b1, 1'b0, unused);
  tap_clock(1'b0, 1'b0, unused);
endtask

// Capture the selected data register every six TCK cycles and shift out its
// two lowest bits, from Select-DR; return to Run-Test/Idle once bit 0 reads 1
task automatic tap_capture_low_bits(output logic [1:0] bits, output longint capture_clock, output bit leave);
  bit unused;
  tap_clock(1'b0, 1'b0, unused);
  tap_clock(1'b0, 1'b0, unused);
  capture_clock = tap_clocks;
  tap_clock(1'b0, 1'b0, bits[0]);
  tap_clock(1'b1, 1'b0, bits[1]);
  tap_clock(1'b1, 1'b0, unused);
  leave = bits[0];
  tap_clock(!leave, 1'b0, unused);
endtask
