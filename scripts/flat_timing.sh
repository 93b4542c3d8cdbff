#!/bin/bash
# Flat timing run at one corner

set -o pipefail

corner=${CORNER:-}
out_dir=${FLAT_OUT:-build/niu_top/flat_timing}
log=$out_dir/flat_timing_$corner.log
mkdir -p "$out_dir"

# Break one clock buffer in a copy of the lane netlist
# The leaf buffer's input is tied low, so its flops in every lane lose the
# clock and the run must fail on coverage.
if [ "${FLAT_BREAK:-0}" = 1 ]; then
  lane=${FLAT_NETLIST_LANE:-build/niu_lane/6_final.v}
  broken=$out_dir/niu_lane_broken.v
  log=$out_dir/flat_timing_selftest_$corner.log
  if [ ! -r "$lane" ]; then
    echo "flat timing: FAIL missing lane netlist $lane"
    exit 1
  fi
  awk '
    !done && /^ *BUF[A-Za-z0-9_]* +clkbuf_leaf_[0-9]+_core_clk/ { inside = 1; name = $2 }
    inside && sub(/\.A\([^)]*\)/, ".A(1'"'"'b0)") { inside = 0; done = 1; print "flat timing: tied the input of " name > "/dev/stderr" }
    { print }
    END { if (!done) exit 1 }
  ' "$lane" > "$broken" || { echo "flat timing: FAIL no leaf clock buffer found in $lane"; exit 1; }
  export FLAT_NETLIST_LANE=$broken
fi

# Run one corner per session
echo "flat timing: $corner, log in $log"
start=$(date +%s)
if [ "$corner" != SS ] && [ "$corner" != FF ]; then
  echo "flat timing: FAIL CORNER must be SS or FF, not '$corner'" | tee "$log"
  exit 1
fi

# Join the levels' parasitics into one flat SPEF
# Each level's file is the sign-off extraction at this corner when it
# exists, and the flow's final extraction otherwise.
level_spef() {
  local signoff=build/signoff/$1/parasitics/$corner.spef
  if [ -r "$signoff" ]; then
    echo "$signoff"
  else
    echo "build/$1/6_final.spef"
  fi
}
: > "$log"
if [ "${FLAT_NO_SPEF:-0}" != 1 ]; then
  lane_spef=${FLAT_SPEF_LANE:-$(level_spef niu_lane)}
  export FLAT_SPEF=$out_dir/niu_top_$corner.spef
  rm -f "$FLAT_SPEF"
  python3 scripts/merge_spef.py "${FLAT_SPEF_TOP:-$(level_spef niu_top)}" \
    u_lane0="$lane_spef" u_lane1="$lane_spef" u_lane2="$lane_spef" u_lane3="$lane_spef" \
    u_engine="${FLAT_SPEF_ENGINE:-$(level_spef niu_engine)}" -o "$FLAT_SPEF" 2>&1 | tee -a "$log"
  if [ "${PIPESTATUS[0]}" != 0 ]; then
    echo "flat timing: FAIL, the levels' parasitics could not be joined" | tee -a "$log"
    exit 1
  fi
fi

# Time the flat design
LEVEL=niu_top BUILD_DIR=build/niu_top LIB_DIR=${LIB_DIR:-build/lib} CORNER=$corner \
  sta -no_init -no_splash -threads "${THREADS:-2}" -exit flow/checks/flat_timing.tcl 2>&1 \
  | grep --line-buffered -v '^Warning 1212' | tee -a "$log"
status=$?
echo "flat timing: $corner took $(( $(date +%s) - start )) s"

# Pass only on the final verdict
if [ $status -eq 0 ] && grep -q "^flat timing: PASS at $corner" "$log"; then
  exit 0
fi
grep -q "^flat timing: FAIL" "$log" || echo "flat timing: FAIL, sta stopped at $corner without a verdict"
exit 1
