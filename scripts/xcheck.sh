#!/bin/bash
# Four-state reset simulation
set -euo pipefail
cd "$(dirname "$0")/.."

out=${XCHECK_OUT:-build/xcheck}
rtl=${RTL_ROOT:-rtl}
netlists=${XCHECK_NETLISTS-build/niu_top/1_synth.v build/niu_lane/1_synth.v build/niu_engine/1_synth.v}
timeout_seconds=${XCHECK_TIMEOUT:-1800}
icg_model=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
start=$(date +%s)
failed=""

fail() {
  echo "xcheck: FAIL $*"
  exit 1
}

# Compile, then simulate and read the verdict
simulate() {
  local name=$1
  shift
  echo "xcheck: compiling the $name"
  iverilog -g2005 -s niu_xcheck_tb -o "$out/$name.vvp" tb/niu_xcheck_tb.v "$@" > "$out/${name}_compile.log" 2>&1 \
    || { grep -v 'sorry: ifnone' "$out/${name}_compile.log" | head -20; fail "compile of the $name, see $out/${name}_compile.log"; }
  echo "xcheck: simulating the $name"
  timeout "$timeout_seconds" vvp -n "$out/$name.vvp" 2>&1 | tee "$out/${name}_simulation.log" | grep --line-buffered '^xcheck:' \
    || fail "simulation of the $name did not finish in $timeout_seconds s, see $out/${name}_simulation.log"
  # Take any other simulator message as a failure
  unexpected=$(grep -v -e '^xcheck: ' -e '\$finish called at' "$out/${name}_simulation.log" | head -3 || true)
  [ -z "$unexpected" ] || fail "unexpected simulator output: $unexpected"
  if grep -q '^xcheck: PASS$' "$out/${name}_simulation.log"; then
    echo "xcheck: $name passed after $(($(date +%s) - start)) s"
  else
    echo "xcheck: $name failed after $(($(date +%s) - start)) s"
    failed="$failed $name"
  fi
}

rm -rf "$out"
mkdir -p "$out/rtl"
[ -f "$icg_model" ] || fail "missing clock gate model $icg_model"

# Copy the RTL
for dir in common macros lane engine top; do
  [ -d "$rtl/$dir" ] || fail "missing RTL folder $rtl/$dir"
  cp -r "$rtl/$dir" "$out/rtl/"
done

# Remove one control register reset for the self-test
if [ "${XCHECK_BREAK:-0}" = 1 ]; then
  slice=$out/rtl/top/niu_top_axi_slice.v
  sed -i '/^ *out_valid *<= *1.b0;/d' "$slice"
  cmp -s "$slice" "$rtl/top/niu_top_axi_slice.v" && fail "no reset of out_valid found to remove"
  echo "xcheck: reset of out_valid removed from the AXI slice"
  netlists=""
fi

# Move declarations above their first use
# Icarus refuses a name that is used above its declaration, which Yosys and
# Verilator accept, so such a declaration is moved to the top of its module
# in the copy.
rtl_files=$(ls "$out"/rtl/{common,macros,lane,engine,top}/*.v)
for attempt in $(seq 1 20); do
  if iverilog -g2005 -s niu_top -o /dev/null $rtl_files "$icg_model" > "$out/declarations.log" 2>&1; then
    break
  fi
  place=$(grep -m1 'declared here. Check for declaration after use' "$out/declarations.log" | cut -d: -f1,2 || true)
  [ -n "$place" ] || { grep -v 'sorry: ifnone' "$out/declarations.log" | head -20; fail "RTL does not compile, see $out/declarations.log"; }
  file=${place%:*}
  line=${place#*:}
  declaration=$(sed -n "${line}p" "$file")
  [[ $declaration =~ ^\ *(reg|wire|integer)\ [^=]*\;\ *$ ]] || fail "cannot move $declaration in $file"
  header_end=$(grep -n -m1 '^);' "$file" | cut -d: -f1)
  [ -n "$header_end" ] || fail "no end of the port list in $file"
  sed -i "${line}d" "$file"
  sed -i "${header_end}a\\$declaration" "$file"
  echo "xcheck: declaration moved above its use in $(basename "$file"):$line"
done

simulate "RTL" $rtl_files "$icg_model"

# Check the synthesized netlists
# The top's netlist holds the partitions as blocks, so theirs are linked in.
if [ -n "$netlists" ]; then
  mkdir -p "$out/netlist"
  copies=""
  for file in $netlists; do
    [ -f "$file" ] || fail "missing netlist $file"
    copy=$out/netlist/$(basename "$(dirname "$file")")_$(basename "$file")
    cp "$file" "$copy"
    copies="$copies $copy"
  done
  scripts/cell_models.sh "$out/netlist" > "$out/netlist/cells.log" || fail "cell models, see $out/netlist/cells.log"
  simulate "netlist" $copies "$out"/netlist/cells_{R,L,SL}.v "$rtl"/macros/*.v
fi

[ -z "$failed" ] || fail "unknown or active control outputs in the$failed"
echo "xcheck: RTL${netlists:+ and netlist} passed in $(($(date +%s) - start)) s"
