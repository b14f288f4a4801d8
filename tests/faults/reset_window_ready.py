# RTL copy with host_ready open inside the reset window

import argparse

import pad_fault

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
args = parser.parse_args()

# Drive the host_ready pad high in one of two ways, chosen by a plusarg so
# that one build serves both runs. +ready_after_fall holds it high for eight
# clk_host cycles after rst_core_n falls alone, from the first edge that sees
# the fall. +ready_before_resume raises it for one cycle on the second edge
# after rst_core_n rises with rst_host_n high, which is before either domain
# can have resumed.
hold = """  bit after_fall = $test$plusargs("ready_after_fall");
  bit before_resume = $test$plusargs("ready_before_resume");
  logic rst_core_seen = 1'b0;
  logic [3:0] fall_hold = 4'd0;
  logic [1:0] rise_edges = 2'd0;
  always_ff @(posedge core_clk_host) begin
    rst_core_seen <= core_rst_core_n;
    if (rst_core_seen && !core_rst_core_n && core_rst_host_n) begin
      fall_hold <= 4'd8;
    end else if (fall_hold != 4'd0) begin
      fall_hold <= fall_hold - 4'd1;
    end
    if (!rst_core_seen && core_rst_core_n && core_rst_host_n) begin
      rise_edges <= 2'd1;
    end else if (rise_edges != 2'd0) begin
      rise_edges <= rise_edges + 2'd1;
    end
  end
  wire ready_fault = (after_fall && fall_hold != 4'd0) || (before_resume && rise_edges == 2'd2);

"""
pad_fault.plant(args.source, args.output, "host_ready", "ready_fault", hold)
print("host_ready held high for eight clk_host cycles after a lone fall of rst_core_n (+ready_after_fall)")
print("host_ready high on the second clk_host edge after rst_core_n rises (+ready_before_resume)")
print(f"Wrote {args.output}")
