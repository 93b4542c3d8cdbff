#!/bin/bash
# Scan shift simulation
set -euo pipefail
cd "$(dirname "$0")/.."

level=${LEVEL:?LEVEL must name niu_lane, niu_engine or niu_top}
out=${SCAN_OUT:-build/$level/scan_shift}
timeout_seconds=${SCAN_TIMEOUT:-3600}
start=$(date +%s)

fail() {
  echo "scan: FAIL $*"
  exit 1
}

# Pick the database of a level, routed if there is one
level_db() {
  if [ -f "build/$1/6_final.odb" ]; then
    echo "build/$1/6_final.odb"
  else
    echo "build/$1/3_place.odb"
  fi
}

case $level in
  niu_lane|niu_engine) parts="" ;;
  niu_top) parts="niu_lane niu_engine" ;;
  *) fail "unknown level $level" ;;
esac

rm -rf "$out"
mkdir -p "$out"

# Copy each database and its chain report
# The flow may rewrite a database while this runs, so only copies are read.
for name in $level $parts; do
  case $name in
    "$level") db=${SCAN_DB:-$(level_db "$name")} ;;
    niu_lane) db=${SCAN_LANE_DB:-$(level_db "$name")} ;;
    niu_engine) db=${SCAN_ENGINE_DB:-$(level_db "$name")} ;;
  esac
  report=$(dirname "$db")/reports/scan_chains.txt
  [ -f "$db" ] || fail "missing database $db"
  [ -f "$report" ] || fail "missing chain report $report"
  cp "$db" "$out/$name.odb"
  cp "$report" "$out/${name}_chains.txt"
  echo "scan: $name from $db"
done

# Write the netlists
for name in $level $parts; do
  NETLIST_DB=$out/$name.odb NETLIST_OUT=$out/$name.v \
    openroad -no_init -no_splash -threads 1 -exit scripts/write_netlist.tcl \
    > "$out/${name}_netlist.log" 2>&1 || fail "netlist of $name not written, see $out/${name}_netlist.log"
  grep -q "^module $name " "$out/$name.v" || fail "netlist of $name has no module $name"
  echo "scan: $name netlist has $(grep -cE '^ [A-Za-z0-9_]+ +[^ ]+ \(' "$out/$name.v") cells"
done

# Read the expected chain lengths
# The top's chains 0 to 15 pass through the lanes (four each) and 16 to 19
# through the engine, so their lengths come from the partitions' reports.
declare -A expected
read_report() {
  local file=$1 offset=$2 line
  while IFS= read -r line; do
    [ -n "$line" ] || continue
    if [[ $line =~ ^chain\ +([0-9]+)\ +([a-z_]+)\ +([0-9]+)\ flops ]]; then
      expected[$((BASH_REMATCH[1] + offset))]=${BASH_REMATCH[3]}
    else
      fail "unparsed line in $file: $line"
    fi
  done < "$file"
}
if [ "$level" = niu_top ]; then
  for lane in 0 1 2 3; do
    read_report "$out/niu_lane_chains.txt" $((4 * lane))
  done
  read_report "$out/niu_engine_chains.txt" 16
fi
read_report "$out/${level}_chains.txt" 0

width=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;/\1/p' "$out/$level.v")
[ -n "$width" ] || fail "no scan_in bus in the $level netlist"
chains=$((width + 1))
longest=0
for ((chain = 0; chain < chains; chain++)); do
  [ -n "${expected[$chain]:-}" ] || fail "chain $chain is missing from the chain reports"
  longest=$((expected[$chain] > longest ? expected[$chain] : longest))
