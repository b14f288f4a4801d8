// Setpoint stream port

module sp_port (
  input  wire          clk_host,
  input  wire          rst_host_n,
  input  wire          link_stop,
  input  wire          scan_en,

  // Setpoint pins
  output logic [15:0]  sp_data,
  output logic         sp_valid,
  input  wire          sp_ready,

  // sp_buf port A
  output logic         spb_a_en,
  output logic [7:0]   spb_a_addr,
  input  wire  [31:0]  spb_a_rdata,

  // Frame pointers
  output logic [3:0]   sp_rd_gray,
  input  wire  [3:0]   sp_wr_gray,

  // Read responses from the host port
  input  wire          resp_valid,
  input  wire  [3:0]   resp_unit,
  input  wire  [7:0]   resp_addr,
  input  wire  [31:0]  resp_data,
  output logic         resp_taken,

  // Memory BIST
  input  wire          bist_park,
  output logic         sp_parked
);

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_TICK,
    SEND_RESPONSE,
    SEND_PARKED
  } send_state_t;

  localparam logic [3:0] RESPONSE_TYPE = 4'h2;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // Synchronize the core's frame write pointer
  logic [3:0] sp_wr_sync;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pointer_sync
    sync_bit u_wr_sync (
      .clk(clk_host),
      .rst_n(rst_host_n),
      .d(sp_wr_gray[bit_index]),
      .q(sp_wr_sync[bit_index])
    );
  end

  // Output beat register
  send_state_t state;
  logic        beat_pending;
  logic        slot_free;
  logic        word_ready;
  logic        high_half;
  logic [15:0] high_hold;
  logic [4:0]  word_index;
  logic [2:0]  frame_index;
  logic        frame_counted;
  logic        frame_available;
  logic [3:0]  frame_read;
  logic [3:0]  frame_read_next;
  logic [3:0]  read_gray_next;
  logic        frame_first;
  logic        load_beat;
  logic        last_word;
  logic        frame_end;
  logic        tick_start;
  logic        next_read;
  logic [31:0] response_word;

  assign slot_free = !beat_pending || (sp_valid && sp_ready);
  assign frame_read = gray_to_binary(sp_rd_gray);
  assign frame_available = sp_rd_gray != sp_wr_sync;
  assign frame_read_next = frame_read + 4'd1;
  assign read_gray_next = frame_read_next ^ (frame_read_next >> 1);
  assign frame_first = word_index == 5'd0 && !high_half;
  assign last_word = (state == SEND_TICK) ? word_index == 5'd31 : word_index == 5'd1;

  // Keep sp_valid high through a frame and low for a cycle between frames:
  // the first beat waits until the last one of the previous frame is gone
  always_comb begin
    load_beat = 1'b0;
    if (state == SEND_TICK) begin
      load_beat = high_half ? slot_free : slot_free && word_ready;
    end else if (state == SEND_RESPONSE) begin
      load_beat = slot_free;
    end
    if (frame_first && beat_pending) begin
      load_beat = 1'b0;
    end
  end

  assign frame_end = load_beat && high_half && last_word;
  assign next_read = state == SEND_TICK && load_beat && !high_half && word_index != 5'd31;
  assign tick_start = state == SEND_IDLE && !resp_valid && !bist_park && frame_available;
  assign resp_taken = state == SEND_RESPONSE && frame_end && !link_stop;
  assign response_word = word_index[0] ? resp_data : {RESPONSE_TYPE, resp_unit, resp_addr, 16'd0};

  // Choose the next frame at a frame boundary, a pending response first
  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      state <= SEND_IDLE;
    end else if (link_stop) begin
      state <= SEND_IDLE;
    end else begin
      case (state)
        SEND_IDLE: begin
          if (resp_valid) begin
            state <= SEND_RESPONSE;
          end else if (bist_park && !beat_pending) begin
            state <= SEND_PARKED;
          end else if (tick_start) begin
            state <= SEND_TICK;
          end
        end

        SEND_TICK, SEND_RESPONSE: begin
          if (frame_end) begin
            state <= SEND_IDLE;
          end
        end

        SEND_PARKED: begin
          if (!bist_park) begin
            state <= SEND_IDLE;
          end
        end

        default: begin
          state <= SEND_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      sp_parked <= 1'b0;
    end else begin
      sp_parked <= state == SEND_PARKED && bist_park && !link_stop;
    end
  end

  // Walk the words of a frame, two beats each
  logic word_load;
  wire  word_clock;

  assign word_load = link_stop || state == SEND_IDLE || (load_beat && high_half);

  clock_gate u_word_gate (
    .clk(clk_host),
    .enable(word_load),
    .test_enable(scan_en),
    .gated_clk(word_clock)
  );

  always_ff @(posedge word_clock or negedge rst_host_n) begin
    if (!rst_host_n) begin
      word_index <= 5'd0;
    end else if (link_stop || state == SEND_IDLE) begin
      word_index <= 5'd0;
    end else begin
      word_index <= word_index + 5'd1;
    end
  end

  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      high_half <= 1'b0;
      frame_index <= 3'd0;
    end else if (link_stop || state == SEND_IDLE) begin
      high_half <= 1'b0;
      frame_index <= frame_read[2:0];
    end else if (load_beat) begin
      high_half <= ~high_half;
    end
  end

  // Read the next word of sp_buf as the low half of this one goes out, and
  // hold the high half meanwhile, so the beats of a frame follow back to back
  logic low_half_sent;
  logic address_load;
  wire  address_clock;
  wire  high_hold_clock;

  assign low_half_sent = state == SEND_TICK && load_beat && !high_half;
  assign address_load = !link_stop && (tick_start || next_read);

  clock_gate u_address_gate (
    .clk(clk_host),
    .enable(address_load),
    .test_enable(scan_en),
    .gated_clk(address_clock)
  );

  clock_gate u_high_hold_gate (
    .clk(clk_host),
    .enable(!link_stop && low_half_sent),
    .test_enable(scan_en),
    .gated_clk(high_hold_clock)
  );

  always_ff @(posedge address_clock or negedge rst_host_n) begin
    if (!rst_host_n) begin
      spb_a_addr <= 8'd0;
    end else if (tick_start) begin
      spb_a_addr <= {frame_read[2:0], 5'd0};
    end else begin
      spb_a_addr <= {frame_index, word_index + 5'd1};
    end
  end

  always_ff @(posedge high_hold_clock or negedge rst_host_n) begin
    if (!rst_host_n) begin
      high_hold <= 16'd0;
    end else begin
      high_hold <= spb_a_rdata[31:16];
    end
  end

  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      spb_a_en <= 1'b0;
      word_ready <= 1'b0;
    end else if (link_stop) begin
      spb_a_en <= 1'b0;
      word_ready <= 1'b0;
    end else begin
      spb_a_en <= tick_start || next_read;

      if (spb_a_en) begin
        word_ready <= 1'b1;
      end else if (low_half_sent) begin
        word_ready <= 1'b0;
      end
    end
  end

  // Drive the beat and hold it until it is taken
  wire beat_clock;

  clock_gate u_beat_gate (
    .clk(clk_host),
    .enable(!link_stop && load_beat),
    .test_enable(scan_en),
    .gated_clk(beat_clock)
  );

  always_ff @(posedge beat_clock or negedge rst_host_n) begin
    if (!rst_host_n) begin
      sp_data <= 16'd0;
    end else if (state == SEND_TICK) begin
      sp_data <= high_half ? high_hold : spb_a_rdata[15:0];
    end else begin
      sp_data <= high_half ? response_word[31:16] : response_word[15:0];
    end
  end

  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      beat_pending <= 1'b0;
    end else if (link_stop) begin
      beat_pending <= 1'b0;
    end else if (load_beat) begin
      beat_pending <= 1'b1;
    end else if (slot_free) begin
      beat_pending <= 1'b0;
    end
  end

  // A stop cuts the frame on the pin at once. A response that was cut is sent
  // again whole, because the host port holds it until its last beat.
  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      sp_valid <= 1'b0;
    end else if (link_stop) begin
      sp_valid <= 1'b0;
    end else begin
      sp_valid <= load_beat || (beat_pending && !slot_free);
    end
  end

  // Release the frame once its last word is read from sp_buf. The assertion
  // checks that the pointer the core synchronizes moves by exactly one Gray
  // step.
  logic read_pointer_load;
  wire  read_pointer_clock;

  assign read_pointer_load = link_stop || (state == SEND_TICK && frame_end && frame_counted);

  clock_gate u_read_pointer_gate (
    .clk(clk_host),
    .enable(read_pointer_load),
    .test_enable(scan_en),
    .gated_clk(read_pointer_clock)
  );

  always_ff @(posedge read_pointer_clock or negedge rst_host_n) begin
    if (!rst_host_n) begin
      sp_rd_gray <= 4'd0;
    end else if (link_stop) begin
      sp_rd_gray <= 4'd0;
    end else begin
      read_gray_step: assert (scan_en || $countones(sp_rd_gray ^ read_gray_next) == 1);
      sp_rd_gray <= read_gray_next;
    end
  end

  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      frame_counted <= 1'b0;
    end else if (link_stop) begin
      frame_counted <= 1'b0;
    end else if (tick_start) begin
      frame_counted <= 1'b1;
    end else if (state == SEND_TICK && frame_end) begin
      frame_counted <= 1'b0;
    end
  end

endmodule
