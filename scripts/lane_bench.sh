#!/bin/bash
# Lane bench runs
set -euo pipefail
cd "$(dirname "$0")/.."

out=${LANE_BENCH_OUT:-build/lane_bench}
banks_list=${LANE_BENCH_BANKS:-2 3 4}
rtl=${RTL_ROOT:-rtl}
timeout_seconds=${LANE_BENCH_TIMEOUT:-120}
jobs=$(nproc)
start=$(date +%s)

fail() {
  echo "lane-bench: FAIL $*"
  exit 1
}

mkdir -p "$out"
command -v verilator > /dev/null || fail "no verilator on the PATH"
for banks in $banks_list; do
  [[ $banks =~ ^[234]$ ]] || fail "STAGING_BANKS $banks is not 2, 3 or 4"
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

# Collect the lane's sources
rtl_files="$rtl/common/niu_sync.v $rtl/common/niu_clock_gate.v $rtl/common/niu_sram_sp_256x128.v"
rtl_files="$rtl_files $rtl/common/niu_sram_2p_64x64.v $rtl/common/niu_sram_2p_128x64.v $(ls "$rtl"/lane/*.v)"
macro_files="$rtl/macros/fakeram_256x128.v $rtl/macros/fakeregfile_64x64.v $rtl/macros/fakeregfile_128x64.v"
bench_files="tb/lane/niu_lane_engine_model.sv tb/lane/niu_lane_tb.sv"
for file in $rtl_files $macro_files $bench_files; do
  [ -f "$file" ] || fail "missing source $file"
done
echo "lane-bench: RTL from $rtl"

# Break one rule of the engine model for the self-test
plusargs=""
case ${LANE_BENCH_BREAK:-} in
  "")
    ;;
  offset)
    plusargs="+four_bank_offset"
    echo "lane-bench: self-test, the engine model expects drain beats at the four-bank offset"
    ;;
  go_window)
    plusargs="+no_go_window"
    echo "lane-bench: self-test, the engine model sends DRAIN_GOs without the limit of 3 in 16 cycles"
    ;;
  beat_window)
    plusargs="+no_beat_window"
    echo "lane-bench: self-test, the engine model sends refill beats without the limit of 3 in 8 cycles"
    ;;
  fast_window)
    plusargs="+no_fast_window"
    echo "lane-bench: self-test, the engine model sends fast DRAIN_GOs without the limit of 3 in 16 cycles"
    ;;
  refill_hold)
    plusargs="+no_refill_hold"
    echo "lane-bench: self-test, the engine model sends refill beats within 8 cycles of a fast DRAIN_GO"
    ;;
  idle)
    plusargs="+always_idle"
    echo "lane-bench: self-test, the engine model sends fast DRAIN_GOs while the lane refills"
    ;;
  youngest)
    plusargs="+expect_youngest_block"
    echo "lane-bench: self-test, the engine model expects the youngest block after a DRAIN_RETRY"
    ;;
  wait)
    plusargs="+retry_wait=200"
    echo "lane-bench: self-test, the engine model expects no request within 200 cycles of a DRAIN_RETRY"
    ;;
  *)
    fail "LANE_BENCH_BREAK ${LANE_BENCH_BREAK} is not offset, go_window, beat_window, fast_window, refill_hold, idle, youngest or wait"
    ;;
esac

# Compare a failing run with the listed misses of its bank count
# A listed case may miss only its rate bar, with no error, and every other case must pass.
misses=${LANE_BENCH_MISSES:-tb/lane/misses}
[ -f "$misses" ] || fail "missing list of misses $misses"
check_misses() {
  local banks=$1 log=$2 listed found rate_fails
  listed=$(awk -v banks="$banks" '$1 == banks { print $2 }' "$misses" | sort | xargs)
  found=$(sed -n "s/^lane-bench: banks $banks \([a-z_]*\): FAIL\$/\1/p" "$log" | sort | xargs)
  rate_fails=$(sed -n "s/^lane-bench: banks $banks \([a-z_]*\): .* = [0-9.]*, bar [0-9.]*, FAIL\$/\1/p" "$log" | sort -u | xargs)
  if [ -z "$listed" ] || [ "$found" != "$listed" ]; then
    echo "lane-bench: $banks banks failed cases '$found', listed misses '$listed'"
    return 1
  fi
  if [ "$rate_fails" != "$listed" ] || grep -q '^ERROR' "$log"; then
    echo "lane-bench: $banks banks listed cases failed on more than their rate bars"
    return 1
  fi
  echo "lane-bench: $banks banks LISTED MISS: $listed below the rate bar, every other case passed"
  awk -v banks="$banks" '$1 == banks { $1 = ""; $2 = $2 ":"; print "lane-bench:  " $0 }' "$misses"
}

failed=""
missed=""
for banks in $banks_list; do
  obj=$out/obj_$banks
  log=$out/banks_$banks.log

  # Build the bench for this bank count
  build_start=$(date +%s)
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
         --top-module niu_lane_tb -GSTAGING_BANKS="$banks" --Mdir "$obj" -o niu_lane_tb -j "$jobs" \
         $rtl_files $macro_files "$out/icg_model.v" $bench_files > "$out/build_$banks.log" 2>&1; then
    grep -E '%Error|error:' "$out/build_$banks.log" | head -20 || tail -20 "$out/build_$banks.log"
    fail "build with $banks banks, see $out/build_$banks.log"
  fi
  echo "lane-bench: built with $banks banks in $(($(date +%s) - build_start)) s"

  # Run every case and show its figures
  run_start=$(date +%s)
  status=0
  timeout "$timeout_seconds" "$obj/niu_lane_tb" $plusargs > "$log" 2>&1 || status=$?
  grep -E '^lane-bench:' "$log" | sed 's/^/  /' || true
  grep '^ERROR' "$log" | head -10 | sed 's/^/  /' || true
  verdict=$(grep -E '^LANE BENCH (PASS|FAIL)$' "$log" | tail -1 || true)
  echo "lane-bench: $banks banks ${verdict:-no verdict}, exit $status, $(($(date +%s) - run_start)) s, log $log"
  if [ "$verdict" = "LANE BENCH PASS" ] && [ "$status" -eq 0 ]; then
    listed=$(awk -v banks="$banks" '$1 == banks { print $2 }' "$misses" | xargs)
    if [ -n "${LANE_BENCH_BREAK:-}" ] || [ -z "$listed" ]; then
      continue
    fi
    echo "lane-bench: $banks banks passed every case, so take $listed off $misses"
    failed="$failed $banks"
    continue
  fi

  # Accept at most the listed misses, each only below its rate bar
  if [ -z "${LANE_BENCH_BREAK:-}" ] && [ "$verdict" = "LANE BENCH FAIL" ] && check_misses "$banks" "$log"; then
    missed="$missed $banks"
    continue
  fi
  failed="$failed $banks"
done

[ -z "$failed" ] || fail "with${failed} banks after $(($(date +%s) - start)) s"
[ -z "$missed" ] || echo "lane-bench: listed misses at$missed banks, as $misses gives them"
echo "lane-bench: PASS with banks $banks_list in $(($(date +%s) - start)) s"
