#!/usr/bin/env bash
# Divided clocks in simulation and in STA

set -uo pipefail

usage() {
  echo "usage: $0 [--rtl FILE]... [--sdc FILE] NETLIST WORK_DIR" >&2
  echo "  --rtl FILE  simulate FILE in place of the rtl/ file that declares the same module" >&2
  echo "  --sdc FILE  read FILE in STA instead of constraints/func.sdc" >&2
  exit 2
}

fail() {
  echo "DIVIDED CLOCKS FAIL: $*"
  exit 1
}

project=$(realpath "$(dirname "$0")/..")
substitutes=()
sdc=$project/constraints/func.sdc
arguments=()
while [ $# -gt 0 ]; do
  case $1 in
    --rtl)
      [ $# -ge 2 ] || usage
      substitutes+=("$2")
      shift 2
      ;;
    --sdc)
      [ $# -ge 2 ] || usage
      sdc=$2
      shift 2
      ;;
    -*)
      usage
      ;;
    *)
      arguments+=("$1")
      shift
      ;;
  esac
done
[ ${#arguments[@]} -eq 2 ] || usage
netlist=${arguments[0]}
work=${arguments[1]}

# Stop on a missing tool or input
for tool in iverilog vvp sta timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
liberty_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
testbench=$project/tb/divided_clocks_tb.sv
sta_script=$project/scripts/divided_clocks_sta.tcl
sources=("$project/rtl/clock_gen.sv" "$project/rtl/clock_gate.sv" "$project/rtl/reset_sync.sv")
for file in "$testbench" "$sta_script" "${sources[@]}" "$netlist" "$sdc" \
            "$liberty_dir/fakeregfile_64x64.lib"; do
  [ -r "$file" ] || fail "$file not readable"
done
ls "$liberty_dir"/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib* >/dev/null 2>&1 \
  || fail "no slow-corner Liberty files in $liberty_dir"
mkdir -p "$work" || fail "cannot create $work"
work=$(realpath "$work")
netlist=$(realpath "$netlist")
sdc=$(realpath "$sdc")

# Swap in any substitute modules
for substitute in "${substitutes[@]}"; do
  [ -r "$substitute" ] || fail "$substitute not readable"
  substitute=$(realpath "$substitute")
  module=$(sed -n 's/^ *module \+\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$substitute" | head -1)
  replaced=""
  for index in "${!sources[@]}"; do
    if grep -q "^ *module \+$module\b" "${sources[$index]}"; then
      replaced=${sources[$index]}
      sources[$index]=$substitute
    fi
  done
  [ -n "$replaced" ] || fail "module '$module' of $substitute is not simulated here"
  echo "== module $module from $substitute in place of ${replaced#$project/}"
done

# Simulate clock_gen
echo "== compiling clock_gen with $(iverilog -V 2>&1 | head -1)"
iverilog -g2012 -o "$work/divided_clocks.vvp" -s divided_clocks_tb "$testbench" "${sources[@]}" \
  > "$work/compile.log" 2>&1
status=$?
cat "$work/compile.log"
[ $status -eq 0 ] || fail "iverilog compile failed"

echo "== simulating"
rm -f "$work/simulation.txt"
timeout 120 vvp -n "$work/divided_clocks.vvp" +result="$work/simulation.txt" > "$work/simulation.log" 2>&1
status=$?
cat "$work/simulation.log"
[ $status -ne 124 ] || fail "simulation timed out after 120 s"
simulation=$(grep -E "^SIMULATION (PASS|FAIL)" "$work/simulation.log" | tail -1)
[ -n "$simulation" ] || fail "simulation ended without a result line (exit $status)"

# Compare with the generated clocks in STA, also after a failed simulation
if [ -s "$work/simulation.txt" ]; then
  echo "== STA of $netlist with $sdc"
  SIM_RESULT=$work/simulation.txt NETLIST=$netlist SDC=$sdc WORK_DIR=$work \
    timeout 600 sta -no_init -exit "$sta_script" > "$work/sta.log" 2>&1
  status=$?
  [ $status -ne 124 ] || fail "STA timed out after 600 s"
  comparison=$(grep -E "^STA COMPARISON (PASS|FAIL)" "$work/sta.log" | tail -1)
  if [ -z "$comparison" ]; then
    grep -v "^Warning 1212" "$work/sta.log" | tail -20
    fail "STA ended without a result line (exit $status), see $work/sta.log"
  fi
  awk '/^Reading simulation/ { started = 1 } started && !/^Warning 1212/' "$work/sta.log"
else
  comparison="STA COMPARISON FAIL: no simulation figures to compare"
fi

if [ "$simulation" != "SIMULATION PASS" ]; then
  fail "${simulation#SIMULATION FAIL: }"
fi
if [ "$comparison" != "STA COMPARISON PASS" ]; then
  fail "${comparison#STA COMPARISON FAIL: }"
fi
echo "DIVIDED CLOCKS PASS"
