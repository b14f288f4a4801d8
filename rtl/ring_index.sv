// Ring slot offset

module ring_index (
  input  wire [8:0]       slot,
  input  wire [8:0]       base,
  input  wire [9:0]       length,
  input  wire signed [2:0] offset,
  output logic [8:0]      result
);

  logic signed [11:0] relative;
  logic signed [11:0] moved;
  logic signed [11:0] wrapped;

  // Offset within the ring, then wrap once either way
  assign relative = $signed({3'b000, slot}) - $signed({3'b000, base});
  assign moved = relative + 12'(offset);

  always_comb begin
    if (moved < 0) begin
      wrapped = moved + $signed({2'b00, length});
    end else if (moved >= $signed({2'b00, length})) begin
      wrapped = moved - $signed({2'b00, length});
    end else begin
      wrapped = moved;
    end
  end

  assign result = base + wrapped[8:0];

endmodule
