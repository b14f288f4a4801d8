// March C- memory BIST engine

module mbist #(
  parameter int SIDE = 0
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          link_stop,
  input  wire          scan_en,

  // Result reset, core engine only
  input  wire          test_mode,
  input  wire          rst_core_pin_n,
  input  wire          rst_host_pin_n,
  input  wire          trst_pin_n,

  // TAP, core engine only
  input  wire          bist_req,
  output logic         bist_ready,
  output logic         bist_ack,
  output logic         bist_done,
  output logic         bist_pass,
  output logic         bist_refused,
  output logic         bist_busy,
  output logic [3:0]   bist_fail_macro,
  output logic         bist_fail_port,
  output logic [8:0]   bist_fail_addr,

  // Channel sequencer, core engine only
  input  wire          channels_busy,
  input  wire          seq_idle,
  input  wire          rings_settled,
  output logic         bist_active,
  output logic         bist_clear,

  // Toward the host engine, core engine only
  output logic         park_request,
  output logic         march_request,
  output logic         clear_request,
  input  wire          peer_park_ack,
  input  wire          peer_march_ack,
  input  wire          peer_clear_ack,
  input  wire          peer_pass,
  input  wire  [3:0]   peer_fail_macro,
  input  wire  [8:0]   peer_fail_addr,

  // Toward the core engine, host engine only
  input  wire          peer_park_request,
  input  wire          peer_march_request,
  input  wire          peer_clear_request,
  output logic         park_ack,
  output logic         march_ack,
  output logic         clear_ack,
  output logic         march_pass,
  output logic [3:0]   march_fail_macro,
  output logic [8:0]   march_fail_addr,

  // Host and setpoint ports, host engine only
  output logic         bist_park,
  output logic         sp_park,
  output logic         host_clear,
  input  wire          host_parked,
  input  wire          sp_parked,

  // SRAM BIST pins of this side, macro m in slice m
  output logic [9:0]   bist_en,
  output logic [9:0]   bist_men,
  output logic [9:0]   bist_wen,
  output logic [9:0]   bist_ren,
  output logic [89:0]  bist_addr,
  output logic [319:0] bist_din,
  input  wire  [319:0] rdata
);

  // Macros 0 to 6 are 512x32 with read latency 2, macros 7 to 9 are 256x32
  // with read latency 1
  localparam int MACROS = 10;
  localparam int DEEP_MACROS = 7;

  typedef enum logic [2:0] {
    MARCH_IDLE,
    MARCH_ENTER,
    MARCH_RUN,
    MARCH_DRAIN,
    MARCH_EXIT,
    MARCH_DONE
  } march_state_t;

  typedef enum logic [3:0] {
    CORE_IDLE,
    CORE_DRAIN,
    CORE_JUDGE,
    CORE_REFUSE,
    CORE_QUIET,
    CORE_HOST,
    CORE_MARCH,
    CORE_CLEAR,
    CORE_HOST_CLEAR,
    CORE_HOLD,
    CORE_RELEASE
  } core_state_t;

  typedef enum logic [3:0] {
    HOST_IDLE,
    HOST_PARK,
    HOST_READY,
    HOST_STREAM,
    HOST_MARCH,
    HOST_DONE,
    HOST_CLEAR,
    HOST_CLEARED,
    HOST_RELEASE
  } host_state_t;

  march_state_t march_state;
  march_state_t march_state_next;
  logic         march_go;
  logic [2:0]   wait_count;
  logic [2:0]   wait_count_next;
  logic [2:0]   element;
  logic [2:0]   element_next;
  logic [8:0]   address;
  logic [8:0]   address_next;
  logic         address_load;
  logic         second;
  logic         second_next;
  logic         enable_next;
  logic         issue;

  logic         two_ops;
  logic         descending;
  logic         op_read;
  logic         op_ones;
  logic         last_op;
  logic         last_address;

  logic         enable_pin;
  logic         men_pin;
  logic         men_shallow_pin;
  logic         wen_pin;
  logic         ren_pin;
  logic [8:0]   addr_pin;
  logic         data_pin;

  logic         read_d1;
  logic         read_d2;
  logic         expect_d1;
  logic         expect_d2;
  logic [8:0]   addr_d1;
  logic [8:0]   addr_d2;
  logic [8:0]   addr_d3;

  logic         compare_clear;
  logic [MACROS-1:0] compare_failed;
  logic [8:0]   compare_fail_addr [MACROS];
  logic         found;
  logic [3:0]   first_macro;
  logic [3:0]   lowest_failed;
  logic [8:0]   first_addr;
  logic         march_finished;
  logic         march_idle;

  // Decode the March C- element: w0, up(r0,w1), up(r1,w0), down(r0,w1),
  // down(r1,w0), r0
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign op_read = two_ops ? ~second : (element == 3'd5);
  assign last_op = ~two_ops | second;
  assign last_address = descending ? (address == 9'd0) : (address == 9'h1FF);

  always_comb begin
    case (element)
      3'd1: op_ones = second;
      3'd2: op_ones = ~second;
      3'd3: op_ones = second;
      3'd4: op_ones = ~second;
      default: op_ones = 1'b0;
    endcase
  end

  // Sequence the march
  always_comb begin
    march_state_next = march_state;
    wait_count_next = wait_count;
    element_next = element;
    address_next = 9'd0;
    address_load = 1'b0;
    second_next = second;
    enable_next = enable_pin;
    issue = 1'b0;

    case (march_state)
      MARCH_IDLE: begin
        if (march_go) begin
          march_state_next = MARCH_ENTER;
          enable_next = 1'b1;
          wait_count_next = 3'd0;
          element_next = 3'd0;
          address_next = 9'd0;
          address_load = 1'b1;
          second_next = 1'b0;
        end
      end

      MARCH_ENTER: begin
        if (!march_go) begin
          march_state_next = MARCH_DRAIN;
          wait_count_next = 3'd0;
        end else if (wait_count == 3'd1) begin
          march_state_next = MARCH_RUN;
        end else begin
          wait_count_next = wait_count + 3'd1;
        end
      end

      MARCH_RUN: begin
        if (!march_go) begin
          march_state_next = MARCH_DRAIN;
          wait_count_next = 3'd0;
        end else begin
          issue = 1'b1;
          if (!last_op) begin
            second_next = 1'b1;
          end else begin
            second_next = 1'b0;
            if (!last_address) begin
              address_next = descending ? address - 9'd1 : address + 9'd1;
              address_load = 1'b1;
            end else if (element == 3'd5) begin
              march_state_next = MARCH_DRAIN;
              wait_count_next = 3'd0;
            end else begin
              element_next = element + 3'd1;
              address_next = (element == 3'd2 || element == 3'd3) ? 9'h1FF : 9'd0;
              address_load = 1'b1;
            end
          end
        end
      end

      // Wait for the last read to reach the first-failure registers
      MARCH_DRAIN: begin
        if (wait_count == 3'd5) begin
          march_state_next = MARCH_EXIT;
          enable_next = 1'b0;
          wait_count_next = 3'd0;
        end else begin
          wait_count_next = wait_count + 3'd1;
        end
      end

      MARCH_EXIT: begin
        if (wait_count == 3'd1 && march_go) begin
          march_state_next = MARCH_DONE;
        end else if (wait_count == 3'd1) begin
          march_state_next = MARCH_IDLE;
        end else begin
          wait_count_next = wait_count + 3'd1;
        end
      end

      MARCH_DONE: begin
        if (!march_go) begin
          march_state_next = MARCH_IDLE;
        end
      end

      default: begin
        march_state_next = MARCH_IDLE;
        enable_next = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      march_state <= MARCH_IDLE;
      wait_count <= 3'd0;
      element <= 3'd0;
      second <= 1'b0;
    end else if (link_stop) begin
      march_state <= MARCH_IDLE;
      wait_count <= 3'd0;
      element <= 3'd0;
      second <= 1'b0;
    end else begin
      march_state <= march_state_next;
      wait_count <= wait_count_next;
      element <= element_next;
      second <= second_next;
    end
  end

  // Step the march address
  wire address_clock;

  clock_gate u_address_gate (
    .clk(clk),
    .enable(link_stop || address_load),
    .test_enable(scan_en),
    .gated_clk(address_clock)
  );

  always_ff @(posedge address_clock or negedge rst_n) begin
    if (!rst_n) begin
      address <= 9'd0;
    end else if (link_stop) begin
      address <= 9'd0;
    end else begin
      address <= address_next;
    end
  end

  // Register the BIST pins
  // A stop drops them at once like a reset, since the march it ends is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_pin <= 1'b0;
      men_pin <= 1'b0;
      men_shallow_pin <= 1'b0;
      wen_pin <= 1'b0;
      ren_pin <= 1'b0;
      addr_pin <= 9'd0;
      data_pin <= 1'b0;
    end else if (link_stop) begin
      enable_pin <= 1'b0;
      men_pin <= 1'b0;
      men_shallow_pin <= 1'b0;
      wen_pin <= 1'b0;
      ren_pin <= 1'b0;
      addr_pin <= 9'd0;
      data_pin <= 1'b0;
    end else begin
      enable_pin <= enable_next;
      men_pin <= issue;
      men_shallow_pin <= issue & ~address[8];
      wen_pin <= issue & ~op_read;
      ren_pin <= issue & op_read;
      addr_pin <= address;
      data_pin <= op_ones;
    end
  end

  // Check that BIST_EN changes only with BIST_MEN low in the cycles on
  // both sides of the edge
  always_ff @(posedge clk) begin
    assert (rst_n !== 1'b1 || link_stop || enable_next == enable_pin || (!men_pin && !issue));
  end

  // Drive every macro from the shared pins; the 256x32 macros stay
  // disabled over the upper half of the address range
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      bist_en[macro] = enable_pin;
      bist_men[macro] = (macro < DEEP_MACROS) ? men_pin : men_shallow_pin;
      bist_wen[macro] = wen_pin;
      bist_ren[macro] = ren_pin;
      bist_addr[9*macro +: 9] = addr_pin;
      bist_din[32*macro +: 32] = {32{data_pin}};
    end
  end

  // Delay the read strobe, expected data and address to each read latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
      expect_d1 <= 1'b0;
      expect_d2 <= 1'b0;
      addr_d1 <= 9'd0;
      addr_d2 <= 9'd0;
      addr_d3 <= 9'd0;
    end else begin
      read_d1 <= ren_pin;
      read_d2 <= read_d1;
      expect_d1 <= data_pin;
      expect_d2 <= expect_d1;
      addr_d1 <= addr_pin;
      addr_d2 <= addr_d1;
      addr_d3 <= addr_d2;
    end
  end

  assign compare_clear = (march_state == MARCH_ENTER) || link_stop;

  // Compare beside each macro
  for (genvar macro = 0; macro < MACROS; macro++) begin : compare
    if (macro < DEEP_MACROS) begin : deep
      mbist_compare u_compare (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .clear(compare_clear),
        .check(read_d2),
        .expect_ones(expect_d2),
        .rdata(rdata[32*macro +: 32]),
        .check_addr(addr_d3),
        .failed(compare_failed[macro]),
        .fail_addr(compare_fail_addr[macro])
      );
    end else begin : shallow
      mbist_compare u_compare (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .clear(compare_clear),
        .check(read_d1 & ~addr_d1[8]),
        .expect_ones(expect_d1),
        .rdata(rdata[32*macro +: 32]),
        .check_addr(addr_d2),
        .failed(compare_failed[macro]),
        .fail_addr(compare_fail_addr[macro])
      );
    end
  end

  // Pick the lowest macro among those failing first
  always_comb begin
    lowest_failed = 4'd0;
    for (int macro = MACROS - 1; macro >= 0; macro--) begin
      if (compare_failed[macro]) begin
        lowest_failed = 4'(macro);
      end
    end
  end

  wire first_clock;

  clock_gate u_first_gate (
    .clk(clk),
    .enable(compare_clear || (!found && (|compare_failed))),
    .test_enable(scan_en),
    .gated_clk(first_clock)
  );

  always_ff @(posedge first_clock or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
      first_macro <= 4'd0;
    end else if (compare_clear) begin
      found <= 1'b0;
      first_macro <= 4'd0;
    end else begin
      found <= 1'b1;
      first_macro <= lowest_failed;
    end
  end

  assign first_addr = compare_fail_addr[first_macro];
  assign march_finished = (march_state == MARCH_DONE);
  assign march_idle = (march_state == MARCH_IDLE);

  if (SIDE == 0) begin : core_control

    core_state_t core_state;
    core_state_t core_state_next;
    logic        core_state_load;
    logic        request;
    logic        park_acked;
    logic        march_acked;
    logic        clear_acked;
    logic        armed;
    logic [1:0]  settled;
    logic [2:0]  settle_count;
    logic        result_rst_in_n;
    logic        result_rst_n;

    sync_bit u_sync_request (
      .clk(clk),
      .rst_n(rst_n),
      .d(bist_req),
      .q(request)
    );

    sync_bit u_sync_park_ack (
      .clk(clk),
      .rst_n(rst_n),
      .d(peer_park_ack),
      .q(park_acked)
    );

    sync_bit u_sync_march_ack (
      .clk(clk),
      .rst_n(rst_n),
      .d(peer_march_ack),
      .q(march_acked)
    );

    sync_bit u_sync_clear_ack (
      .clk(clk),
      .rst_n(rst_n),
      .d(peer_clear_ack),
      .q(clear_acked)
    );

    // Clear the result only when all three reset pins are low together, so
    // that no lone reset changes a finished march's result
    assign result_rst_in_n = rst_core_pin_n | rst_host_pin_n | trst_pin_n;

    reset_sync u_result_reset (
      .clk(clk),
      .rst_in_n(result_rst_in_n),
      .test_mode(test_mode),
      .rst_out_n(result_rst_n)
    );

    // Step the request sequence
    always_comb begin
      core_state_next = CORE_RELEASE;
      core_state_load = 1'b1;
      case (core_state)
        CORE_IDLE: begin
          core_state_next = CORE_DRAIN;
          core_state_load = request && armed;
        end
        CORE_DRAIN: begin
          core_state_next = request ? CORE_JUDGE : CORE_RELEASE;
          core_state_load = !request || (park_acked && settle_count == 3'd4);
        end
        CORE_JUDGE: begin
          core_state_next = channels_busy ? CORE_REFUSE : CORE_QUIET;
        end
        CORE_REFUSE: begin
          core_state_next = CORE_HOLD;
        end
        CORE_QUIET: begin
          core_state_next = CORE_HOST;
          core_state_load = seq_idle;
        end
        CORE_HOST: begin
          core_state_next = CORE_MARCH;
          core_state_load = march_acked;
        end
        CORE_MARCH: begin
          core_state_next = CORE_CLEAR;
          core_state_load = march_finished;
        end
        CORE_CLEAR: begin
          core_state_next = CORE_HOST_CLEAR;
          core_state_load = settle_count == 3'd2 && rings_settled;
        end
        CORE_HOST_CLEAR: begin
          core_state_next = CORE_HOLD;
          core_state_load = clear_acked;
        end
        CORE_HOLD: begin
          core_state_next = CORE_RELEASE;
          core_state_load = !request;
        end
        CORE_RELEASE: begin
          core_state_next = CORE_IDLE;
          core_state_load = !park_request && !park_acked && !march_acked && !clear_acked && march_idle;
        end
        default: begin
        end
      endcase
    end

    wire state_clock;

    clock_gate u_state_gate (
      .clk(clk),
      .enable(link_stop || core_state_load),
      .test_enable(scan_en),
      .gated_clk(state_clock)
    );

    always_ff @(posedge state_clock or negedge rst_n) begin
      if (!rst_n) begin
        core_state <= CORE_IDLE;
      end else if (link_stop) begin
        core_state <= CORE_IDLE;
      end else begin
        core_state <= core_state_next;
      end
    end

    // Run the request from the TAP
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        armed <= 1'b0;
        settled <= 2'b00;
        settle_count <= 3'd0;
        bist_ready <= 1'b0;
        bist_ack <= 1'b0;
        bist_busy <= 1'b0;
        bist_active <= 1'b0;
        bist_clear <= 1'b0;
        park_request <= 1'b0;
        march_request <= 1'b0;
        clear_request <= 1'b0;
        march_go <= 1'b0;
      end else if (link_stop) begin
        armed <= 1'b0;
        settled <= 2'b00;
        settle_count <= 3'd0;
        bist_ready <= 1'b0;
        bist_ack <= 1'b0;
        bist_busy <= 1'b0;
        bist_active <= 1'b0;
        bist_clear <= 1'b0;
        park_request <= 1'b0;
        march_request <= 1'b0;
        clear_request <= 1'b0;
        march_go <= 1'b0;
      end else begin
        bist_ack <= (core_state != CORE_IDLE);
        bist_busy <= (core_state != CORE_IDLE) && (core_state != CORE_REFUSE) && (core_state != CORE_HOLD) && (core_state != CORE_RELEASE);
        bist_clear <= 1'b0;

        // Accept a request only after seeing it low, ignoring the two cycles
        // in which the synchronizer still shows its reset value. Ready stays
        // low until then, so the TAP drops a request left from before a reset.
        settled <= {settled[0], 1'b1};
        if (settled[1] && !request) begin
          armed <= 1'b1;
          bist_ready <= 1'b1;
        end

        case (core_state)
          CORE_IDLE: begin
            if (request && armed) begin
              armed <= 1'b0;
              settle_count <= 3'd0;
              park_request <= 1'b1;
            end
          end

          // Park the host port first. Four more cycles let its last ring
          // write count pass the synchronizers and decoders, so every CTRL
          // write and descriptor is seen before the channels are judged.
          CORE_DRAIN: begin
            if (request && park_acked && settle_count != 3'd4) begin
              settle_count <= settle_count + 3'd1;
            end
          end

          CORE_JUDGE: begin
            if (channels_busy) begin
              park_request <= 1'b0;
            end else begin
              bist_active <= 1'b1;
            end
          end

          // Let a tick in progress finish its frame
          CORE_QUIET: begin
            if (seq_idle) begin
              march_request <= 1'b1;
            end
          end

          // The host engine parks the setpoint port and tests port A
          CORE_HOST: begin
            if (march_acked) begin
              march_go <= 1'b1;
            end
          end

          CORE_MARCH: begin
            if (march_finished) begin
              bist_clear <= 1'b1;
              settle_count <= 3'd0;
            end
          end

          // Empty the rings on this side, then on the host side, while both
          // ports are still parked
          CORE_CLEAR: begin
            if (settle_count != 3'd2) begin
              settle_count <= settle_count + 3'd1;
            end else if (rings_settled) begin
              clear_request <= 1'b1;
            end
          end

          // Leave once the host engine has let both ports go
          CORE_RELEASE: begin
            park_request <= 1'b0;
            march_request <= 1'b0;
            clear_request <= 1'b0;
            march_go <= 1'b0;
            if (!park_request && !park_acked && !march_acked && !clear_acked && march_idle) begin
              bist_active <= 1'b0;
            end
          end

          default: begin
          end
        endcase
      end
    end

    // Hold the result; the fields settle a cycle before done rises. Port A
    // is tested first, so its failure is reported ahead of port B's.
    always_ff @(posedge clk or negedge result_rst_n) begin
      if (!result_rst_n) begin
        bist_done <= 1'b0;
      end else if (core_state == CORE_IDLE && request && armed) begin
        bist_done <= 1'b0;
      end else if (core_state == CORE_HOLD) begin
        bist_done <= 1'b1;
      end
    end

    wire result_clock;

    clock_gate u_result_gate (
      .clk(clk),
      .enable(core_state == CORE_REFUSE || (core_state == CORE_HOST_CLEAR && clear_acked)),
      .test_enable(scan_en),
      .gated_clk(result_clock)
    );

    always_ff @(posedge result_clock or negedge result_rst_n) begin
      if (!result_rst_n) begin
        bist_pass <= 1'b0;
        bist_refused <= 1'b0;
        bist_fail_macro <= 4'd0;
        bist_fail_port <= 1'b0;
        bist_fail_addr <= 9'd0;
      end else if (core_state == CORE_REFUSE) begin
        bist_pass <= 1'b0;
        bist_refused <= 1'b1;
        bist_fail_macro <= 4'd0;
        bist_fail_port <= 1'b0;
        bist_fail_addr <= 9'd0;
      end else begin
        bist_pass <= ~found & peer_pass;
        bist_refused <= 1'b0;
        if (!peer_pass) begin
          bist_fail_macro <= peer_fail_macro;
          bist_fail_port <= 1'b0;
          bist_fail_addr <= peer_fail_addr;
        end else if (found) begin
          bist_fail_macro <= first_macro;
          bist_fail_port <= 1'b1;
          bist_fail_addr <= first_addr;
        end else begin
          bist_fail_macro <= 4'd0;
          bist_fail_port <= 1'b0;
          bist_fail_addr <= 9'd0;
        end
      end
    end

    assign park_ack = 1'b0;
    assign march_ack = 1'b0;
    assign clear_ack = 1'b0;
    assign march_pass = 1'b0;
    assign march_fail_macro = 4'd0;
    assign march_fail_addr = 9'd0;
    assign bist_park = 1'b0;
    assign sp_park = 1'b0;
    assign host_clear = 1'b0;

  end else begin : host_control

    host_state_t host_state;
    logic        parking;
    logic        marching;
    logic        clearing;
    logic [2:0]  settle_count;

    sync_bit u_sync_park_request (
      .clk(clk),
      .rst_n(rst_n),
      .d(peer_park_request),
      .q(parking)
    );

    sync_bit u_sync_march_request (
      .clk(clk),
      .rst_n(rst_n),
      .d(peer_march_request),
      .q(marching)
    );

    sync_bit u_sync_clear_request (
      .clk(clk),
      .rst_n(rst_n),
      .d(peer_clear_request),
      .q(clearing)
    );

    // Park the host port, then the setpoint port, and run port A
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        host_state <= HOST_IDLE;
        settle_count <= 3'd0;
        bist_park <= 1'b0;
        sp_park <= 1'b0;
        host_clear <= 1'b0;
        park_ack <= 1'b0;
        march_ack <= 1'b0;
        clear_ack <= 1'b0;
        march_go <= 1'b0;
      end else if (link_stop) begin
        host_state <= HOST_IDLE;
        settle_count <= 3'd0;
        bist_park <= 1'b0;
        sp_park <= 1'b0;
        host_clear <= 1'b0;
        park_ack <= 1'b0;
        march_ack <= 1'b0;
        clear_ack <= 1'b0;
        march_go <= 1'b0;
      end else begin
        host_clear <= 1'b0;

        case (host_state)
          HOST_IDLE: begin
            if (parking) begin
              bist_park <= 1'b1;
              host_state <= HOST_PARK;
            end
          end

          // The host port parks at a packet boundary once its SRAM writes and
          // its register access are finished
          HOST_PARK: begin
            if (!parking) begin
              host_state <= HOST_RELEASE;
            end else if (host_parked) begin
              park_ack <= 1'b1;
              host_state <= HOST_READY;
            end
          end

          HOST_READY: begin
            if (!parking) begin
              host_state <= HOST_RELEASE;
            end else if (marching) begin
              sp_park <= 1'b1;
              host_state <= HOST_STREAM;
            end
          end

          // Both ports hold their enables low once parked, which gives
          // BIST_EN its quiet cycles on the functional side
          HOST_STREAM: begin
            if (sp_parked) begin
              march_go <= 1'b1;
              host_state <= HOST_MARCH;
            end
          end

          HOST_MARCH: begin
            if (march_finished) begin
              host_state <= HOST_DONE;
            end
          end

          // Results are held a cycle before the acknowledge rises
          HOST_DONE: begin
            march_ack <= 1'b1;
            if (clearing) begin
              host_clear <= 1'b1;
              settle_count <= 3'd0;
              host_state <= HOST_CLEAR;
            end
          end

          // Wait for the emptied release pointers to reach the fill levels
          HOST_CLEAR: begin
            if (settle_count == 3'd4) begin
              clear_ack <= 1'b1;
              host_state <= HOST_CLEARED;
            end else begin
              settle_count <= settle_count + 3'd1;
            end
          end

          HOST_CLEARED: begin
            if (!parking) begin
              host_state <= HOST_RELEASE;
            end
          end

          HOST_RELEASE: begin
            march_go <= 1'b0;
            if (march_idle) begin
              bist_park <= 1'b0;
              sp_park <= 1'b0;
              park_ack <= 1'b0;
              march_ack <= 1'b0;
              clear_ack <= 1'b0;
              host_state <= HOST_IDLE;
            end
          end

          default: begin
            host_state <= HOST_RELEASE;
          end
        endcase
      end
    end

    // Keep the port A result for the core engine
    wire result_clock;

    clock_gate u_result_gate (
      .clk(clk),
      .enable(link_stop || (host_state == HOST_MARCH && march_finished)),
      .test_enable(scan_en),
      .gated_clk(result_clock)
    );

    always_ff @(posedge result_clock or negedge rst_n) begin
      if (!rst_n) begin
        march_pass <= 1'b0;
        march_fail_macro <= 4'd0;
        march_fail_addr <= 9'd0;
      end else if (link_stop) begin
        march_pass <= 1'b0;
        march_fail_macro <= 4'd0;
        march_fail_addr <= 9'd0;
      end else begin
        march_pass <= ~found;
        march_fail_macro <= first_macro;
        march_fail_addr <= first_addr;
      end
    end

    assign bist_ready = 1'b0;
    assign bist_ack = 1'b0;
    assign bist_done = 1'b0;
    assign bist_pass = 1'b0;
    assign bist_refused = 1'b0;
    assign bist_busy = 1'b0;
    assign bist_fail_macro = 4'd0;
    assign bist_fail_port = 1'b0;
    assign bist_fail_addr = 9'd0;
    assign bist_active = 1'b0;
    assign bist_clear = 1'b0;
    assign park_request = 1'b0;
    assign march_request = 1'b0;
    assign clear_request = 1'b0;

  end

endmodule
