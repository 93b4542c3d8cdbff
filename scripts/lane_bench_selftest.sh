#!/bin/bash
# Lane bench self-test
set -euo pipefail
cd "$(dirname "$0")/.."

out=${LANE_SELFTEST_OUT:-build/lane_bench_selftest}
mkdir -p "$out"

fail() {
  echo "lane-bench-selftest: FAIL $*"
  exit 1
}

# Run the bench with one rule of the engine model broken, which must fail only the given cases
run_break() {
  local name=$1 banks=$2 failed_cases=$3
  log=$out/$name/banks_$banks.log
  echo "lane-bench-selftest: LANE_BENCH_BREAK=$name at $banks banks"
  if LANE_BENCH_OUT=$out/$name LANE_BENCH_BANKS=$banks LANE_BENCH_BREAK=$name \
       bash scripts/lane_bench.sh > "$out/$name.log" 2>&1; then
    fail "the bench passed with the $name break"
  fi
  [ -f "$log" ] || { tail -5 "$out/$name.log"; fail "no bench log $log"; }
  grep -E '^lane-bench: banks [0-9]: [0-9]+ cases passed' "$log" | sed 's/^/  /'
  local found
  found=$(sed -n 's/^lane-bench: banks [0-9] \([a-z_]*\): FAIL$/\1/p' "$log" | xargs)
  [ "$found" = "$failed_cases" ] || fail "$name: cases failed: '$found', expected '$failed_cases'"
}

# Count the ERROR lines that the break explains, and fail on any other
check_errors() {
  local name=$1 program=$2
  if ! awk "$program"' END { printf "lane-bench-selftest: %s: %d errors of the break, %d others\n", name, matched, other
                             exit !(matched > 0 && other == 0) }' name="$name" "$log"; then
    awk '/^ERROR/ { print; if (++shown == 5) exit }' "$log"
    fail "$name: the bench failed on more than the break"
  fi
  awk '/^ERROR/ { print "  " $0; if (++shown == 2) exit }' "$log"
}

all_cases="drain_pair drain_limit drain_rate drain_rings refill_head refill_queues refill_rate refill_rings drain_retry drain_retry_both drain_rings_rate refill_rings_rate"

# Expect the four-bank drain offset at two banks, so every drain beat is exactly 4 cycles late
run_break offset 2 "$all_cases"
check_errors offset '
  /^ERROR/ { if ($0 ~ /engine model: drain beat [01] of ring [0-9]+ in cycle [0-9]+, expected [0-9]+$/ \
                 && $(NF - 2) + 0 == $NF + 4) matched++; else other++ }'

# Accept the lane's error output as the first error of a case or round, then the stale flits and the late or
# missing drain beats that follow it
# A round ends at its progress line, so each round that goes wrong must show the lane's own check first.
window_errors='
  /^\[cycle [0-9]+\] banks [0-9] [a-z_]+: (from reset|delay [0-9]+:)/ { first = 1 }
  /^ERROR/ { if (first && $0 !~ /: lane error output set$/) other++
             else if ($0 ~ /: lane error output set$/ \
                      || $0 ~ /engine model: ring [0-9]+ block [0-9]+ flit [0-9]+ (belongs to queue [0-9]+|has seq [0-9]+(,| after))/ \
                      || $0 ~ /engine model: drain beat ([01] of ring [0-9]+ in cycle [0-9]+, expected [0-9]+|of ring [0-9]+, expected ring [0-9]+)$/ \
                      || $0 ~ /: queue [0-9]+ received seq [0-9]+, expected seq [0-9]+$/) matched++
             else other++
             first = 0 }'

# Send the DRAIN_GOs of three banks to a lane that refills 5 cycles apart without the limit of 3 in 16, so the
# lane finds a block still unread after its eighth cycle and sets its error output
run_break go_window 3 "drain_rate refill_rings drain_rings_rate refill_rings_rate"
check_errors go_window "$window_errors"

# Send the refill beats of three banks 2 cycles apart without the limit of 3 in 8, so a beat finds no free writer
# entry
run_break beat_window 3 "drain_limit drain_rate drain_rings refill_head refill_queues refill_rate refill_rings drain_rings_rate refill_rings_rate"
check_errors beat_window "$window_errors"

# Send the fast DRAIN_GOs of two banks 5 cycles apart without the limit of 3 in 16, more than the reader takes
# in its own and the refill writer's bank slots
run_break fast_window 2 "drain_rate refill_rate refill_rings drain_rings_rate refill_rings_rate"
check_errors fast_window "$window_errors"

# Send refill beats within 8 cycles of a fast DRAIN_GO, which the model's own check reports
# At two banks the writer then takes bank slots that the reader counts on, and the lane's error output follows.
# The model prints only its first 20 errors, so a later round may show the lane's error output first.
hold_errors='
  /^\[cycle [0-9]+\] banks [0-9] [a-z_]+: (from reset|delay [0-9]+:)/ { first = 1 }
  /^ERROR/ { if ($0 ~ /engine model: refill beat of ring [0-9]+ [0-9]+ cycles after a fast DRAIN_GO, expected at least 8$/ \
                 && $(NF - 9) + 0 < 8) matched++
             else if (first && $0 !~ /: lane error output set$/) other++
             else if ($0 ~ /: lane error output set$/ \
                      || $0 ~ /engine model: ring [0-9]+ block [0-9]+ flit [0-9]+ (belongs to queue [0-9]+|has seq [0-9]+(,| after))/ \
                      || $0 ~ /engine model: drain beat ([01] of ring [0-9]+ in cycle [0-9]+, expected [0-9]+|of ring [0-9]+, expected ring [0-9]+)$/ \
                      || $0 ~ /: queue [0-9]+ received seq [0-9]+, expected seq [0-9]+$/) matched++
             else other++
             first = 0 }'
for banks in 2 3; do
  run_break refill_hold $banks "drain_limit drain_rate drain_rings refill_head refill_rate refill_rings drain_rings_rate refill_rings_rate"
  check_errors refill_hold "$hold_errors"
done

# Take the lane as idle while it refills, so the model's check of every fast DRAIN_GO fails
for banks in 2 3; do
  run_break idle $banks "drain_limit drain_rate drain_rings refill_head refill_queues refill_rate refill_rings drain_rings_rate refill_rings_rate"
  check_errors idle '
  /^ERROR/ { if ($0 ~ /engine model: fast DRAIN_GO of ring [0-9]+ with [0-9]+ refill requests outstanding$/ \
                 && $(NF - 3) + 0 > 0) matched++; else other++ }'
done

# Expect the youngest block after a DRAIN_RETRY, so the first block drained after it is 4 flits early
run_break youngest 4 "drain_retry drain_retry_both"
check_errors youngest '
  /^ERROR/ { if ($0 ~ /engine model: ring [0-9]+ block [0-9]+ starts at seq [0-9]+, expected seq [0-9]+ after a DRAIN_RETRY$/ \
                 && $(NF - 3) + 0 == $(NF - 6) + 4) matched++; else other++ }'

# Expect a wait of 200 cycles after a DRAIN_RETRY, longer than the lane keeps, so its next request is early
run_break wait 4 "drain_retry drain_retry_both"
check_errors wait '
  /^ERROR/ { if ($0 ~ /engine model: drain request for ring [0-9]+, [0-9]+ cycles after its DRAIN_RETRY, expected at least 200$/ \
                 && $(NF - 8) + 0 >= 64) matched++; else other++ }'

echo "lane-bench-selftest: PASS, each break failed its own cases on its own check"
