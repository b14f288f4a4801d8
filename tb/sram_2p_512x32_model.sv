// Two-port 512x32 SRAM model with stuck bits

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [8:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [8:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  localparam int WORDS = 512;
  localparam int FAULTS = 4;

  logic [31:0] memory [WORDS];
  logic [31:0] a_read;
  logic [31:0] b_read;

  // Stuck read bits, each at one port, address and bit
  int          stuck_count;
  bit          stuck_port [FAULTS];
  int          stuck_address [FAULTS];
  int          stuck_bit [FAULTS];
  bit          stuck_value [FAULTS];

  // Parse +sram_stuck=MACRO.PORT.ADDRESS.BIT.VALUE, with up to four faults
  // joined by '+' (for example seg_mem1.B.37.5.1). MACRO is the instance name
  // of the wrapper, which appears in this instance's path in RTL and netlist.
  initial begin
    string list;
    string entry;
    string fields [5];
    string path;
    int start;
    int field;
    int field_start;
    stuck_count = 0;
    path = $sformatf("%m");
    if ($value$plusargs("sram_stuck=%s", list)) begin
      start = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list[i] == "+") begin
          entry = list.substr(start, i - 1);
          start = i + 1;
          field = 0;
          field_start = 0;
          for (int j = 0; j <= entry.len(); j++) begin
            if ((j == entry.len() || entry[j] == ".") && field < 5) begin
              fields[field] = entry.substr(field_start, j - 1);
              field++;
              field_start = j + 1;
            end
          end
          if (field != 5 || !(fields[1] == "A" || fields[1] == "B") || fields[4].len() != 1) begin
            $error("%s: +sram_stuck entry '%s' is not MACRO.PORT.ADDRESS.BIT.VALUE", path, entry);
          end else if (stuck_count < FAULTS && names_instance(path, fields[0])) begin
            stuck_port[stuck_count] = (fields[1] == "B");
            stuck_address[stuck_count] = fields[2].atoi();
            stuck_bit[stuck_count] = fields[3].atoi();
            stuck_value[stuck_count] = fields[4].atoi() != 0;
            $display("%s: port %s address %0d bit %0d stuck at %0d", path,
                     fields[1], stuck_address[stuck_count], stuck_bit[stuck_count], stuck_value[stuck_count]);
            stuck_count++;
          end
        end
      end
    end
  end

  // Match the name where it ends at a character that is not a digit, so
  // that cp_mem1 never matches a longer name
  function automatic bit names_instance(input string path, input string name);
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name
          && (i + name.len() == path.len() || path[i + name.len()] < "0" || path[i + name.len()] > "9")) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Apply the stuck bits of one port to a word read at an address
  function automatic logic [31:0] read_word(input bit port, input logic [8:0] address, input logic [31:0] word);
    logic [31:0] result;
    result = word;
    for (int fault = 0; fault < stuck_count; fault++) begin
      if (stuck_port[fault] == port && stuck_address[fault] == int'(address)) begin
        result[stuck_bit[fault]] = stuck_value[fault];
      end
    end
    return result;
  endfunction

  // Select the BIST pins while BIST_EN is high, as the kit's model does
  wire [8:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
  wire        a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire        a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;

  wire [8:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_bm = B_BIST_EN ? B_BIST_BM : B_BM;
  wire        b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire        b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire        b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  wire        b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;

  // Write under the bit mask; a read with the write passes the new word
  always @(posedge a_clock) begin
    if (a_men && a_wen) begin
      memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
      if (a_ren) begin
        a_read <= read_word(1'b0, a_addr, (memory[a_addr] & ~a_bm) | (a_din & a_bm));
      end
    end else if (a_men && a_ren) begin
      a_read <= read_word(1'b0, a_addr, memory[a_addr]);
    end
  end

  always @(posedge b_clock) begin
    if (b_men && b_wen) begin
      memory[b_addr] <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
      if (b_ren) begin
        b_read <= read_word(1'b1, b_addr, (memory[b_addr] & ~b_bm) | (b_din & b_bm));
      end
    end else if (b_men && b_ren) begin
      b_read <= read_word(1'b1, b_addr, memory[b_addr]);
    end
  end

  assign A_DOUT = a_read;
  assign B_DOUT = b_read;

endmodule
