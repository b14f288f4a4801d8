#!/bin/bash
# Scan flush on a gate netlist

set -e
netlist=$1
table=$2
work=$3
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
start=$SECONDS
mkdir -p "$work"

# Give flops and latches a clock-to-output delay
python3 scripts/sim_netlist.py "$netlist" --cells "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  --out "$work/netlist.v" --wrappers "$work/delayed_cells.v"

# Compile with the kit's cell, pad and SRAM models, and the flop probes
# written beside the chain table
echo "scan_flush: compiling $netlist"
iverilog -g2012 -DFUNCTIONAL -I "$(dirname "$table")" -s scan_flush_tb -o "$work/flush.vvp" \
  tests/scan_flush_tb.sv "$work/netlist.v" "$work/delayed_cells.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  2> "$work/compile.log" || { grep -v "sorry: ifnone" "$work/compile.log"; exit 1; }
echo "scan_flush: compiled in $((SECONDS - start)) s"

# Shift with the lengths from the trace
lengths=$(awk '$1 == "chain" { printf "+length%d=%d ", $2, $4 }' "$table")
echo "scan_flush: expected lengths $lengths"
stdbuf -oL vvp -n "$work/flush.vvp" $lengths | tee "$work/flush.log"
verdict=$(grep "^SCAN FLUSH " "$work/flush.log" | tail -n 1)
echo "scan_flush: finished in $((SECONDS - start)) s"
echo "${verdict:-SCAN FLUSH FAIL: the simulation ended without a verdict}"
[[ $verdict == "SCAN FLUSH PASS"* ]]
