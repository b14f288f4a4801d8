// Host packet driver

localparam logic [3:0] OP_REG_WRITE = 4'd1;
localparam logic [3:0] OP_REG_READ = 4'd2;
localparam logic [3:0] OP_CTRL_POINT = 4'd3;
localparam logic [3:0] OP_KNOT = 4'd4;
localparam logic [3:0] OP_SEGMENT = 4'd5;

localparam int GLOBAL_UNIT = 15;
localparam logic [31:0] ID_VALUE = 32'h4E55_0100;

// Bit 16 marks the last word of a packet
logic [16:0] host_queue[$];
bit host_in_packet;
bit host_hold;
bit host_pins_manual;
int host_flushing;
longint host_words_taken;
longint host_cycle;

typedef struct {
  int id;
  int unit;
  int address;
  bit check;
  logic [31:0] expected;
  bit lossy;
  bit zero_ok;
} pending_read_t;

pending_read_t pending_reads[$];
logic [31:0] read_values[int];
bit read_lost[int];
int read_next_id;

function automatic int packet_length(input logic [15:0] header);
  case (header[15:12])
    OP_REG_WRITE: return 3;
    OP_REG_READ: return 1;
    OP_CTRL_POINT: return 13;
    OP_KNOT: return 3;
    OP_SEGMENT: return 5;
    default: return 1;
  endcase
endfunction

function automatic logic [15:0] header_word(input logic [3:0] opcode, input int unit, input int address);
  return {opcode, unit[3:0], address[7:0]};
endfunction

// Queue one packet, marking its last word
function automatic void host_push_packet(input logic [15:0] words[$]);
  foreach (words[i]) begin
    host_queue.push_back({(i == words.size() - 1) ? 1'b1 : 1'b0, words[i]});
  end
endfunction

function automatic void reg_write_push(input int unit, input int address, input logic [31:0] value);
  logic [15:0] words[$];
  words.push_back(header_word(OP_REG_WRITE, unit, address));
  words.push_back(value[15:0]);
  words.push_back(value[31:16]);
  host_push_packet(words);
endfunction

// Queue a read and note the response it must bring
function automatic int reg_read_push(input int unit, input int address, input bit check, input logic [31:0] expected);
  pending_read_t entry;
  logic [15:0] words[$];
  entry.id = read_next_id;
  entry.unit = unit;
  entry.address = address;
  entry.check = check;
  entry.expected = expected;
  entry.lossy = 1'b0;
  entry.zero_ok = 1'b0;
  read_next_id++;
  pending_reads.push_back(entry);
  words.push_back(header_word(OP_REG_READ, unit, address));
  host_push_packet(words);
  return entry.id;
endfunction

// Take a word on a host beat
function automatic void host_accept();
  logic [16:0] entry;
  entry = host_queue.pop_front();
  host_words_taken++;
  host_in_packet = !entry[16];
endfunction

// Present the head of the queue
function automatic void host_drive();
  if (host_pins_manual) begin
    return;
  end
  if (host_valid && host_queue.size() > 0) begin
    host_data = host_queue[0][15:0];
  end else if (host_queue.size() > 0 && !host_hold) begin
    host_valid = 1'b1;
    host_data = host_queue[0][15:0];
  end else begin
    host_valid = 1'b0;
    host_data = 16'h0000;
  end
endfunction

// Drop the rest of a packet cut by a host reset
function automatic void host_cut_packet();
  logic [16:0] entry;
  while (host_in_packet && host_queue.size() > 0) begin
    entry = host_queue.pop_front();
    host_in_packet = !entry[16];
  end
  host_in_packet = 1'b0;
  if (!host_pins_manual) begin
    host_valid = 1'b0;
  end
endfunction

// A host reset loses every read whose header was taken
function automatic void reads_drop_taken();
  int untaken;
  pending_read_t entry;
  untaken = 0;
  foreach (host_queue[i]) begin
    if (host_queue[i][15:12] == OP_REG_READ && (i == 0 || host_queue[i - 1][16])) begin
      untaken++;
    end
  end
  while (pending_reads.size() > untaken) begin
    entry = pending_reads.pop_front();
    read_lost[entry.id] = 1'b1;
  end
