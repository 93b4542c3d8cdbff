#!/bin/bash
# Whole-NIU bench runs at fewer staging banks
set -euo pipefail
cd "$(dirname "$0")/.."

out=${SYSTEM_BANKS_OUT:-build/system_banks}
banks_list=${SYSTEM_BANKS_BANKS:-2 3}
engine_banks=${SYSTEM_BANKS_ENGINE:-}
timeout_seconds=${SYSTEM_BANKS_TIMEOUT:-300}
jobs=$(nproc)
start=$(date +%s)

fail() {
  echo "system-banks: FAIL $*"
  exit 1
}

mkdir -p "$out"
command -v verilator > /dev/null || fail "no verilator on the PATH"
for banks in $banks_list $engine_banks; do
  [[ $banks =~ ^[234]$ ]] || fail "STAGING_BANKS $banks is not 2, 3 or 4"
done

# List the files of one design.json entry
list_files() {
  for file in $(jq -r "$1" design.json); do
    [ -f "$file" ] || { echo "system-banks: FAIL design.json names $file, which is no file" >&2; exit 1; }
    echo "$file"
  done
}

# Collect the sources of design.json
rtl_files=$(list_files '.files[]')
bench_files=$(list_files '.bench.files[]')
includes=$(jq -r '(.inc + .bench.inc)[] | "-I" + .' design.json)
bench_top=$(jq -r '.bench.top' design.json)
period_ns=$(jq -r '.clocks[0].period_ns' design.json)

macro_files=""
for macro in $(jq -r '.macros[]' design.json); do
  if [ -f "rtl/macros/$macro.v" ]; then
    macro_files="$macro_files rtl/macros/$macro.v"
  elif ! grep -q "^module $macro\b" $rtl_files; then
    fail "no model or RTL for the macro $macro"
  fi
done

# Take the clock gate cell from the kit
# Only the first altos_latch is kept, because the kit defines it again behind an include guard.
kit_cells=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$kit_cells" ] || fail "missing clock gate model $kit_cells"
{
  echo '`timescale 1ns/10ps'
  awk '/^primitive altos_latch / { keep = 1 } keep { print } keep && /^endprimitive/ { exit }' "$kit_cells"
  awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$kit_cells"
} > "$out/icg_model.v"
grep -q '^module ICGx1_ASAP7_75t_R ' "$out/icg_model.v" || fail "no ICGx1_ASAP7_75t_R in $kit_cells"

# Choose the runs
# The lending runs of the white-box list are left out, because they count blocks and slots at four-bank sizes.
# T lends at every bank count, so the other runs check its loans only through the flits they deliver. The rate
# runs after the random seeds hold the restated bars, on rings of size code 13. design.json does not name them,
# because some of their traffic misses at four banks (signoff/pending).
runs=()
three_bank_runs=()
if [ -n "${SYSTEM_BANKS_RUNS:-}" ]; then
  IFS=';' read -r -a runs <<< "$SYSTEM_BANKS_RUNS"
else
  while read -r plusargs; do
    runs+=("$plusargs")
  done < <(jq -r '.bench.plusargs[]' design.json)
  runs+=("+test=random +seed=3" "+test=random +seed=4")
  for lane in 0 1 2 3; do
    runs+=("+test=memory_reinject +lane=$lane")
  done
  runs+=("+test=memory_reinject +lane=0 +read_cycles=8")
  runs+=("+test=two_lane_reinject +ring_size=13 +read_cycles=1")
  runs+=("+test=single_queue_reinject +ring_size=13")
  three_bank_runs+=("+test=memory_reinject +lane=0 +read_cycles=11")
fi

