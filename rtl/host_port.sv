// Host packet port

module host_port (
  input  wire          clk_host,
  input  wire          rst_host_n,
  input  wire          link_stop,
  input  wire          scan_en,

  // Host pins
  input  wire  [15:0]  host_data,
  input  wire          host_valid,
  output logic         host_ready,
  output logic         host_irq,
  output logic         fault,

  // Register handshake to the core
  output logic         reg_req_toggle,
  output logic [3:0]   reg_unit,
  output logic [7:0]   reg_addr,
  output logic         reg_write,
  output logic [31:0]  reg_wdata,
  input  wire          reg_ack_toggle,
  input  wire  [31:0]  reg_rdata,

  // Servo tick
  output logic         tick_toggle,
  output logic [15:0]  tick_seq,

  // Ring pointers and errors
  output logic [59:0]  knot_wr_gray,
  output logic [59:0]  cp_wr_gray,
  output logic [53:0]  seg_wr_gray,
  input  wire  [59:0]  knot_rd_gray,
  input  wire  [59:0]  cp_rd_gray,
  input  wire  [53:0]  seg_rd_gray,
  output logic [5:0]   ring_error_toggle,

  // Channel status from the core
  input  wire  [5:0]   chan_done,
  input  wire  [5:0]   chan_starved,
  input  wire  [5:0]   chan_error,
  input  wire          sp_overflow_toggle,

  // Read responses to the setpoint port
  output logic         resp_valid,
  output logic [3:0]   resp_unit,
  output logic [7:0]   resp_addr,
  output logic [31:0]  resp_data,
  input  wire          resp_taken,

  // SRAM port A writes
  output logic         cp_a_en,
  output logic [8:0]   cp_a_addr,
  output logic [191:0] cp_a_wdata,
  output logic         knot_a_en,
  output logic [8:0]   knot_a_addr,
  output logic [31:0]  knot_a_wdata,
  output logic         seg_a_en,
  output logic [7:0]   seg_a_addr,
  output logic [31:0]  seg0_a_wdata,
  output logic [31:0]  seg1_a_wdata,

  // Memory BIST
  input  wire          bist_park,
  input  wire          bist_clear,
  output logic         host_parked
);

  localparam int CHANNELS = 6;

  localparam logic [3:0] OP_REG_WRITE = 4'd1;
  localparam logic [3:0] OP_REG_READ = 4'd2;
  localparam logic [3:0] OP_CTRL_POINT = 4'd3;
  localparam logic [3:0] OP_KNOT = 4'd4;
  localparam logic [3:0] OP_SEGMENT = 4'd5;

  localparam logic [3:0] UNIT_GLOBAL = 4'd15;

  localparam logic [7:0] CHAN_KNOT_RING = 8'h02;
  localparam logic [7:0] CHAN_CP_RING = 8'h03;
  localparam logic [7:0] CHAN_SEG_RING = 8'h04;
  localparam logic [7:0] CHAN_FREE = 8'h06;

  localparam logic [7:0] GLOBAL_ID = 8'h00;
  localparam logic [7:0] GLOBAL_GSTATUS = 8'h01;
  localparam logic [7:0] GLOBAL_TICK_CTRL = 8'h02;
  localparam logic [7:0] GLOBAL_IRQ_ENABLE = 8'h03;
  localparam logic [7:0] GLOBAL_IRQ_STATUS = 8'h04;
  localparam logic [7:0] GLOBAL_TICK_COUNT = 8'h05;
  localparam logic [7:0] GLOBAL_STEP_CYCLES = 8'h06;
  localparam logic [7:0] GLOBAL_TICK_CYCLES = 8'h08;

  // Hold every ring at length zero until its register is written, so a data
  // packet to an unconfigured ring is refused and FREE reads zero
  localparam logic [9:0] KNOT_LENGTH_RESET = 10'd0;
  localparam logic [9:0] CP_LENGTH_RESET = 10'd0;
  localparam logic [8:0] SEG_LENGTH_RESET = 9'd0;

  localparam logic [31:0] CHIP_ID = 32'h4E55_0100;
  localparam logic [25:0] IRQ_FIELDS = 26'h33F_3F3F;

  // Alternate periods of 1,562 and 1,563 cycles average 31.25 us at 50 MHz
  localparam logic [10:0] TICK_SHORT_LAST = 11'd1561;
  localparam logic [10:0] TICK_LONG_LAST = 11'd1562;

  typedef enum logic [2:0] {
    PARSE_HEADER,
    PARSE_DATA,
    PARSE_REQUEST,
    PARSE_WAIT,
    PARSE_LOCAL
  } parse_state_t;

  function automatic logic [9:0] gray_to_binary(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int bit_index = 8; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  function automatic logic [8:0] gray_to_binary_short(input logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  function automatic logic [9:0] binary_to_gray(input logic [9:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [8:0] binary_to_gray_short(input logic [8:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Synchronize core-domain inputs
  logic [59:0] knot_rd_sync;
  logic [59:0] cp_rd_sync;
  logic [53:0] seg_rd_sync;
  logic        reg_ack_sync;
  logic [5:0]  done_sync;
  logic [5:0]  starved_sync;
  logic [5:0]  error_sync;
  logic        overflow_sync;

  for (genvar bit_index = 0; bit_index < 60; bit_index++) begin : g_pointer_sync
    sync_bit u_knot_sync (
      .clk(clk_host),
      .rst_n(rst_host_n),
      .d(knot_rd_gray[bit_index]),
      .q(knot_rd_sync[bit_index])
    );

    sync_bit u_cp_sync (
      .clk(clk_host),
      .rst_n(rst_host_n),
      .d(cp_rd_gray[bit_index]),
      .q(cp_rd_sync[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 54; bit_index++) begin : g_segment_sync
    sync_bit u_seg_sync (
      .clk(clk_host),
      .rst_n(rst_host_n),
      .d(seg_rd_gray[bit_index]),
      .q(seg_rd_sync[bit_index])
    );
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_status_sync
    sync_bit u_done_sync (
      .clk(clk_host),
      .rst_n(rst_host_n),
      .d(chan_done[channel]),
      .q(done_sync[channel])
    );

    sync_bit u_starved_sync (
      .clk(clk_host),
      .rst_n(rst_host_n),
      .d(chan_starved[channel]),
      .q(starved_sync[channel])
    );

    sync_bit u_error_sync (
      .clk(clk_host),
      .rst_n(rst_host_n),
      .d(chan_error[channel]),
      .q(error_sync[channel])
    );
  end

  sync_bit u_ack_sync (
    .clk(clk_host),
    .rst_n(rst_host_n),
    .d(reg_ack_toggle),
    .q(reg_ack_sync)
  );

  sync_bit u_overflow_sync (
    .clk(clk_host),
    .rst_n(rst_host_n),
    .d(sp_overflow_toggle),
    .q(overflow_sync)
  );

  // Status events
  logic [5:0] done_previous;
  logic [5:0] starved_previous;
  logic [5:0] error_previous;
  logic       overflow_previous;
  logic [5:0] done_event;
  logic [5:0] starved_event;
  logic [5:0] error_event;
  logic       overflow_event;

  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      done_previous <= '0;
      starved_previous <= '0;
      error_previous <= '0;
      overflow_previous <= 1'b0;
    end else if (link_stop) begin
      done_previous <= '0;
      starved_previous <= '0;
      error_previous <= '0;
      overflow_previous <= 1'b0;
    end else begin
      done_previous <= done_sync;
      starved_previous <= starved_sync;
      error_previous <= error_sync;
      overflow_previous <= overflow_sync;
    end
  end

  // Ignore the core's levels while its side is being cleared
  assign done_event = {CHANNELS{!link_stop}} & done_sync & ~done_previous;
  assign starved_event = {CHANNELS{!link_stop}} & starved_sync & ~starved_previous;
  assign error_event = {CHANNELS{!link_stop}} & error_sync & ~error_previous;
  assign overflow_event = !link_stop && (overflow_sync ^ overflow_previous);

  // Packet parser
  parse_state_t state;
  logic         beat;
  logic [3:0]   header_op;
  logic [3:0]   header_unit;
  logic         header_channel;
  logic         header_global;
  logic         header_forwarded;
  logic         header_known;
  logic         header_valid;
  logic [3:0]   header_last;

  logic [3:0]   packet_op;
  logic [3:0]   packet_unit;
  logic [5:0]   packet_channel;
  logic [7:0]   packet_addr;
  logic         packet_valid;
  logic         packet_forwarded;
  logic [3:0]   packet_last;
  logic [3:0]   word_index;
  logic [191:0] hold;
  logic [1:0]   local_wait;
  logic         local_write;
  logic         read_data_load;

  logic         access_done;
  logic [31:0]  access_value;
  logic         access_finish;
  logic         ring_update;

  logic         knot_pending;
  logic         cp_pending;
  logic         seg_pending;
  logic         writes_idle;

  logic [31:0]  local_value;

  assign beat = host_valid & host_ready;

  // Decode the header word
  assign header_op = host_data[15:12];
  assign header_unit = host_data[11:8];
  assign header_channel = header_unit < 4'd6;
  assign header_global = header_unit == UNIT_GLOBAL;
  assign header_known = (header_op >= OP_REG_WRITE) && (header_op <= OP_SEGMENT);

  always_comb begin
    header_valid = header_channel;
    if (header_op == OP_REG_WRITE || header_op == OP_REG_READ) begin
      header_valid = header_channel | header_global;
    end
  end

  always_comb begin
    case (header_op)
      OP_CTRL_POINT: header_last = 4'd11;
      OP_SEGMENT: header_last = 4'd3;
      default: header_last = 4'd1;
    endcase
  end

  // Channel registers other than FREE, and the cycle counters of the
  // global unit, live in the core
  always_comb begin
    header_forwarded = 1'b0;
    if (header_channel) begin
      header_forwarded = host_data[7:0] != CHAN_FREE;
    end else if (header_global) begin
      header_forwarded = (host_data[7:0] >= GLOBAL_STEP_CYCLES) && (host_data[7:0] <= GLOBAL_TICK_CYCLES);
    end
  end

  // Finish a forwarded access, or abandon it when the core side stops
  assign access_done = link_stop || (reg_ack_sync == reg_req_toggle);
  assign access_value = link_stop ? 32'd0 : reg_rdata;
  assign access_finish = (state == PARSE_WAIT) && access_done && (reg_write || !resp_valid);
  assign ring_update = access_finish && reg_write && access_value[0];
  assign read_data_load = ((state == PARSE_WAIT) && access_done && !reg_write && !resp_valid) || ((state == PARSE_LOCAL) && (local_wait == 2'd0) && !resp_valid);

  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      state <= PARSE_HEADER;
      packet_valid <= 1'b0;
      local_wait <= 2'd0;
      local_write <= 1'b0;
    end else begin
      local_write <= 1'b0;

      // Drop every register write that straddles a stop of the core side,
      // so that a write begun before the stop cannot clear the RELOAD bit
      // that the stop sets. Data packets run on and find their ring cleared.
      if (link_stop && packet_op == OP_REG_WRITE) begin
        packet_valid <= 1'b0;
      end

      case (state)
        PARSE_HEADER: begin
          if (beat) begin
            packet_valid <= header_valid;
            if (header_op == OP_REG_READ) begin
              if (header_valid && header_forwarded) begin
                state <= PARSE_REQUEST;
              end else if (header_valid) begin
                local_wait <= 2'd2;
                state <= PARSE_LOCAL;
              end
            end else if (header_known) begin
              state <= PARSE_DATA;
            end
          end
        end

        PARSE_DATA: begin
          if (beat && word_index == packet_last) begin
            state <= PARSE_HEADER;
            if (packet_op == OP_REG_WRITE && packet_valid) begin
              if (packet_forwarded) begin
                state <= PARSE_REQUEST;
              end else begin
                local_write <= 1'b1;
              end
            end
          end
        end

        PARSE_REQUEST: begin
          state <= PARSE_WAIT;
        end

        PARSE_WAIT: begin
          if (access_finish) begin
            state <= PARSE_HEADER;
          end
        end

        PARSE_LOCAL: begin
          if (local_wait != 2'd0) begin
            local_wait <= local_wait - 2'd1;
          end else if (!resp_valid) begin
            state <= PARSE_HEADER;
          end
        end

        default: begin
          state <= PARSE_HEADER;
        end
      endcase
    end
  end

  // Capture the header fields
  logic header_take;
  wire  header_clock;

  assign header_take = state == PARSE_HEADER && beat;

  clock_gate u_header_gate (
    .clk(clk_host),
    .enable(header_take),
    .test_enable(scan_en),
    .gated_clk(header_clock)
  );

  always_ff @(posedge header_clock or negedge rst_host_n) begin
    if (!rst_host_n) begin
      packet_op <= 4'd0;
      packet_unit <= 4'd0;
      packet_channel <= 6'd0;
      packet_addr <= 8'd0;
      packet_forwarded <= 1'b0;
      packet_last <= 4'd0;
    end else begin
      packet_op <= header_op;
      packet_unit <= header_unit;
      packet_channel <= header_channel ? 6'd1 << header_unit[2:0] : 6'd0;
      packet_addr <= host_data[7:0];
      packet_forwarded <= header_forwarded;
      packet_last <= header_last;
    end
  end

  // Count the words of a packet
  wire word_clock;

  clock_gate u_word_gate (
    .clk(clk_host),
    .enable(beat && (state == PARSE_HEADER || state == PARSE_DATA)),
    .test_enable(scan_en),
    .gated_clk(word_clock)
  );

  always_ff @(posedge word_clock or negedge rst_host_n) begin
    if (!rst_host_n) begin
      word_index <= 4'd0;
    end else if (state == PARSE_HEADER) begin
      word_index <= 4'd0;
    end else begin
      word_index <= word_index + 4'd1;
    end
  end

  // Assemble data words, low half first
  for (genvar slice = 0; slice < 12; slice++) begin : g_hold
    wire hold_clock;

    clock_gate u_hold_gate (
      .clk(clk_host),
      .enable(beat && state == PARSE_DATA && word_index == 4'(slice)),
      .test_enable(scan_en),
      .gated_clk(hold_clock)
    );

    always_ff @(posedge hold_clock or negedge rst_host_n) begin
      if (!rst_host_n) begin
        hold[16*slice +: 16] <= '0;
      end else begin
        hold[16*slice +: 16] <= host_data;
      end
    end
  end

  // Hand a channel access to the core
  assign reg_unit = packet_unit;
  assign reg_addr = packet_addr;
  assign reg_write = packet_op == OP_REG_WRITE;
  assign reg_wdata = hold[31:0];

  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      reg_req_toggle <= 1'b0;
    end else if (link_stop) begin
      reg_req_toggle <= 1'b0;
    end else if (state == PARSE_REQUEST) begin
      reg_req_toggle <= ~reg_req_toggle;
    end
  end

  // Hold the response until the setpoint port has sent it
  wire response_clock;

  clock_gate u_response_gate (
    .clk(clk_host),
    .enable(read_data_load),
    .test_enable(scan_en),
    .gated_clk(response_clock)
  );

  always_ff @(posedge response_clock or negedge rst_host_n) begin
    if (!rst_host_n) begin
      resp_unit <= 4'd0;
      resp_addr <= 8'd0;
      resp_data <= 32'd0;
    end else begin
      resp_unit <= packet_unit;
      resp_addr <= packet_addr;
      resp_data <= (state == PARSE_WAIT) ? access_value : local_value;
    end
  end

  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      resp_valid <= 1'b0;
    end else if (read_data_load) begin
      resp_valid <= 1'b1;
    end else if (resp_taken) begin
      resp_valid <= 1'b0;
    end
  end

  // Accept beats only at a packet boundary outside BIST, or inside a packet
  assign writes_idle = !local_write && !knot_pending && !cp_pending && !seg_pending;

  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      host_ready <= 1'b0;
    end else if (link_stop) begin
      host_ready <= 1'b0;
    end else begin
      host_ready <= 1'b0;
      case (state)
        PARSE_HEADER: begin
          if (beat && header_op == OP_REG_READ) begin
            host_ready <= !header_valid && !bist_park;
          end else if (beat && header_known) begin
            host_ready <= 1'b1;
          end else begin
            host_ready <= !bist_park;
          end
        end

        PARSE_DATA: begin
          if (beat && word_index == packet_last) begin
            host_ready <= !(packet_op == OP_REG_WRITE && packet_valid && packet_forwarded) && !bist_park;
          end else begin
            host_ready <= 1'b1;
          end
        end

        PARSE_WAIT: begin
          host_ready <= access_finish && !bist_park;
        end

        PARSE_LOCAL: begin
          host_ready <= local_wait == 2'd0 && !resp_valid && !bist_park;
        end

        default: begin
          host_ready <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      host_parked <= 1'b0;
    end else begin
      host_parked <= bist_park && state == PARSE_HEADER && !host_ready && writes_idle;
    end
  end

  // Ring geometry and slot counters, per channel
  logic [8:0] knot_base [CHANNELS];
  logic [9:0] knot_length [CHANNELS];
  logic [8:0] knot_slot [CHANNELS];
  logic [8:0] cp_base [CHANNELS];
  logic [9:0] cp_length [CHANNELS];
  logic [8:0] cp_slot [CHANNELS];
  logic [7:0] seg_base [CHANNELS];
  logic [8:0] seg_length [CHANNELS];
  logic [7:0] seg_slot [CHANNELS];

  // Select the ring state of the packet's channel. The channel is kept
  // one-hot because it fans out to every per-channel register and mux.
  logic [9:0] knot_written_select;
  logic [9:0] knot_released_select;
  logic [8:0] knot_base_select;
  logic [9:0] knot_length_select;
  logic [8:0] knot_slot_select;
  logic [9:0] cp_written_select;
  logic [9:0] cp_released_select;
  logic [8:0] cp_base_select;
  logic [9:0] cp_length_select;
  logic [8:0] cp_slot_select;
  logic [8:0] seg_written_select;
  logic [8:0] seg_released_select;
  logic [7:0] seg_base_select;
  logic [8:0] seg_length_select;
  logic [7:0] seg_slot_select;

  always_comb begin
    knot_written_select = '0;
    knot_released_select = '0;
    knot_base_select = '0;
    knot_length_select = '0;
    knot_slot_select = '0;
    cp_written_select = '0;
    cp_released_select = '0;
    cp_base_select = '0;
    cp_length_select = '0;
    cp_slot_select = '0;
    seg_written_select = '0;
    seg_released_select = '0;
    seg_base_select = '0;
    seg_length_select = '0;
    seg_slot_select = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      knot_written_select |= {$bits(knot_written_select){packet_channel[channel]}} & knot_wr_gray[10*channel +: 10];
      knot_released_select |= {$bits(knot_released_select){packet_channel[channel]}} & knot_rd_sync[10*channel +: 10];
      knot_base_select |= {$bits(knot_base_select){packet_channel[channel]}} & knot_base[channel];
      knot_length_select |= {$bits(knot_length_select){packet_channel[channel]}} & knot_length[channel];
      knot_slot_select |= {$bits(knot_slot_select){packet_channel[channel]}} & knot_slot[channel];
      cp_written_select |= {$bits(cp_written_select){packet_channel[channel]}} & cp_wr_gray[10*channel +: 10];
      cp_released_select |= {$bits(cp_released_select){packet_channel[channel]}} & cp_rd_sync[10*channel +: 10];
      cp_base_select |= {$bits(cp_base_select){packet_channel[channel]}} & cp_base[channel];
      cp_length_select |= {$bits(cp_length_select){packet_channel[channel]}} & cp_length[channel];
      cp_slot_select |= {$bits(cp_slot_select){packet_channel[channel]}} & cp_slot[channel];
      seg_written_select |= {$bits(seg_written_select){packet_channel[channel]}} & seg_wr_gray[9*channel +: 9];
      seg_released_select |= {$bits(seg_released_select){packet_channel[channel]}} & seg_rd_sync[9*channel +: 9];
      seg_base_select |= {$bits(seg_base_select){packet_channel[channel]}} & seg_base[channel];
      seg_length_select |= {$bits(seg_length_select){packet_channel[channel]}} & seg_length[channel];
      seg_slot_select |= {$bits(seg_slot_select){packet_channel[channel]}} & seg_slot[channel];
    end
  end

  // Ring stage one: decode pointers, form the slot address and the next slot
  logic [9:0] knot_written;
  logic [9:0] knot_released;
  logic [8:0] knot_slot_next;
  logic [9:0] cp_written;
  logic [9:0] cp_released;
  logic [8:0] cp_slot_next;
  logic [8:0] seg_written;
  logic [8:0] seg_released;
  logic [7:0] seg_slot_next;

  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      knot_written <= '0;
      knot_released <= '0;
      knot_a_addr <= '0;
      knot_slot_next <= '0;
      cp_written <= '0;
      cp_released <= '0;
      cp_a_addr <= '0;
      cp_slot_next <= '0;
      seg_written <= '0;
      seg_released <= '0;
      seg_a_addr <= '0;
      seg_slot_next <= '0;
    end else if (link_stop) begin
      knot_written <= '0;
      knot_released <= '0;
      knot_a_addr <= '0;
      knot_slot_next <= '0;
      cp_written <= '0;
      cp_released <= '0;
      cp_a_addr <= '0;
      cp_slot_next <= '0;
      seg_written <= '0;
      seg_released <= '0;
      seg_a_addr <= '0;
      seg_slot_next <= '0;
    end else begin
      knot_written <= gray_to_binary(knot_written_select);
      knot_released <= gray_to_binary(knot_released_select);
      knot_a_addr <= knot_base_select + knot_slot_select;
      knot_slot_next <= ({1'b0, knot_slot_select} + 10'd1 >= knot_length_select) ? 9'd0 : knot_slot_select + 9'd1;
      cp_written <= gray_to_binary(cp_written_select);
      cp_released <= gray_to_binary(cp_released_select);
      cp_a_addr <= cp_base_select + cp_slot_select;
      cp_slot_next <= ({1'b0, cp_slot_select} + 10'd1 >= cp_length_select) ? 9'd0 : cp_slot_select + 9'd1;
      seg_written <= gray_to_binary_short(seg_written_select);
      seg_released <= gray_to_binary_short(seg_released_select);
      seg_a_addr <= seg_base_select + seg_slot_select;
      seg_slot_next <= ({1'b0, seg_slot_select} + 9'd1 >= seg_length_select) ? 8'd0 : seg_slot_select + 8'd1;
    end
  end

  // Ring stage two: occupancy and full flags
  logic [9:0] knot_used;
  logic [9:0] cp_used;
  logic [8:0] seg_used;
  logic       knot_full;
  logic       cp_full;
  logic       seg_full;
  logic [9:0] knot_used_next;
  logic [9:0] cp_used_next;
  logic [8:0] seg_used_next;

  assign knot_used_next = knot_written - knot_released;
  assign cp_used_next = cp_written - cp_released;
  assign seg_used_next = seg_written - seg_released;

  // The full flags clear to 1, so that no write goes out after a reset or a
  // stop before the occupancy has been computed again
  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      knot_used <= '0;
      cp_used <= '0;
      seg_used <= '0;
      knot_full <= 1'b1;
      cp_full <= 1'b1;
      seg_full <= 1'b1;
    end else if (link_stop) begin
      knot_used <= '0;
      cp_used <= '0;
      seg_used <= '0;
      knot_full <= 1'b1;
      cp_full <= 1'b1;
      seg_full <= 1'b1;
    end else begin
      knot_used <= knot_used_next;
      cp_used <= cp_used_next;
      seg_used <= seg_used_next;
      knot_full <= knot_used_next >= knot_length_select;
      cp_full <= cp_used_next >= cp_length_select;
      seg_full <= seg_used_next >= seg_length_select;
    end
  end

  // Queue the SRAM write after the last word of a packet
  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      knot_pending <= 1'b0;
      cp_pending <= 1'b0;
      seg_pending <= 1'b0;
    end else if (link_stop) begin
      knot_pending <= 1'b0;
      cp_pending <= 1'b0;
      seg_pending <= 1'b0;
    end else begin
      knot_pending <= 1'b0;
      cp_pending <= 1'b0;
      seg_pending <= 1'b0;
      if (beat && state == PARSE_DATA && word_index == packet_last && packet_valid) begin
        knot_pending <= packet_op == OP_KNOT;
        cp_pending <= packet_op == OP_CTRL_POINT;
        seg_pending <= packet_op == OP_SEGMENT;
      end
    end
  end

  // Write port A unless the ring is full
  logic knot_write;
  logic cp_write;
  logic seg_write;
  logic ring_discard;

  assign knot_write = knot_pending && !knot_full;
  assign cp_write = cp_pending && !cp_full;
  assign seg_write = seg_pending && !seg_full;
  assign ring_discard = (knot_pending && knot_full) || (cp_pending && cp_full) || (seg_pending && seg_full);

  assign knot_a_en = knot_write;
  assign knot_a_wdata = hold[31:0];
  assign cp_a_en = cp_write;
  assign cp_a_wdata = hold;
  assign seg_a_en = seg_write;
  assign seg0_a_wdata = hold[31:0];
  assign seg1_a_wdata = hold[63:32];

  // Advance the write pointer with the SRAM write, so the core sees it only
  // after the data is in place. The assertions check that every pointer the
  // core synchronizes moves by exactly one Gray step.
  logic [9:0] knot_gray_next;
  logic [9:0] cp_gray_next;
  logic [8:0] seg_gray_next;

  assign knot_gray_next = binary_to_gray(knot_written + 10'd1);
  assign cp_gray_next = binary_to_gray(cp_written + 10'd1);
  assign seg_gray_next = binary_to_gray_short(seg_written + 9'd1);

  // Ring register writes that the core has accepted
  logic knot_ring_write;
  logic cp_ring_write;
  logic seg_ring_write;

  assign knot_ring_write = ring_update && reg_addr == CHAN_KNOT_RING;
  assign cp_ring_write = ring_update && reg_addr == CHAN_CP_RING;
  assign seg_ring_write = ring_update && reg_addr == CHAN_SEG_RING;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_ring
    logic selected;
    wire  knot_pointer_clock;
    wire  cp_pointer_clock;
    wire  seg_pointer_clock;
    wire  knot_slot_clock;
    wire  cp_slot_clock;
    wire  seg_slot_clock;
    wire  knot_ring_clock;
    wire  cp_ring_clock;
    wire  seg_ring_clock;

    assign selected = packet_channel[channel];

    // Write pointers
    clock_gate u_knot_pointer_gate (
      .clk(clk_host),
      .enable(link_stop || (selected && knot_write)),
      .test_enable(scan_en),
      .gated_clk(knot_pointer_clock)
    );

    clock_gate u_cp_pointer_gate (
      .clk(clk_host),
      .enable(link_stop || (selected && cp_write)),
      .test_enable(scan_en),
      .gated_clk(cp_pointer_clock)
    );

    clock_gate u_seg_pointer_gate (
      .clk(clk_host),
      .enable(link_stop || (selected && seg_write)),
      .test_enable(scan_en),
      .gated_clk(seg_pointer_clock)
    );

    always_ff @(posedge knot_pointer_clock or negedge rst_host_n) begin
      if (!rst_host_n) begin
        knot_wr_gray[10*channel +: 10] <= '0;
      end else if (link_stop) begin
        knot_wr_gray[10*channel +: 10] <= '0;
      end else begin
        knot_gray_step: assert (scan_en || $countones(knot_wr_gray[10*channel +: 10] ^ knot_gray_next) == 1);
        knot_wr_gray[10*channel +: 10] <= knot_gray_next;
      end
    end

    always_ff @(posedge cp_pointer_clock or negedge rst_host_n) begin
      if (!rst_host_n) begin
        cp_wr_gray[10*channel +: 10] <= '0;
      end else if (link_stop) begin
        cp_wr_gray[10*channel +: 10] <= '0;
      end else begin
        cp_gray_step: assert (scan_en || $countones(cp_wr_gray[10*channel +: 10] ^ cp_gray_next) == 1);
        cp_wr_gray[10*channel +: 10] <= cp_gray_next;
      end
    end

    always_ff @(posedge seg_pointer_clock or negedge rst_host_n) begin
      if (!rst_host_n) begin
        seg_wr_gray[9*channel +: 9] <= '0;
      end else if (link_stop) begin
        seg_wr_gray[9*channel +: 9] <= '0;
      end else begin
        seg_gray_step: assert (scan_en || $countones(seg_wr_gray[9*channel +: 9] ^ seg_gray_next) == 1);
        seg_wr_gray[9*channel +: 9] <= seg_gray_next;
      end
    end

    always_ff @(posedge clk_host or negedge rst_host_n) begin
      if (!rst_host_n) begin
        ring_error_toggle[channel] <= 1'b0;
      end else if (link_stop) begin
        ring_error_toggle[channel] <= 1'b0;
      end else if (selected && ring_discard) begin
        ring_error_toggle[channel] <= ~ring_error_toggle[channel];
      end
    end

    // Slot counters. A ring register write and a march restart the ring at
    // its base.
    clock_gate u_knot_slot_gate (
      .clk(clk_host),
      .enable(link_stop || bist_clear || (selected && (knot_write || knot_ring_write))),
      .test_enable(scan_en),
      .gated_clk(knot_slot_clock)
    );

    clock_gate u_cp_slot_gate (
      .clk(clk_host),
      .enable(link_stop || bist_clear || (selected && (cp_write || cp_ring_write))),
      .test_enable(scan_en),
      .gated_clk(cp_slot_clock)
    );

    clock_gate u_seg_slot_gate (
      .clk(clk_host),
      .enable(link_stop || bist_clear || (selected && (seg_write || seg_ring_write))),
      .test_enable(scan_en),
      .gated_clk(seg_slot_clock)
    );

    always_ff @(posedge knot_slot_clock or negedge rst_host_n) begin
      if (!rst_host_n) begin
        knot_slot[channel] <= '0;
      end else if (link_stop || bist_clear || knot_ring_write) begin
        knot_slot[channel] <= '0;
      end else begin
        knot_slot[channel] <= knot_slot_next;
      end
    end

    always_ff @(posedge cp_slot_clock or negedge rst_host_n) begin
      if (!rst_host_n) begin
        cp_slot[channel] <= '0;
      end else if (link_stop || bist_clear || cp_ring_write) begin
        cp_slot[channel] <= '0;
      end else begin
        cp_slot[channel] <= cp_slot_next;
      end
    end

    always_ff @(posedge seg_slot_clock or negedge rst_host_n) begin
      if (!rst_host_n) begin
        seg_slot[channel] <= '0;
      end else if (link_stop || bist_clear || seg_ring_write) begin
        seg_slot[channel] <= '0;
      end else begin
        seg_slot[channel] <= seg_slot_next;
      end
    end

    // Ring registers change only when the core accepts the write
    clock_gate u_knot_ring_gate (
      .clk(clk_host),
      .enable(link_stop || (!bist_clear && selected && knot_ring_write)),
      .test_enable(scan_en),
      .gated_clk(knot_ring_clock)
    );

    clock_gate u_cp_ring_gate (
      .clk(clk_host),
      .enable(link_stop || (!bist_clear && selected && cp_ring_write)),
      .test_enable(scan_en),
      .gated_clk(cp_ring_clock)
    );

    clock_gate u_seg_ring_gate (
      .clk(clk_host),
      .enable(link_stop || (!bist_clear && selected && seg_ring_write)),
      .test_enable(scan_en),
      .gated_clk(seg_ring_clock)
    );

    always_ff @(posedge knot_ring_clock or negedge rst_host_n) begin
      if (!rst_host_n) begin
        knot_base[channel] <= '0;
        knot_length[channel] <= KNOT_LENGTH_RESET;
      end else if (link_stop) begin
        knot_base[channel] <= '0;
        knot_length[channel] <= KNOT_LENGTH_RESET;
      end else begin
        knot_base[channel] <= hold[8:0];
        knot_length[channel] <= hold[25:16];
      end
    end

    always_ff @(posedge cp_ring_clock or negedge rst_host_n) begin
      if (!rst_host_n) begin
        cp_base[channel] <= '0;
        cp_length[channel] <= CP_LENGTH_RESET;
      end else if (link_stop) begin
        cp_base[channel] <= '0;
        cp_length[channel] <= CP_LENGTH_RESET;
      end else begin
        cp_base[channel] <= hold[8:0];
        cp_length[channel] <= hold[25:16];
      end
    end

    always_ff @(posedge seg_ring_clock or negedge rst_host_n) begin
      if (!rst_host_n) begin
        seg_base[channel] <= '0;
        seg_length[channel] <= SEG_LENGTH_RESET;
      end else if (link_stop) begin
        seg_base[channel] <= '0;
        seg_length[channel] <= SEG_LENGTH_RESET;
      end else begin
        seg_base[channel] <= hold[7:0];
        seg_length[channel] <= hold[24:16];
      end
    end

  end

  // Free slots of the packet's channel
  logic [9:0] knot_free;
  logic [9:0] cp_free;
  logic [8:0] seg_free;

  assign knot_free = knot_length_select - knot_used;
  assign cp_free = cp_length_select - cp_used;
  assign seg_free = seg_length_select - seg_used;

  // Global registers
  logic        overflow_status;
  logic        bist_lost;
  logic        bad_packet;
  logic        reload;
  logic        tick_enable;
  logic [25:0] irq_enable;
  logic [25:0] irq_status;
  logic [25:0] irq_events;
  logic        global_write;
  logic [4:0]  clear_mask;
  logic        header_bad;

  assign global_write = local_write && packet_unit == UNIT_GLOBAL;
  assign irq_events = {link_stop, overflow_event, 2'b00, error_event, 2'b00, starved_event, 2'b00, done_event};
  assign header_bad = beat && state == PARSE_HEADER && !(header_known && header_valid);

  always_comb begin
    clear_mask = 5'd0;
    if (global_write && packet_addr == GLOBAL_GSTATUS) begin
      clear_mask = hold[4:0];
    end
  end

  // RELOAD and its event come out of reset set, and every stop of the core
  // side sets them again, since either clears the rings and channel registers.
  // IRQ_STATUS is masked to its fields so that its unused bits are constant.
  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      overflow_status <= 1'b0;
      bist_lost <= 1'b0;
      bad_packet <= 1'b0;
      reload <= 1'b1;
      tick_enable <= 1'b0;
      irq_status <= 26'h200_0000;
    end else begin
      overflow_status <= (overflow_status && !clear_mask[0]) || overflow_event;
      bist_lost <= (bist_lost && !clear_mask[1]) || bist_clear;
      bad_packet <= (bad_packet && !clear_mask[2]) || header_bad;
      reload <= (reload && !clear_mask[4]) || link_stop;
      if (global_write && packet_addr == GLOBAL_TICK_CTRL) begin
        tick_enable <= hold[0];
      end
      if (global_write && packet_addr == GLOBAL_IRQ_STATUS) begin
        irq_status <= ((irq_status & ~hold[25:0]) | irq_events) & IRQ_FIELDS;
      end else begin
        irq_status <= (irq_status | irq_events) & IRQ_FIELDS;
      end
    end
  end

  wire irq_enable_clock;

  clock_gate u_irq_enable_gate (
    .clk(clk_host),
    .enable(global_write && packet_addr == GLOBAL_IRQ_ENABLE),
    .test_enable(scan_en),
    .gated_clk(irq_enable_clock)
  );

  always_ff @(posedge irq_enable_clock or negedge rst_host_n) begin
    if (!rst_host_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= hold[25:0] & IRQ_FIELDS;
    end
  end

  // Register the interrupt and fault outputs
  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      host_irq <= 1'b0;
      fault <= 1'b0;
    end else begin
      host_irq <= |(irq_status & irq_enable);
      fault <= !link_stop && (|error_sync);
    end
  end

  // Read the local registers
  always_comb begin
    local_value = 32'd0;
    if (packet_unit == UNIT_GLOBAL) begin
      case (packet_addr)
        GLOBAL_ID: local_value = CHIP_ID;
        GLOBAL_GSTATUS: local_value = {27'd0, reload, tick_enable, bad_packet, bist_lost, overflow_status};
        GLOBAL_TICK_CTRL: local_value = {31'd0, tick_enable};
        GLOBAL_IRQ_ENABLE: local_value = {6'd0, irq_enable};
        GLOBAL_IRQ_STATUS: local_value = {6'd0, irq_status};
        GLOBAL_TICK_COUNT: local_value = {16'd0, tick_seq};
        default: local_value = 32'd0;
      endcase
    end else if (packet_addr == CHAN_FREE) begin
      local_value = {3'd0, seg_free, cp_free, knot_free};
    end
  end

  // Count the servo tick
  logic [10:0] tick_count;
  logic        tick_long;
  logic        tick_end;

  assign tick_end = tick_count == (tick_long ? TICK_LONG_LAST : TICK_SHORT_LAST);

  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      tick_count <= 11'd0;
      tick_long <= 1'b0;
    end else if (!tick_enable) begin
      tick_count <= 11'd0;
      tick_long <= 1'b0;
    end else if (tick_end) begin
      tick_count <= 11'd0;
      tick_long <= ~tick_long;
    end else begin
      tick_count <= tick_count + 11'd1;
    end
  end

  wire tick_clock;

  clock_gate u_tick_gate (
    .clk(clk_host),
    .enable(tick_enable && tick_end),
    .test_enable(scan_en),
    .gated_clk(tick_clock)
  );

  always_ff @(posedge tick_clock or negedge rst_host_n) begin
    if (!rst_host_n) begin
      tick_seq <= 16'd0;
    end else begin
      tick_seq <= tick_seq + 16'd1;
    end
  end

  // The sequence number changes with the toggle and stays put for a whole
  // tick, so the core takes it as held data
  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      tick_toggle <= 1'b0;
    end else if (link_stop) begin
      tick_toggle <= 1'b0;
    end else if (tick_enable && tick_end) begin
      tick_toggle <= ~tick_toggle;
    end
  end

endmodule
