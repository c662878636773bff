#!/usr/bin/env bash
# Build the testbench in Verilator and run every bench entry of design.json

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

only=""
jobs=4
swaps=()
while [ $# -gt 0 ]; do
  case "$1" in
    --only) only="$2"; shift 2 ;;
    --jobs) jobs="$2"; shift 2 ;;
    --swap) swaps+=("$2"); shift 2 ;;
    *) echo "usage: $0 [--only TEXT] [--jobs N] [--swap FILE=REPLACEMENT]"; exit 2 ;;
  esac
done

# Refuse to pass when the bench cannot even be described
if [ ! -f design.json ]; then
  echo "run_bench: design.json is missing"
  echo "0 passed, 1 failed"
  exit 1
fi

out=build/tb
mkdir -p "$out/logs"

# Collect sources, include folders and plusargs
mapfile -t files < <(jq -r '.files[], .bench.files[]' design.json)
mapfile -t incs < <(jq -r '(.inc // [])[], (.bench.inc // [])[]' design.json)
mapfile -t defines < <(jq -r '(.defines // [])[], (.bench.defines // [])[]' design.json)
mapfile -t runs < <(jq -r '.bench.plusargs[]' design.json)
top=$(jq -r '.bench.top' design.json)
period=$(jq -r '.clocks[0].period_ns' design.json)

for swap in "${swaps[@]}"; do
  original=${swap%%=*}
  replacement=${swap#*=}
  for index in "${!files[@]}"; do
    [ "${files[$index]}" = "$original" ] && files[$index]=$replacement
  done
  echo "run_bench: $original replaced by $replacement"
done

args=(--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" -Mdir "$out/obj" -o sim)

# Kit cells instantiated in RTL (the clock gate and the identification code's ties) come from the platform's models
if [ "$(jq -r '.platform' design.json)" = "asap7" ]; then
  models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  for cells in "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"; do
    if [ ! -f "$cells" ]; then
      echo "run_bench: cell models $cells not found"
      echo "0 passed, 1 failed"
      exit 1
    fi
    args+=(-v "$cells")
  done
fi
for inc in "${incs[@]}"; do args+=("-I$inc"); done
for define in "${defines[@]}"; do args+=("+define+$define"); done

echo "run_bench: building $top from ${#files[@]} files"
if ! verilator "${args[@]}" "${files[@]}" > "$out/logs/build.log" 2>&1; then
  grep -E '%Error|error:' "$out/logs/build.log" | head -20
  echo "run_bench: build failed, see $out/logs/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run the entries, a few at a time
passed=0
failed=0
names=()
start=$(date +%s)
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  if [ -n "$only" ] && [[ "$name" != *"$only"* ]]; then continue; fi
  names+=("$name")
  log="$out/logs/$name.log"
  echo "run_bench: starting $name"
  # shellcheck disable=SC2086
  ( /usr/bin/time -f "%e" -o "$log.time" timeout 600 "$out/obj/sim" $entry "+period_ns=$period" > "$log" 2>&1 ) &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 0.2; done
done
wait

for name in "${names[@]}"; do
  log="$out/logs/$name.log"
  seconds=$(tail -n 1 "$log.time" 2>/dev/null)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
    echo "run_bench: PASS $name (${seconds}s)"
  else
    failed=$((failed + 1))
    echo "run_bench: FAIL $name (${seconds}s)"
    grep -E 'BENCH FAIL|%Error' "$log" | head -5 | sed 's/^/    /'
  fi
done
echo "run_bench: $(( $(date +%s) - start ))s in all, logs in $out/logs"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
