// Knot span search and reciprocals

module span_unit (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // Request
  input  wire         start,
  input  wire [31:0]  u,
  input  wire [9:0]   span,
  input  wire [8:0]   knot_slot,
  input  wire [8:0]   knot_base,
  input  wire [9:0]   knot_length,
  input  wire [8:0]   cp_slot,
  input  wire [8:0]   cp_base,
  input  wire [9:0]   cp_length,

  // Knot memory, port B
  output logic        knot_en,
  output logic [8:0]  knot_addr,
  input  wire [31:0]  knot_rdata,

  // Result
  output logic        search_error,
  output logic        failed_search,
  output logic        ready,
  output logic [9:0]  span_out,
  output logic [8:0]  knot_slot_out,
  output logic [8:0]  cp_slot_out,
  output logic [8:0]  cp_base_held,
  output logic [9:0]  cp_length_held,
  output wire  [31:0] h,
  output logic [21:0] t,
  output logic [21:0] a1,
  output logic [21:0] a2,
  output logic [21:0] b0,
  output logic [21:0] b1,
  output logic [21:0] b2,
  output logic [21:0] c0,
  output logic [21:0] c1,
  output logic [21:0] c2,
  output logic [21:0] g1,
  output logic [21:0] g2
);

  localparam int MAX_READS = 4;
  localparam logic [3:0] LAST_READ = 4'd5;
  localparam logic [3:0] DECIDE = 4'd8;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    DIVIDE
  } state_t;

  state_t      state;
  logic [3:0]  count;
  logic [3:0]  divide_count;
  logic [2:0]  reads;
  logic [31:0] u_held;
  logic [8:0]  knot_base_held;
  logic [8:0]  knot_last;

  logic accept;

  assign accept = (state == IDLE) && start;

  // First read slot k(s-2), two steps back around the ring
  logic [9:0] ring_end;
  logic [8:0] first_slot;

  assign ring_end = {1'b0, knot_base} + knot_length;

  always_comb begin
    if (knot_slot == knot_base) begin
      first_slot = 9'(ring_end - 10'd2);
    end else if (knot_slot == knot_base + 9'd1) begin
      first_slot = 9'(ring_end - 10'd1);
    end else begin
      first_slot = knot_slot - 9'd2;
    end
  end

  // Walk the window k(s-2) to k(s+3), one read a cycle
  logic [8:0] read_slot;
  logic [8:0] read_next;
  logic       reading;

  assign reading = (state == READ) && (count <= LAST_READ);
  assign read_next = (read_slot == knot_last) ? knot_base_held : read_slot + 9'd1;
  assign knot_en = reading;
  assign knot_addr = read_slot;

  // Slots of k(s-5) to k(s+3), the targets of every move. The array is
  // packed, because synthesis cannot map a memory whose words have clocks of
  // their own.
  typedef logic [8:0] slot_t;

  slot_t [8:0] slot_at;
  logic [8:0] back_from;
  logic [8:0] back_slot;

  always_comb begin
    case (count)
      4'd0: back_from = read_slot;
      4'd1: back_from = slot_at[2];
      default: back_from = slot_at[1];
    endcase
  end

  assign back_slot = (back_from == knot_base_held) ? knot_last : back_from - 9'd1;

  wire accept_clock;

  clock_gate u_accept_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(accept_clock)
  );

  always_ff @(posedge accept_clock) begin
    u_held <= u;
    knot_base_held <= knot_base;
    knot_last <= 9'(ring_end - 10'd1);
    cp_base_held <= cp_base;
    cp_length_held <= cp_length;
  end

  // Slots behind the window come from stepping back, the others from the reads
  for (genvar index = 0; index < 9; index++) begin : g_slot
    wire slot_clock;

    if (index < 3) begin : g_back
      clock_gate u_slot_gate (
        .clk(clk),
        .enable(state == READ && count == 4'(2 - index)),
        .test_enable(scan_en),
        .gated_clk(slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        slot_at[index] <= back_slot;
      end
    end else begin : g_read
      clock_gate u_slot_gate (
        .clk(clk),
        .enable(reading && count == 4'(index - 3)),
        .test_enable(scan_en),
        .gated_clk(slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        slot_at[index] <= read_slot;
      end
    end
  end

  // Compare each arriving knot with u and its three predecessors
  logic [3:0]  arrival;
  logic        arriving;
  logic [31:0] knot_previous [3];
  logic [31:0] distance;
  logic [31:0] step1;
  logic [31:0] step2;
  logic [31:0] step3;

  assign arrival = count - 4'd2;
  assign arriving = (state == READ) && (count >= 4'd2) && (count <= 4'd7);
  assign distance = u_held - knot_rdata;
  assign step1 = knot_rdata - knot_previous[0];
  assign step2 = knot_rdata - knot_previous[1];
  assign step3 = knot_rdata - knot_previous[2];

  // Knot differences of the window, e = u - k(s-2+j) and d = k(j) - k(i)
  logic [5:0]  above;
  logic        decreasing;
  logic [31:0] from0;
  logic [31:0] from1;
  logic [31:0] from2;
  logic [31:0] gap1;
  logic [31:0] gap2;
  logic [31:0] gap3;
  logic [31:0] width20;
  logic [31:0] width21;
  logic [31:0] width30;
  logic [31:0] width31;
  logic [31:0] width32;
  logic [31:0] outer30;
  logic [31:0] outer31;
  logic [31:0] outer32;

  always_ff @(posedge clk) begin
    if (accept) begin
      decreasing <= 1'b0;
    end else if (arriving) begin
      above[arrival[2:0]] <= !distance[31];
      if (arrival != 4'd0 && step1[31]) begin
        decreasing <= 1'b1;
      end
    end
  end

  // Clock each window register on the arrival that it takes
  wire       previous_clock;
  wire [5:0] arrival_clock;

  clock_gate u_previous_gate (
    .clk(clk),
    .enable(arriving),
    .test_enable(scan_en),
    .gated_clk(previous_clock)
  );

  for (genvar place = 0; place < 6; place++) begin : g_arrival
    clock_gate u_arrival_gate (
      .clk(clk),
      .enable(arriving && ((place == 5) ? arrival >= 4'd5 : arrival == 4'(place))),
      .test_enable(scan_en),
      .gated_clk(arrival_clock[place])
    );
  end

  always_ff @(posedge previous_clock) begin
    knot_previous[0] <= knot_rdata;
    knot_previous[1] <= knot_previous[0];
    knot_previous[2] <= knot_previous[1];
  end

  always_ff @(posedge arrival_clock[0]) begin
    from0 <= distance;
  end

  always_ff @(posedge arrival_clock[1]) begin
    from1 <= distance;
  end

  always_ff @(posedge arrival_clock[2]) begin
    from2 <= distance;
    gap1 <= step1;
    outer30 <= step2;
  end

  always_ff @(posedge arrival_clock[3]) begin
    gap2 <= step1;
    width20 <= step2;
    width30 <= step3;
  end

  always_ff @(posedge arrival_clock[4]) begin
    gap3 <= step1;
    width21 <= step2;
    width31 <= step3;
  end

  always_ff @(posedge arrival_clock[5]) begin
    outer31 <= gap1 + gap3;
    outer32 <= step2;
    width32 <= step3;
  end

  // Decide the move from the registered compares
  logic [6:0] move_select;
  logic signed [2:0] move;
  logic       decide;
  logic       found;
  logic       failed;

  always_comb begin
    move_select = 7'd0;
    if (above[5]) begin
      move_select[6] = 1'b1;
    end else if (above[4]) begin
      move_select[5] = 1'b1;
    end else if (above[3]) begin
      move_select[4] = 1'b1;
    end else if (above[2]) begin
      move_select[3] = 1'b1;
    end else if (above[1]) begin
      move_select[2] = 1'b1;
    end else if (above[0]) begin
      move_select[1] = 1'b1;
    end else begin
      move_select[0] = 1'b1;
    end
  end

  always_comb begin
    move = 3'sd0;
    for (int j = 0; j < 7; j++) begin
      if (move_select[j]) begin
        move = 3'(j - 3);
      end
    end
  end

  assign decide = (state == READ) && (count == DECIDE);
  assign failed = decide && (decreasing || (!move_select[3] && (reads == MAX_READS[2:0])));
  assign found = decide && !decreasing && move_select[3];

  // Pick the new span's slot and its first read from the window
  logic [8:0] slot_moved;
  logic [8:0] first_moved;

  always_comb begin
    slot_moved = '0;
    first_moved = '0;
    for (int j = 0; j < 7; j++) begin
      if (move_select[j]) begin
        slot_moved = slot_at[j + 2];
        first_moved = slot_at[j];
      end
    end
  end

  // Step the control-point slot and the span index a cycle after the move
  logic              moving;
  logic signed [2:0] move_held;
  logic [8:0]        cp_slot_moved;

  ring_index u_cp_move (
    .slot(cp_slot_out),
    .base(cp_base_held),
    .length(cp_length_held),
    .offset(move_held),
    .result(cp_slot_moved)
  );

  // Sequence the search
  logic window_move;

  assign window_move = decide && !failed && !found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      search_error <= 1'b0;
      failed_search <= 1'b0;
      ready <= 1'b0;
      moving <= 1'b0;
      move_held <= '0;
    end else begin
      search_error <= 1'b0;
      ready <= 1'b0;
      moving <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
            failed_search <= 1'b0;
          end
        end
        READ: begin
          if (failed) begin
            state <= IDLE;
            search_error <= 1'b1;
            failed_search <= 1'b1;
          end else if (found) begin
            state <= DIVIDE;
          end else if (decide) begin
            moving <= 1'b1;
            move_held <= move;
          end
        end
        DIVIDE: begin
          if (divide_count == 4'd1) begin
            state <= IDLE;
            ready <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Count the window cycles and walk the read slot
  wire count_clock;
  wire read_clock;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(accept || state == READ),
    .test_enable(scan_en),
    .gated_clk(count_clock)
  );

  clock_gate u_read_gate (
    .clk(clk),
    .enable(accept || reading || window_move),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (accept || window_move) begin
      count <= '0;
    end else begin
      count <= count + 4'd1;
    end
  end

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= '0;
    end else if (accept) begin
      read_slot <= first_slot;
    end else if (reading) begin
      read_slot <= read_next;
    end else begin
      read_slot <= first_moved;
    end
  end

  // Take the span and control-point slot of the request, then step them a
  // cycle after each move
  wire span_clock;

  clock_gate u_span_gate (
    .clk(clk),
    .enable(accept || moving),
    .test_enable(scan_en),
    .gated_clk(span_clock)
  );

  always_ff @(posedge span_clock or negedge rst_n) begin
    if (!rst_n) begin
      span_out <= '0;
      cp_slot_out <= '0;
    end else if (accept) begin
      span_out <= span;
      cp_slot_out <= cp_slot;
    end else begin
      span_out <= span_out + {{7{move_held[2]}}, move_held};
      cp_slot_out <= cp_slot_moved;
    end
  end

  // Keep the span's knot slot and the number of window reads
  wire window_clock;

  clock_gate u_window_gate (
    .clk(clk),
    .enable(accept || window_move),
    .test_enable(scan_en),
    .gated_clk(window_clock)
  );

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      reads <= '0;
      knot_slot_out <= '0;
    end else if (accept) begin
      reads <= 3'd1;
      knot_slot_out <= knot_slot;
    end else begin
      reads <= reads + 3'd1;
      knot_slot_out <= slot_moved;
    end
  end

  // Count the divider cycles
  wire divide_clock;

  clock_gate u_divide_gate (
    .clk(clk),
    .enable(found || state == DIVIDE),
    .test_enable(scan_en),
    .gated_clk(divide_clock)
  );

  always_ff @(posedge divide_clock or negedge rst_n) begin
    if (!rst_n) begin
      divide_count <= '0;
    end else if (found) begin
      divide_count <= 4'd11;
    end else begin
      divide_count <= divide_count - 4'd1;
    end
  end

  // One divisor per knot difference, two dividends where the ratio h/d is also needed
  recip_divider #(.QUOTIENT_BITS(22), .PATHS(1), .REGISTERED_DIVISOR(1)) u_divide_h (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(found),
    .divisor(gap2),
    .numerator(from2),
    .divisor_held(h),
    .quotient(t)
  );

  recip_divider #(.QUOTIENT_BITS(22), .PATHS(2), .REGISTERED_DIVISOR(1)) u_divide_20 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(found),
    .divisor(width20),
    .numerator({gap1, from1}),
    .divisor_held(),
    .quotient({g1, a1})
  );

  recip_divider #(.QUOTIENT_BITS(22), .PATHS(2), .REGISTERED_DIVISOR(1)) u_divide_21 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(found),
    .divisor(width21),
    .numerator({gap3, from2}),
    .divisor_held(),
    .quotient({g2, a2})
  );

  recip_divider #(.QUOTIENT_BITS(22), .PATHS(2), .REGISTERED_DIVISOR(1)) u_divide_30 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(found),
    .divisor(width30),
    .numerator({outer30, from0}),
    .divisor_held(),
    .quotient({c0, b0})
  );

  recip_divider #(.QUOTIENT_BITS(22), .PATHS(2), .REGISTERED_DIVISOR(1)) u_divide_31 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(found),
    .divisor(width31),
    .numerator({outer31, from1}),
    .divisor_held(),
    .quotient({c1, b1})
  );

  recip_divider #(.QUOTIENT_BITS(22), .PATHS(2), .REGISTERED_DIVISOR(1)) u_divide_32 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(found),
    .divisor(width32),
    .numerator({outer32, from2}),
    .divisor_held(),
    .quotient({c2, b2})
  );

endmodule
