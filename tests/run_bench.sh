#!/usr/bin/env bash
# Build and run the testbenches in Verilator

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
period_ns=${PERIOD_NS:-1}
mkdir -p "$build"

flags=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY
       --x-initial unique --x-assign unique -j 4)
mapfile -t rtl < <(grep -v '^[[:space:]]*$' rtl/files.f)
models=(tb/models/*.sv)

ldc_runs=(
  "+test=worst"
  "+test=shared"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=backtoback"
  "+test=midframe"
  "+test=identity"
  "+test=clamp"
  "+test=reset_clk"
  "+test=reset_apb"
  "+test=tbus"
  "+test=lateral"
)

directed_runs=(
  "+test=commit_accept"
  "+test=reset_commit"
  "+test=reset_recommit"
  "+test=midframe_last"
)

passed=0
failed=0

# build one bench; top and sources follow the name
build_bench() {
  local top=$1
  shift
  echo "building $top"
  if ! verilator "${flags[@]}" --top-module "$top" -Mdir "$build/$top" "$@" > "$build/$top.build.log" 2>&1; then
    grep -m 5 '%Error' "$build/$top.build.log"
    echo "$top does not build, see $build/$top.build.log"
    return 1
  fi
}

# run one bench with its plusargs and judge its last line
run_bench() {
  local top=$1
  local plusargs=$2
  local name log start seconds verdict
  name=$(echo "$top $plusargs" | tr -c 'A-Za-z0-9=\n' '_' | sed 's/_\+/_/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  "$build/$top/V$top" $plusargs "+period_ns=$period_ns" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v -E '^- |^FIGURE |^[[:space:]]*$' "$log" | tail -n 1)
  if [[ $verdict == "BENCH PASS" ]] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    passed=$((passed + 1))
    printf '%-38s pass %6.1f s  %s\n' "$top $plusargs" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf '%-38s FAIL %6.1f s  see %s\n' "$top $plusargs" "$seconds" "$log"
    grep -m 5 -E '^ERROR|%Error|%Fatal' "$log"
  fi
}

if build_bench ldc_tb "${models[@]}" "${rtl[@]}" tb/ldc_tb.sv; then
  for plusargs in "${ldc_runs[@]}"; do
    run_bench ldc_tb "$plusargs"
  done
else
  failed=$((failed + ${#ldc_runs[@]}))
fi

if build_bench ldc_directed_tb "${models[@]}" "${rtl[@]}" tb/ldc_directed_tb.sv; then
  for plusargs in "${directed_runs[@]}"; do
    run_bench ldc_directed_tb "$plusargs"
  done
else
  failed=$((failed + ${#directed_runs[@]}))
fi

array_rtl=("${rtl[@]}")
[[ " ${rtl[*]} " == *" rtl/ldc_array.sv "* ]] || array_rtl+=(rtl/ldc_array.sv)
if build_bench ldc_array_tb "${models[@]}" "${array_rtl[@]}" tb/ldc_array_tb.sv; then
  run_bench ldc_array_tb "+test=array"
else
  failed=$((failed + 1))
fi

if build_bench sram_tb tb/models/fakeram7_256x256.sv rtl/ldc_sram.sv tests/sram_tb.sv; then
  run_bench sram_tb ""
else
  failed=$((failed + 1))
fi

# Build the register file alone with the clock gate's cell model, which ldc_clock_gate instantiates.
regs_rtl=(rtl/ldc_pkg.sv rtl/ldc_clock_gate.sv rtl/ldc_sync.sv rtl/ldc_regs.sv)
if build_bench regs_tb tb/models/ICGx1_ASAP7_75t_L.sv "${regs_rtl[@]}" tests/regs_tb.sv; then
  run_bench regs_tb ""
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
