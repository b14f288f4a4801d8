# RTL copy with sp_valid late at power-up

import argparse
import sys

import pad_fault

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--edges", type=int, default=9)
args = parser.parse_args()
if not 1 <= args.edges <= 31:
    print(f"FAIL: edge {args.edges} is outside 1 to 31")
    sys.exit(1)

# Drive the sp_valid pad high while rst_host_n is low until it falls on the
# given clk_host edge. The counter starts at 0 and then stays at that edge, so
# only the power-up reset sees the fault.
hold = f"""  logic [4:0] power_up_edges = 5'd0;
  always_ff @(posedge core_clk_host) begin
    if (power_up_edges != 5'd{args.edges}) begin
      power_up_edges <= power_up_edges + 5'd1;
    end
  end
  wire power_up_hold = !core_rst_host_n && power_up_edges != 5'd{args.edges};

"""
pad_fault.plant(args.source, args.output, "sp_valid", "power_up_hold", hold)
print(f"sp_valid held high on its pad while rst_host_n is low, until clk_host edge {args.edges}")
print(f"Wrote {args.output}")
