#!/bin/sh
# Memory BIST and TAP unit test

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/infra/unit
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ties=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

mkdir -p "$out"

# Build
echo "building in $out"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps \
    --top-module ptw_bist_tb -Mdir "$out/obj" \
    "$root/rtl/ptw_sync.sv" \
    "$root/rtl/ptw_reset_sync.sv" \
    "$root/rtl/ptw_clock_gate.sv" \
    "$root/rtl/ptw_sram_256x128.sv" \
    "$root/rtl/ptw_sram_128x64.sv" \
    "$root/rtl/ptw_sram_64x256.sv" \
    "$root/rtl/ptw_id_cells.sv" \
    "$root/rtl/ptw_tap.sv" \
    "$root/rtl/ptw_mbist.sv" \
    "$root/tests/models/fakeram_256x128.sv" \
    "$root/tests/models/fakeram7_128x64.sv" \
    "$root/tests/models/fakeram7_64x256.sv" \
    "$cells" -v "$ties" \
    "$root/tests/unit/ptw_bist_tb.sv" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run one case per line: name, then plusargs
passed=0
failed=0
while read -r name args; do
  echo "case $name: $args"
  if timeout 60 "$out/obj/Vptw_bist_tb" +verilator+quiet $args > "$out/$name.log" 2>&1 \
      && tail -1 "$out/$name.log" | grep -q '^[0-9]* passed, 0 failed$'; then
    passed=$((passed + 1))
    echo "case $name: $(tail -1 "$out/$name.log")"
  else
    failed=$((failed + 1))
    grep -E 'FAIL|Error|Fatal|watchdog' "$out/$name.log"
    echo "case $name failed: $(tail -1 "$out/$name.log")"
  fi
done <<CASES
clean
dir_fault +sram_fault=g_dir[5]. +expect_fail=5
state_fault +sram_fault=g_state[1]. +expect_fail=17
line_fault +sram_fault=g_line[1]. +expect_fail=20
CASES

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
