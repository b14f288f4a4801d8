#!/bin/bash
# Four-state reset simulation on a gate netlist

set -e
netlist=$1
work=$2
fault=${3:-none}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
start=$SECONDS
mkdir -p "$work"

# Give flops and latches a clock-to-output delay
python3 scripts/sim_netlist.py "$netlist" --cells "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  --out "$work/netlist.v" --wrappers "$work/delayed_cells.v"

# Compile with the kit's cell, pad and SRAM models
echo "four_state: compiling $netlist"
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/four_state.vvp" \
  tests/four_state_tb.sv "$work/netlist.v" "$work/delayed_cells.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  2> "$work/compile.log" || { grep -v "sorry: ifnone" "$work/compile.log"; exit 1; }
echo "four_state: compiled in $((SECONDS - start)) s"

# Run from all-unknown flops
stdbuf -oL vvp -n "$work/four_state.vvp" +fault=$fault | tee "$work/$fault.log"
verdict=$(grep "^FOUR-STATE " "$work/$fault.log" | tail -n 1)
echo "four_state: finished in $((SECONDS - start)) s"
echo "${verdict:-FOUR-STATE FAIL: the simulation ended without a verdict}"
[[ $verdict == "FOUR-STATE PASS"* ]]
