#!/usr/bin/env bash
# Unit tests of the RTL units

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/unit
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ties=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(f for f in json.load(open("design.json"))["files"] if not f.endswith("tinian_ptw.sv")))')
models=(tests/models/fakeram_256x128.sv tests/models/fakeram7_128x64.sv tests/models/fakeram7_64x256.sv)
passed=0
failed=0

# Build and run one test; the last line of a passing run reads "N passed, 0 failed"
run_one() {
  local name=$1 top=$2
  shift 2
  echo "unit: $name"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
      --assert --top-module "$top" -Mdir "$out/$name" "$@" "${rtl[@]}" "${models[@]}" "$cells" -v "$ties" \
      "tests/unit/$top.sv" > "$out/$name.build.log" 2>&1; then
    echo "unit: $name build failed, see $out/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  timeout 300 "$out/$name/V$top" > "$out/$name.log" 2>&1
  local status=$?
  local last
  last=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$out/$name.log" | tail -1)
  if [ $status -eq 0 ] && [[ "$last" =~ ^[0-9]+\ passed,\ 0\ failed ]]; then
    echo "unit: $name $last"
    passed=$((passed + 1))
  else
    echo "unit: $name failed (exit $status, '${last:-no summary}'), see $out/$name.log"
    failed=$((failed + 1))
  fi
}

for test in tests/unit/ptw_*_tb.sv; do
  top=$(basename "$test" .sv)
  case "$top" in
    ptw_bist_tb) ;;
    ptw_dir_bank_tb)
      for bank in 0 1 2 3; do run_one "${top}_$bank" "$top" -GBANK=$bank; done ;;
    *) run_one "$top" "$top" ;;
  esac
done

# Run the BIST test with its own cases
if tests/unit/run_bist.sh > "$out/bist.log" 2>&1; then
  echo "unit: ptw_bist_tb $(tail -1 "$out/bist.log")"
  passed=$((passed + 1))
else
  echo "unit: ptw_bist_tb failed, see $out/bist.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
