#!/usr/bin/env bash
# Register reload race simulation

set -uo pipefail

usage() {
  echo "usage: $0 [--rtl-dir DIR] [--rtl FILE]... WORK_DIR" >&2
  echo "  --rtl-dir DIR  read the RTL from DIR in place of rtl/" >&2
  echo "  --rtl FILE     use FILE in place of the RTL file that declares the same module" >&2
  exit 2
}

fail() {
  echo "RELOAD RACE FAIL: $*"
  exit 1
}

project=$(realpath "$(dirname "$0")/..")
rtl_dir=$project/rtl
substitutes=()
work=""
while [ $# -gt 0 ]; do
  case $1 in
    --rtl-dir)
      [ $# -ge 2 ] || usage
      rtl_dir=$2
      shift 2
      ;;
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
for tool in verilator c++ timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
testbench=$project/tb/reload_race_tb.sv
[ -r "$testbench" ] || fail "$testbench not readable"
[ -d "$rtl_dir" ] || fail "$rtl_dir is not a folder"
rtl_dir=$(realpath "$rtl_dir")
mkdir -p "$work" || fail "cannot create $work"
work=$(realpath "$work")

# Collect the crossing's modules, with any substitutes in place of their originals
# The testbench wires clock_gen and ahb_regs as twinspot_sched does, so only
# these files and the package are read.
sources=()
for name in twinspot_pkg sync_2ff reset_sync clock_gate clock_gen ahb_regs; do
  [ -r "$rtl_dir/$name.sv" ] || fail "$rtl_dir/$name.sv not readable"
  sources+=("$rtl_dir/$name.sv")
done
for substitute in "${substitutes[@]}"; do
  [ -r "$substitute" ] || fail "$substitute not readable"
  substitute=$(realpath "$substitute")
  module=$(sed -n 's/^ *\(module\|package\) \+\([A-Za-z_][A-Za-z0-9_]*\).*/\2/p' "$substitute" | head -1)
  [ -n "$module" ] || fail "no module declared in $substitute"
  replaced=""
  for index in "${!sources[@]}"; do
    if grep -qE "^ *(module|package) +$module\b" "${sources[$index]}"; then
      replaced=${sources[$index]}
      sources[$index]=$substitute
    fi
  done
  [ -n "$replaced" ] || fail "no file read by the testbench declares $module"
  echo "== $module from $substitute in place of $replaced"
done
echo "== RTL: ${sources[*]}"

# Convert the testbench and RTL to C++
echo "== verilating with $(verilator --version)"
rm -rf "$work/obj"
timeout 300 verilator --cc --exe --main --timing --timescale 1ps/100fs \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module reload_race_tb -Mdir "$work/obj" \
  "${sources[@]}" "$testbench" > "$work/verilate.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "verilator timed out after 300 s"
[ $status -eq 0 ] || { tail -20 "$work/verilate.log"; fail "verilator failed, see $work/verilate.log"; }
grep -q "%Warning" "$work/verilate.log" && grep "%Warning" "$work/verilate.log" | head -10

# Compile the model as one translation unit
# Most of the build time goes to parsing the Verilator headers, once for each
# file, so every generated file and the three runtime files are included in
# one file. -O0 keeps the compile short, and the run is short anyway.
include=$(verilator --getenv VERILATOR_ROOT)/include
runtime=("$include/verilated.cpp" "$include/verilated_timing.cpp" "$include/verilated_threads.cpp")
for file in "${runtime[@]}"; do
  [ -r "$file" ] || fail "$file not readable"
done
for file in "${runtime[@]}" "$work"/obj/Vreload_race_tb*.cpp; do
  echo "#include \"$file\""
done > "$work/obj/unity.cpp"
echo "== compiling with $(c++ --version | head -1)"
timeout 300 c++ -O0 -w -fcoroutines -faligned-new -pthread \
  -I"$work/obj" -I"$include" -I"$include/vltstd" \
  -DVERILATOR=1 -DVM_COVERAGE=0 -DVM_SC=0 -DVM_TIMING=1 -DVM_TRACE=0 -DVM_TRACE_FST=0 \
  -DVM_TRACE_VCD=0 -DVM_TRACE_SAIF=0 -DVL_TIME_CONTEXT \
  -o "$work/reload_race" "$work/obj/unity.cpp" > "$work/compile.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "compile timed out after 300 s"
[ $status -eq 0 ] || { tail -20 "$work/compile.log"; fail "compile failed, see $work/compile.log"; }

# Run
echo "== simulating"
timeout 120 "$work/reload_race" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
[ $status -ne 124 ] || fail "simulation timed out after 120 s"
last=$(grep -E "^RELOAD RACE (PASS|FAIL)" "$work/run.log" | tail -1)
[ -n "$last" ] || fail "simulation ended without a result line (exit $status)"
[ "$last" != "RELOAD RACE PASS" ] && fail "${last#RELOAD RACE FAIL: }"
[ $status -eq 0 ] || fail "simulation exited with status $status after its PASS line"
echo "RELOAD RACE PASS"