done
[ ${#expected[@]} -eq $chains ] || fail "the chain reports list ${#expected[@]} chains, the netlist has $chains"

# Break one chain for the self-test
# The SI pin of the middle scan flop of the level is tied low.
if [ "${SCAN_BREAK:-0}" = 1 ]; then
  flops=$(grep -c '^ SDFH' "$out/$level.v")
  awk -v target=$((flops / 2)) '
    /^ SDFH/ { count++; if (count == target) { inside = 1; name = $2 } }
    inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); inside = 0; print name > "/dev/stderr" }
    { print }
  ' "$out/$level.v" > "$out/$level.broken.v" 2> "$out/broken_flop.txt"
  [ -s "$out/broken_flop.txt" ] || fail "no scan flop found to break"
  mv "$out/$level.broken.v" "$out/$level.v"
  echo "scan: SI of flop $(cat "$out/broken_flop.txt") tied low"
fi

# Make the cell models for every threshold voltage
scripts/cell_models.sh "$out" > "$out/cells.log" || fail "cell models, see $out/cells.log"

# Compile
defines="-DSCAN_CHAINS=$chains -DSCAN_CYCLES=$((longest + 128)) -DSCAN_DESIGN=$level"
if [ "$level" = niu_top ]; then
  defines="$defines -DSCAN_TOP"
fi
sources="scripts/scan_shift_tb.v"
for name in $level $parts; do
  sources="$sources $out/$name.v"
done
echo "scan: compiling with Icarus Verilog"
# Icarus skips the edge-sensitive ifnone paths of the kit's specify blocks
# and says so for each, which is harmless because timing is not simulated.
iverilog -g2012 $defines -s scan_shift_tb -o "$out/scan_shift.vvp" $sources \
  "$out/cells_R.v" "$out/cells_L.v" "$out/cells_SL.v" rtl/macros/*.v \
  > "$out/compile.log" 2>&1 || { grep -v 'sorry: ifnone' "$out/compile.log" | head -20; fail "compile, see $out/compile.log"; }
echo "scan: compiled in $(($(date +%s) - start)) s"

# Simulate
timeout "$timeout_seconds" vvp -n "$out/scan_shift.vvp" 2>&1 | tee "$out/simulation.log" | grep --line-buffered '^scan:' \
  || fail "simulation did not finish in $timeout_seconds s or stopped, see $out/simulation.log"
grep -q '^scan: simulation done' "$out/simulation.log" || fail "simulation stopped early, see $out/simulation.log"

# Take any other simulator message as a failure
unexpected=$(grep -v -e '^scan: ' -e '\$finish called at' "$out/simulation.log" | head -3 || true)
[ -z "$unexpected" ] || fail "unexpected simulator output: $unexpected"

# Compare each chain with the report
passed=0
failed=0
flops=0
printf 'scan: %-6s %9s %7s %s\n' chain expected found result
for ((chain = 0; chain < chains; chain++)); do
  line=$(grep "^scan: chain $chain length " "$out/simulation.log" || true)
  found=none
  result=FAIL
  if [[ $line =~ length\ ([0-9]+)\ checked\ ([0-9]+)\ wrong\ ([0-9]+)\ unknown\ ([0-9]+)$ ]]; then
    found=${BASH_REMATCH[1]}
    if [ "$found" -ne "${expected[$chain]}" ]; then
      result="FAIL (length)"
    elif [ "${BASH_REMATCH[3]}" -ne 0 ] || [ "${BASH_REMATCH[4]}" -ne 0 ]; then
      result="FAIL (${BASH_REMATCH[3]} wrong and ${BASH_REMATCH[4]} unknown of ${BASH_REMATCH[2]} bits)"
    else
      result=pass
    fi
  elif [[ ! $line =~ length\ none$ ]]; then
    result="FAIL (no result)"
  fi
  printf 'scan: %-6s %9s %7s %s\n' "$chain" "${expected[$chain]}" "$found" "$result"
  if [ "$result" = pass ]; then
    passed=$((passed + 1))
    flops=$((flops + found))
  else
    failed=$((failed + 1))
  fi
done

echo "scan: $level $passed of $chains chains passed, $flops flops, $(($(date +%s) - start)) s"
[ $failed -eq 0 ] || fail "$failed of $chains chains of $level"
