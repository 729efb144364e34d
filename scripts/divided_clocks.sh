#!/usr/bin/env bash
# Divided clocks in simulation and in STA

set -uo pipefail

usage() {
  echo "usage: $0 [--rtl FILE]... [--sdc FILE] [--routed ODB SPEF [--edit FILE]] NETLIST WORK_DIR" >&2
  echo "  --rtl FILE         simulate FILE in place of the rtl/ file that declares the same module" >&2
  echo "  --sdc FILE         read FILE in STA instead of constraints/func.sdc" >&2
  echo "  --routed ODB SPEF  also simulate the clock generation cut of the routed database with its delays" >&2
  echo "  --edit FILE        change the routed database with the OpenROAD script FILE before the cut" >&2
  exit 2
}

fail() {
  echo "DIVIDED CLOCKS FAIL: $*"
  exit 1
}

project=$(realpath "$(dirname "$0")/..")
substitutes=()
sdc=$project/constraints/func.sdc
routed_odb=""
routed_spef=""
edit=""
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
    --routed)
      [ $# -ge 3 ] || usage
      routed_odb=$2
      routed_spef=$3
      shift 3
      ;;
    --edit)
      [ $# -ge 2 ] || usage
      edit=$2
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
[ -z "$edit" ] || [ -n "$routed_odb" ] || usage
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

# Simulate the routed clock generation
gate_simulation=""
if [ -n "$routed_odb" ]; then
  gate_simulation="SIMULATION FAIL: routed cut not simulated"
  kit_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
  for tool in openroad python3; do
    command -v "$tool" >/dev/null || fail "$tool not found"
  done
  for file in "$routed_odb" "$routed_spef" "$project/scripts/divided_clocks_routed.tcl" \
              "$project/scripts/sdf_cut.py" ${edit:+"$edit"}; do
    [ -r "$file" ] || fail "$file not readable"
  done
  ls "$kit_models"/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_RVT_TT_*.v >/dev/null 2>&1 \
    || fail "no ASAP7 cell models in $kit_models"
  rm -f "$work/clock_gen_cut.v" "$work/routed.sdf" "$work/routed_sta.txt" "$work/gate_simulation.txt"

  # Cut the clock generation out of the routed database, with its SDF
  echo "== clock generation cut of $routed_odb"
  [ -z "$edit" ] || echo "== database edited by $edit"
  ROUTED_ODB=$(realpath "$routed_odb") SPEF=$(realpath "$routed_spef") SDC=$sdc WORK_DIR=$work \
    EDIT=${edit:+$(realpath "$edit")} \
    timeout 1800 openroad -no_init -threads 4 -exit "$project/scripts/divided_clocks_routed.tcl" \
    > "$work/routed.log" 2>&1
  status=$?
  grep -E "^(Reading|Editing|Cut:|Wrote|clk_fe at|clk_q at|ROUTED CUT)" "$work/routed.log"
  [ $status -ne 124 ] || fail "routed cut timed out after 1800 s"
  grep -q "^ROUTED CUT DONE" "$work/routed.log" \
    || fail "routed cut ended without a result (exit $status), see $work/routed.log"

  # Take the kit's models of the cut's cells. The kit has RVT models only,
  # which serve the LVT and SLVT cells of the same name. Icarus scales the
  # SDF's delays by the models' time unit and rounds them to its precision,
  # so the models take the SDF's unit of 1 ps and a precision of 1 fs.
  echo "== cell models from $kit_models"
  {
    echo '`timescale 1ps/1fs'
    awk '/^primitive /,/^endprimitive/' "$kit_models"/asap7sc7p5t_SEQ_RVT_TT_*.v
    for master in $(awk '/^  [A-Za-z]/ && $2 ~ /^cell_/ { print $1 }' "$work/clock_gen_cut.v" | sort -u); do
      model=${master%_*}_R
      text=$(awk -v name="$model" '$1 == "module" && $2 ~ "^" name "[ (]*$" { copy = 1 } copy { print } copy && /^endmodule/ { exit }' \
        "$kit_models"/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_RVT_TT_*.v)
      [ -n "$text" ] || { echo "no model $model" >&2; exit 1; }
      echo "$text" | sed "1s/$model/$master/"
    done
  } > "$work/cell_models.v" || fail "no kit model for a cell of the cut"
  echo "models: $(grep -c '^module ' "$work/cell_models.v") cells"

  # Cut the SDF down to the cut's cells
  python3 "$project/scripts/sdf_cut.py" "$work/routed.sdf" "$work/cut_cells.txt" clock_gen \
    "$work/clock_gen_cut.sdf" || fail "SDF of the cut not written"

  echo "== compiling the routed cut"
  iverilog -g2012 -gspecify -ginterconnect -DGATE_LEVEL -o "$work/divided_clocks_gate.vvp" -s divided_clocks_tb \
    "$testbench" "$work/clock_gen_cut.v" "$work/cell_models.v" > "$work/gate_compile.log" 2>&1
  status=$?
  grep -v -E "UDP primitive already exists|Timing checks are not supported" "$work/gate_compile.log"
  [ $status -eq 0 ] || fail "iverilog compile of the routed cut failed"

  echo "== simulating the routed cut with $work/clock_gen_cut.sdf"
  timeout 600 vvp -n "$work/divided_clocks_gate.vvp" +sdf="$work/clock_gen_cut.sdf" \
    +result="$work/gate_simulation.txt" > "$work/gate_simulation.log" 2>&1
  status=$?
  cat "$work/gate_simulation.log"
  grep -q -E "SDF ERROR|VPI error" "$work/gate_simulation.log" && fail "the SDF was not applied in full"
  [ $status -ne 124 ] || fail "simulation of the routed cut timed out after 600 s"
  gate_simulation=$(grep -E "^SIMULATION (PASS|FAIL)" "$work/gate_simulation.log" | tail -1)
  [ -n "$gate_simulation" ] || fail "simulation of the routed cut ended without a result line (exit $status)"
fi

# Compare with the generated clocks in STA, also after a failed simulation
if [ -s "$work/simulation.txt" ]; then
  echo "== STA of $netlist with $sdc"
  routed_figures=()
  if [ -n "$routed_odb" ]; then
    routed_figures=(GATE_RESULT="$work/gate_simulation.txt" ROUTED_STA="$work/routed_sta.txt")
  fi
  env SIM_RESULT="$work/simulation.txt" NETLIST="$netlist" SDC="$sdc" WORK_DIR="$work" "${routed_figures[@]}" \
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
if [ -n "$routed_odb" ] && [ "$gate_simulation" != "SIMULATION PASS" ]; then
  fail "routed cut: ${gate_simulation#SIMULATION FAIL: }"
fi
if [ "$comparison" != "STA COMPARISON PASS" ]; then
  fail "${comparison#STA COMPARISON FAIL: }"
fi
echo "DIVIDED CLOCKS PASS"
