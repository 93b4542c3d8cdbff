#!/bin/bash
# Landing checks
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

# Take every level from its own command line, not from a calling make
unset LEVEL BUILD_DIR STAGING_BANKS
passed=0
failed=0
failures=""

# Run one step in the background, its output to a log
start() {
  local name=$1
  shift
  echo "ci: start $name"
  ( "$@" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.rc" ) &
}

# Collect a step's exit status
finish() {
  local name=$1
  local rc
  rc=$(cat "build/ci/$name.rc" 2>/dev/null || echo missing)
  tail -n 3 "build/ci/$name.log" | sed "s/^/ci: $name: /"
  if [ "$rc" = "0" ]; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED (exit $rc, log build/ci/$name.log)"
  fi
}

rm -f build/ci/*.rc

# Unpack the kit's Liberty once, before the levels run side by side
make -s libs

# Check the function of every level
for level in niu_lane niu_engine niu_top; do
  start "function_$level" signoff run "signoff/$level.toml" --only lock,design,bench,mutants,coverage --out "build/signoff/ci_$level"
done

# Take the lane through global placement, hold it to the floorplan targets and judge it
start flow_lane bash -c 'make ci-flow \
  && make check-floorplan-selftest LEVEL=niu_lane CHECK_DB=build/niu_lane/ci/3_global.odb \
  && signoff run signoff/niu_lane.toml --early build/niu_lane/ci/3_global.odb --out build/signoff/ci_early_niu_lane'

# Synthesize the engine and the top, then judge their constraints
start early_engine bash -c 'make synth LEVEL=niu_engine && signoff run signoff/niu_engine.toml --early build/niu_engine/1_synth.v --out build/signoff/ci_early_niu_engine'
start early_top bash -c 'make synth LEVEL=niu_top && signoff run signoff/niu_top.toml --early build/niu_top/1_synth.v --out build/signoff/ci_early_niu_top'

# Hold the top's case analysis on partition pins to constants of the RTL
start constants bash -c 'make sdc-constants && make sdc-constants-selftest'

# Run the white-box bench and its self-test
start whitebox bash -c 'make whitebox && make whitebox-selftest'

# Run the lane bench at every legal bank count
start lane_bench make lane-bench STAGING_BANKS="2 3 4"

wait

for name in function_niu_lane function_niu_engine function_niu_top flow_lane early_engine early_top constants whitebox lane_bench; do
  finish "$name"
done

echo "ci:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
