#!/usr/bin/env bash
# Four-state reset simulation of the RTL

set -uo pipefail

usage() {
  echo "usage: $0 [--rtl FILE]... WORK_DIR" >&2
  echo "  --rtl FILE  use FILE in place of the rtl/ file that declares the same module" >&2
  exit 2
}

fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

project=$(realpath "$(dirname "$0")/..")
substitutes=()
work=""
while [ $# -gt 0 ]; do
  case $1 in
    --rtl)
      [ $# -ge 2 ] || usage
      substitutes+=("$2")
      shift 2
      ;;
    -*)
      usage
      ;;
    *)
      [ -z "$work" ] || usage
      work=$1
      shift
      ;;
  esac
done
[ -n "$work" ] || usage

# Stop on a missing tool or input
for tool in yosys iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
testbench=$project/tb/four_state_tb.sv
regfile=$project/rtl/fakeregfile_64x64.sv
for file in "$testbench" "$regfile" "$project/rtl/twinspot_pkg.sv" "$project/rtl/twinspot_sched.sv"; do
  [ -r "$file" ] || fail "$file not readable"
done
mkdir -p "$work" || fail "cannot create $work"
work=$(realpath "$work")

# Collect the RTL, with any substitutes in place of their originals
mapfile -t sources < <(ls "$project"/rtl/*.sv)
for substitute in "${substitutes[@]}"; do
  [ -r "$substitute" ] || fail "$substitute not readable"
  substitute=$(realpath "$substitute")
  module=$(sed -n 's/^ *module \+\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$substitute" | head -1)
  [ -n "$module" ] || fail "no module declared in $substitute"
  replaced=""
  for index in "${!sources[@]}"; do
    if grep -q "^ *module \+$module\b" "${sources[$index]}"; then
      replaced=${sources[$index]}
      sources[$index]=$substitute
    fi
  done
  [ -n "$replaced" ] || fail "no file in rtl/ declares module $module"
  [ "$replaced" != "$regfile" ] || fail "the register-file model is read as it is and cannot be replaced"
  echo "== module $module from $substitute in place of ${replaced#$project/}"
done

# Put the package first and leave the register-file model to Icarus
ordered=()
for source in "${sources[@]}"; do
  [[ $source == */twinspot_pkg.sv ]] && ordered=("$source" "${ordered[@]}") || ordered+=("$source")
done
model=$regfile
for source in "${ordered[@]}"; do
  grep -q "^ *module \+fakeregfile_64x64\b" "$source" && model=$source
done

# Convert the RTL to plain Verilog
# Icarus cannot elaborate the package's struct parameters or the function
# calls used as array indices, so slang elaborates the design and yosys
# writes it back without optimization. Flops and latches stay as written,
# with no initial value. Each if and ?: becomes a multiplexer, which turns
# an unknown select into X instead of taking the else branch.
echo "== converting the RTL with yosys read_slang"
{
  echo "read_slang --top twinspot_sched --blackboxed-module fakeregfile_64x64 ${ordered[*]}"
  echo "hierarchy -top twinspot_sched"
  echo "proc"
  echo "simplemap t:\$bwmux"
  echo "tee -o $work/design_cells.txt stat"
  echo "write_verilog -noattr $work/design_raw.v"
} > "$work/convert.ys"
yosys -q -s "$work/convert.ys" > "$work/convert.log" 2>&1 \
  || { tail -20 "$work/convert.log"; fail "yosys conversion failed, see $work/convert.log"; }
grep -q "^module twinspot_sched" "$work/design_raw.v" || fail "no twinspot_sched in the converted netlist"
if grep -qE "^ *initial\b" "$work/design_raw.v"; then
  fail "the converted netlist sets initial values"
fi
{
  echo "// Written by scripts/four_state_sim.sh from the RTL with yosys read_slang"
  echo '`timescale 1ps / 100fs'
  cat "$work/design_raw.v"
} > "$work/design.v"
grep -E '^ +[0-9]+ +(cells|\$dff|\$dlatch|fakeregfile_64x64)$' "$work/design_cells.txt" | sed 's/^ */   /'

# Compile with the register-file model
echo "== compiling with $(iverilog -V 2>&1 | head -1)"
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
  "$testbench" "$work/design.v" "$model" > "$work/compile.log" 2>&1
status=$?
grep -v "sorry: constant selects in always_\* processes" "$work/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog compile failed, see $work/compile.log"

# Run, without random initialization
echo "== simulating"
timeout 300 vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
[ $status -ne 124 ] || fail "simulation timed out after 300 s"
last=$(grep -E "^FOUR-STATE (PASS|FAIL)" "$work/run.log" | tail -1)
[ -n "$last" ] || fail "simulation ended without a result line (exit $status)"
[ "$last" = "FOUR-STATE PASS" ] && [ $status -eq 0 ] || exit 1