endfunction

// Responses that a reset may cut
function automatic void reads_mark_lossy();
  foreach (pending_reads[i]) begin
    pending_reads[i].lossy = 1'b1;
  end
endfunction

// Channel reads in flight at a core reset return 0
function automatic void reads_mark_zero_ok();
  foreach (pending_reads[i]) begin
    if (pending_reads[i].unit != GLOBAL_UNIT || pending_reads[i].address >= 6) begin
      pending_reads[i].zero_ok = 1'b1;
    end
  end
endfunction

function automatic void response_arrived(input int unit, input int address, input logic [31:0] value);
  pending_read_t entry;
  while (pending_reads.size() > 0) begin
    if (pending_reads[0].unit == unit && pending_reads[0].address == address) begin
      break;
    end
    if (!pending_reads[0].lossy) begin
      break;
    end
    entry = pending_reads.pop_front();
    read_lost[entry.id] = 1'b1;
  end
  if (pending_reads.size() == 0) begin
    fail($sformatf("response for unit %0d address 0x%02h with no read outstanding", unit, address));
    return;
  end
  entry = pending_reads.pop_front();
  if (entry.unit != unit || entry.address != address) begin
    fail($sformatf("response for unit %0d address 0x%02h, expected unit %0d address 0x%02h",
                   unit, address, entry.unit, entry.address));
    return;
  end
  if (entry.check && value !== entry.expected && !(entry.zero_ok && value == 32'h0)) begin
    fail($sformatf("read of unit %0d address 0x%02h gave 0x%08h, expected 0x%08h",
                   unit, address, value, entry.expected));
  end
  read_values[entry.id] = value;
endfunction

// Wait for a queued read; a read cut by a reset returns lost
task automatic read_wait(input int id, output logic [31:0] value, output bit lost);
  int cycles;
  cycles = 0;
  lost = 1'b0;
  value = 32'h0;
  while (!read_values.exists(id) && !read_lost.exists(id)) begin
    @(posedge clk_host);
    cycles++;
    if (cycles == 40000) begin
      fail($sformatf("no response to read %0d", id));
      foreach (pending_reads[i]) begin
        if (pending_reads[i].id == id) begin
          pending_reads.delete(i);
          break;
        end
      end
      lost = 1'b1;
      return;
    end
  end
  if (read_lost.exists(id)) begin
    lost = 1'b1;
    read_lost.delete(id);
  end else begin
    value = read_values[id];
    read_values.delete(id);
  end
endtask

task automatic reg_read(input int unit, input int address, output logic [31:0] value);
  int id;
  bit lost;
  id = reg_read_push(unit, address, 1'b0, 32'h0);
  read_wait(id, value, lost);
  if (lost) begin
    fail($sformatf("read of unit %0d address 0x%02h was lost", unit, address));
  end
endtask

task automatic reg_expect(input int unit, input int address, input logic [31:0] expected, input logic [31:0] mask);
  logic [31:0] value;
  reg_read(unit, address, value);
  if ((value & mask) !== (expected & mask)) begin
    fail($sformatf("unit %0d register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                   unit, address, value, expected, mask));
  end
endtask

task automatic reg_write(input int unit, input int address, input logic [31:0] value);
  reg_write_push(unit, address, value);
  host_flush();
endtask

// Wait until every queued word is taken
task automatic host_flush();
  int cycles;
  cycles = 0;
  host_flushing++;
  while (host_queue.size() > 0) begin
    @(posedge clk_host);
    cycles++;
    if (cycles == 20000) begin
      fail($sformatf("host port took no word for too long, %0d words left", host_queue.size()));
      host_queue.delete();
      host_flushing--;
      return;
    end
  end
  repeat (2) @(posedge clk_host);
  host_flushing--;
endtask