rate_tests="workload interleave memory_reinject two_lane_reinject single_queue_reinject"
failed=""
missed=""
for banks in $banks_list; do
  lane_banks=$banks
  core_banks=${engine_banks:-$banks}
  rate_bar=$((250 * banks))
  tag=banks_$lane_banks
  [ "$core_banks" = "$lane_banks" ] || tag=${tag}_engine_$core_banks
  obj=$out/obj_$tag
  mkdir -p "$out/$tag"

  # Define the engine's count just ahead of its files when it differs from the lanes'
  sources=""
  for file in $rtl_files; do
    if [[ $file == rtl/engine/* ]] && [ "$core_banks" != "$lane_banks" ] && [[ $sources != *engine_banks.v* ]]; then
      printf '`undef NIU_STAGING_BANKS\n`define NIU_STAGING_BANKS %s\n' "$core_banks" > "$out/$tag/engine_banks.v"
      sources="$sources $out/$tag/engine_banks.v"
    fi
    sources="$sources $file"
  done

  # Check the bank counts that the lane and the engine elaborate with
  verilator -E -P -DNIU_STAGING_BANKS="$lane_banks" $sources > "$out/$tag/preprocessed.v"
  elaborated=$(awk '/^ *module / { name = $2 } /^ *parameter STAGING_BANKS/ && (name == "niu_lane" || name == "niu_engine") \
                    { gsub(/[^0-9]/, "", $4); print name "=" $4 }' "$out/$tag/preprocessed.v" | tr '\n' ' ')
  [ "$elaborated" = "niu_lane=$lane_banks niu_engine=$core_banks " ] \
    || fail "the build for lanes at $lane_banks and the engine at $core_banks banks elaborates ${elaborated:-no STAGING_BANKS}"

  # Build the bench
  build_start=$(date +%s)
  echo "system-banks: building $bench_top with lanes at $lane_banks and the engine at $core_banks banks on $jobs cores"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DNIU_STAGING_BANKS="$lane_banks" \
         --top-module "$bench_top" $includes --Mdir "$obj" -o "$bench_top" -j "$jobs" \
         $sources $macro_files "$out/icg_model.v" $bench_files > "$out/$tag/build.log" 2>&1; then
    grep -E '%Error|error:' "$out/$tag/build.log" | head -20 || tail -20 "$out/$tag/build.log"
    fail "build with $lane_banks banks, see $out/$tag/build.log"
  fi
  bench=$obj/$bench_top
  [ -x "$bench" ] || fail "no bench executable $bench"
  echo "system-banks: built in $(($(date +%s) - build_start)) s, rate bar $rate_bar flits per 1000 cycles"

  # Run each one and read its verdict
  # A run that fails only on rate bars is a miss, and any other error is a failure.
  bank_runs=("${runs[@]}")
  [ "$banks" != 3 ] || bank_runs+=("${three_bank_runs[@]}")
  for plusargs in "${bank_runs[@]}"; do
    name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
    test_name=$(echo "$plusargs" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
    log=$out/$tag/$name.log
    run_start=$(date +%s)
    status=0
    timeout "$timeout_seconds" "$bench" $plusargs "+staging_banks=$lane_banks" "+period_ns=$period_ns" > "$log" 2>&1 || status=$?

    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 || true)
    errors=$(grep -c '^ERROR' "$log" || true)
    other_errors=$(grep '^ERROR' "$log" | grep -cvE 'flits per 1000 cycles.*, bar [0-9]+$|spilled flits reinjected in [0-9]+ cycles, limit [0-9]+$' || true)
    figures=$(grep -E '^FIGURE [a-z0-9_]+ [0-9]+$' "$log" | awk '{ print $2 "=" $3 }' | tr '\n' ' ' || true)
    misses=$(grep -E '^FIGURE [a-z0-9_]+_flits_per_kcycle [0-9]+$' "$log" | awk -v bar="$rate_bar" '$3 < bar { print $2 "=" $3 }' | tr '\n' ' ' || true)
    echo "system-banks: $lane_banks banks $name ${verdict:-no verdict}, exit $status, $errors errors, $(($(date +%s) - run_start)) s"
    [ -z "$figures" ] || echo "  ${figures% }"
    grep '^ERROR' "$log" | head -5 | sed 's/^/  /' || true

    if [ -z "$figures" ] && [[ " $rate_tests " == *" $test_name "* ]]; then
      echo "system-banks: $name printed no rate figure"
      failed="$failed $lane_banks:$name"
    elif [ "$verdict" = "BENCH PASS" ] && [ "$status" -eq 0 ] && [ "$errors" -eq 0 ] && [ -z "$misses" ]; then
      continue
    elif [ -n "$verdict" ] && [ "$status" -eq 0 ] && [ "$other_errors" -eq 0 ]; then
      echo "system-banks: $name MISS against $rate_bar${misses:+ (${misses% })}"
      missed="$missed $lane_banks:$name"
    else
      failed="$failed $lane_banks:$name"
    fi
  done
done

[ -z "$missed" ] || echo "system-banks: rate misses:$missed"
[ -z "$failed" ] || fail "${failed# } after $(($(date +%s) - start)) s, logs in $out"
[ -z "$missed" ] || fail "rate bars missed after $(($(date +%s) - start)) s, logs in $out"
echo "system-banks: PASS ${#runs[@]} runs at banks $banks_list in $(($(date +%s) - start)) s"
