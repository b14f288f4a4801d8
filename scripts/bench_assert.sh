#!/bin/bash
# Bench runs with assertions on

rtl=${1:-rtl}
work=${2:-build/bench_assert}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
start=$SECONDS
rm -rf "$work"
mkdir -p "$work/runs"

# Read the sources, the runs and the first clock's period from design.json
mapfile -t sources < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
if [[ ${#sources[@]} -eq 0 || ${#runs[@]} -eq 0 || -z $period ]]; then
  echo "bench_assert: FAIL, design.json gave no sources, runs or clock period"
  exit 1
fi

# Verilate the bench on the chosen RTL folder. The kit's pad models drive
# their pads as inouts, which Verilator refuses on the chip's input ports, so
# tests/faults/pad_cells.sv stands in for them.
echo "bench_assert: building the bench on $rtl/ with --assert"
verilator --cc --main --exe --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --output-groups 4 --output-split-cfuncs 1000 -DFUNCTIONAL --x-initial unique --x-assign unique \
  --top-module nurbs_chip_tb --prefix Vbench --Mdir "$work/obj" -o bench -Itb -I"$rtl" \
  "$kit/sg13g2_stdcell.v" "$kit/sg13g2_udp.v" tests/faults/pad_cells.sv \
  tb/sram_2p_256x32_model.sv tb/sram_2p_512x32_model.sv \
  "${sources[@]/#rtl\//$rtl/}" tb/nurbs_chip_tb.sv > "$work/build.log" 2>&1
status=$?

# Compile the largest generated file without optimization and the rest at
# -O1, because gcc takes more than seven minutes over that one file at -O1
largest=$(ls -S "$work"/obj/Vbench___024root__*.cpp 2>/dev/null | grep -v __Slow | head -n 1)
if [[ $status -eq 0 && -n $largest ]]; then
  make -s -C "$work/obj" -f Vbench.mk -j 2 OPT_FAST=-O0 OPT_GLOBAL=-O1 "$(basename "$largest" .cpp).o" \
    >> "$work/build.log" 2>&1
  status=$?

  # Drop the precompiled header of the first step, which gcc refuses at -O1,
  # and keep that file's object when the header is made again
  rm -f "$work"/obj/*.gch
  if [[ $status -eq 0 ]]; then
    make -s -C "$work/obj" -f Vbench.mk -j 2 -o "$(basename "$largest" .cpp).o" OPT_FAST=-O1 OPT_GLOBAL=-O1 \
      >> "$work/build.log" 2>&1
    status=$?
  fi
fi
if [[ $status -ne 0 || ! -x $work/obj/bench ]]; then
  tail -30 "$work/build.log"
  echo "bench_assert: FAIL, the bench did not build (see $work/build.log)"
  exit 1
fi
echo "bench_assert: built in $((SECONDS - start)) s"

# Run one entry of the list and judge its log
run_one() {
  local args=$1
  local name
  local log
  local begin=$SECONDS
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  name=${name:0:80}
  log=$work/runs/$name.log
  "$work/obj/bench" $args +period_ns=$period > "$log" 2>&1
  local status=$?
  local first
  first=$(grep -m 1 -E "%Error|Assertion failed|: ERROR |BENCH FAIL" "$log")
  if [[ $status -eq 0 && -z $first ]] && grep -q "^BENCH PASS" "$log"; then
    echo "bench_assert: PASS $name ($((SECONDS - begin)) s)"
    echo "PASS" > "$log.verdict"
  else
    echo "bench_assert: FAIL $name ($((SECONDS - begin)) s, exit $status): ${first:-no BENCH PASS line}"
    echo "FAIL" > "$log.verdict"
  fi
}
export -f run_one
export work period

# Run two at a time
echo "bench_assert: ${#runs[@]} runs, two at a time"
printf '%s\n' "${runs[@]}" | xargs -d '\n' -P 2 -I {} bash -c 'run_one "$1"' _ {}

# Count the verdicts, so that a run that left none counts as failed
passed=$(grep -l "^PASS" "$work"/runs/*.verdict 2>/dev/null | wc -l)
echo "bench_assert: $passed of ${#runs[@]} runs passed in $((SECONDS - start)) s"
if [[ $passed -ne ${#runs[@]} ]]; then
  echo "bench_assert: FAIL"
  exit 1
fi
echo "bench_assert: PASS"
