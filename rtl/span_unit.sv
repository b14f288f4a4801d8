// Knot span search and reciprocals

module span_unit (
  input  wire         clk,
  input  wire         rst_n,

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

  typedef enum logic [1:0] {
    IDLE,
    READ,
    DIVIDE
  } state_t;

  state_t      state;
  logic [2:0]  count;
  logic [3:0]  divide_count;
  logic [2:0]  reads;
  logic [31:0] u_held;
  logic [8:0]  knot_base_held;
  logic [9:0]  knot_length_held;
  logic [31:0] window [6];

  // Issue six reads, k(s-2) to k(s+3)
  logic signed [2:0] read_offset;
  logic [8:0]        read_slot;

  assign read_offset = $signed(count - 3'd2);

  ring_index u_read_index (
    .slot(knot_slot_out),
    .base(knot_base_held),
    .length(knot_length_held),
    .offset(read_offset),
    .result(read_slot)
  );

  assign knot_en = (state == READ) && (count < 3'd6);
  assign knot_addr = read_slot;

  // Compare u with the window, the last knot straight from the read port
  logic [31:0] knot [6];
  logic        decreasing;
  logic [5:0]  above;
  logic signed [2:0] move;
  logic        decide;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      knot[j] = window[j];
    end
    knot[5] = knot_rdata;
  end

  // Steps between neighbours also give the knot differences below
  logic [31:0] gap [5];

  always_comb begin
    decreasing = 1'b0;
    for (int j = 0; j < 5; j++) begin
      gap[j] = knot[j+1] - knot[j];
      if (gap[j][31]) begin
        decreasing = 1'b1;
      end
    end
    for (int j = 0; j < 6; j++) begin
      logic [31:0] distance;
      distance = u_held - knot[j];
      above[j] = !distance[31];
    end
  end

  always_comb begin
    if (above[5]) begin
      move = 3'sd3;
    end else if (above[4]) begin
      move = 3'sd2;
    end else if (above[3]) begin
      move = 3'sd1;
    end else if (above[2]) begin
      move = 3'sd0;
    end else if (above[1]) begin
      move = -3'sd1;
    end else if (above[0]) begin
      move = -3'sd2;
    end else begin
      move = -3'sd3;
    end
  end

  assign decide = (state == READ) && (count == 3'd7);

  logic found;
  logic failed;

  assign failed = decide && (decreasing || ((move != 0) && (reads == MAX_READS[2:0])));
  assign found = decide && !decreasing && (move == 0);

  // Step both slots with the span
  logic [8:0] knot_slot_moved;
  logic [8:0] cp_slot_moved;

  ring_index u_knot_move (
    .slot(knot_slot_out),
    .base(knot_base_held),
    .length(knot_length_held),
    .offset(move),
    .result(knot_slot_moved)
  );

  ring_index u_cp_move (
    .slot(cp_slot_out),
    .base(cp_base_held),
    .length(cp_length_held),
    .offset(move),
    .result(cp_slot_moved)
  );

  // Sequence the search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      reads <= '0;
      divide_count <= '0;
      search_error <= 1'b0;
      failed_search <= 1'b0;
      ready <= 1'b0;
      span_out <= '0;
      knot_slot_out <= '0;
      cp_slot_out <= '0;
    end else begin
      search_error <= 1'b0;
      ready <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
            failed_search <= 1'b0;
            count <= '0;
            reads <= 3'd1;
            span_out <= span;
            knot_slot_out <= knot_slot;
            cp_slot_out <= cp_slot;
          end
        end
        READ: begin
          count <= count + 1'b1;
          if (failed) begin
            state <= IDLE;
            search_error <= 1'b1;
            failed_search <= 1'b1;
          end else if (found) begin
            state <= DIVIDE;
            divide_count <= 4'd11;
          end else if (decide) begin
            reads <= reads + 1'b1;
            span_out <= span_out + {{7{move[2]}}, move};
            knot_slot_out <= knot_slot_moved;
            cp_slot_out <= cp_slot_moved;
          end
        end
        DIVIDE: begin
          divide_count <= divide_count - 1'b1;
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

  // Hold the request and the window
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      u_held <= u;
      knot_base_held <= knot_base;
      knot_length_held <= knot_length;
      cp_base_held <= cp_base;
      cp_length_held <= cp_length;
    end
    if (state == READ && count >= 3'd2 && count <= 3'd6) begin
      window[count - 3'd2] <= knot_rdata;
    end
  end

  // Differences against the final window, d - h as sums of neighbour steps
  logic [31:0] from0;
  logic [31:0] from1;
  logic [31:0] from2;
  logic [31:0] width20;
  logic [31:0] width21;
  logic [31:0] width30;
  logic [31:0] width31;
  logic [31:0] width32;
  logic [31:0] outer30;
  logic [31:0] outer31;
  logic [31:0] outer32;

  assign from0 = u_held - knot[0];
  assign from1 = u_held - knot[1];
  assign from2 = u_held - knot[2];
  assign width20 = gap[1] + gap[2];
  assign width21 = gap[2] + gap[3];
  assign width30 = knot[3] - knot[0];
  assign width31 = knot[4] - knot[1];
  assign width32 = knot[5] - knot[2];
  assign outer30 = gap[0] + gap[1];
  assign outer31 = gap[1] + gap[3];
  assign outer32 = gap[3] + gap[4];

  // One divisor per knot difference, two dividends where the ratio h/d is also needed
  recip_divider #(.QUOTIENT_BITS(22), .PATHS(1)) u_divide_h (
    .clk(clk),
    .rst_n(rst_n),
    .start(found),
    .divisor(gap[2]),
    .numerator(from2),
    .divisor_held(h),
    .quotient(t)
  );

  recip_divider #(.QUOTIENT_BITS(22), .PATHS(2)) u_divide_20 (
    .clk(clk),
    .rst_n(rst_n),
    .start(found),
    .divisor(width20),
    .numerator({gap[1], from1}),
    .divisor_held(),
    .quotient({g1, a1})
  );

  recip_divider #(.QUOTIENT_BITS(22), .PATHS(2)) u_divide_21 (
    .clk(clk),
    .rst_n(rst_n),
    .start(found),
    .divisor(width21),
    .numerator({gap[3], from2}),
    .divisor_held(),
    .quotient({g2, a2})
  );

  recip_divider #(.QUOTIENT_BITS(22), .PATHS(2)) u_divide_30 (
    .clk(clk),
    .rst_n(rst_n),
    .start(found),
    .divisor(width30),
    .numerator({outer30, from0}),
    .divisor_held(),
    .quotient({c0, b0})
  );

  recip_divider #(.QUOTIENT_BITS(22), .PATHS(2)) u_divide_31 (
    .clk(clk),
    .rst_n(rst_n),
    .start(found),
    .divisor(width31),
    .numerator({outer31, from1}),
    .divisor_held(),
    .quotient({c1, b1})
  );

  recip_divider #(.QUOTIENT_BITS(22), .PATHS(2)) u_divide_32 (
    .clk(clk),
    .rst_n(rst_n),
    .start(found),
    .divisor(width32),
    .numerator({outer32, from2}),
    .divisor_held(),
    .quotient({c2, b2})
  );

endmodule
