#!/bin/bash
# ECO routing trials on ORFS's asap7 gcd
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-/var/cache/twinspot_build/route_exp}
threads=${THREADS:-4}
flow=/opt/orfs/flow
lefs="$flow/platforms/asap7/lef/asap7_tech_1x_201209.lef $flow/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"
fill="FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R"
results=$work/work/results/asap7/gcd/base

# Build gcd to GDS once
if [ ! -f "$results/6_final.odb" ]; then
  mkdir -p "$work"
  sed -e "s#^export SDC_FILE .*#export SDC_FILE = $flow/designs/asap7/gcd/constraint.sdc#" \
      -e "s#\$(DESIGN_HOME)/src#$flow/designs/src#" "$flow/designs/asap7/gcd/config.mk" > "$work/config.mk"
  echo "eco_route_gcd: building gcd in $work"
  make -C "$flow" DESIGN_CONFIG="$work/config.mk" WORK_HOME="$work/work" NUM_CORES="$threads" > "$work/gcd_flow.log" 2>&1
fi

# Run one trial: name, then the trial's settings
trial() {
  local name=$1
  shift
  local dir=$work/trials/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  local status=0
  env TRIAL_SOURCE="${SOURCE:-$results/6_final.odb}" TRIAL_LEFS="$lefs" TRIAL_FILL_CELLS="$fill" \
    TRIAL_THREADS="$threads" TRIAL_BEFORE="$dir/before.def" TRIAL_AFTER="$dir/after.def" \
    TECH_LEF="${lefs%% *}" SC_LEF="${lefs##* }" "$@" \
    /usr/bin/time -f "TRIAL time %e s, peak %M kB" \
    openroad -no_init -no_splash -exit "$project/scripts/eco_route_trial.tcl" > "$dir/log" 2>&1 || status=$?
  local markers
  markers=$(cat "$dir/log" "$dir"/scratch/*.log 2>/dev/null | grep -m1 "Number of violations" | awk '{print $NF}' \
              | tr -d . || true)
  if [ "$status" -ne 0 ]; then
    echo "$name: openroad stopped ($status): $(grep -m1 -E 'ERROR|Signal' "$dir/log" || echo 'no error line')"
    return
  fi
  local compare
  compare=$(python3 "$project/scripts/def_net_compare.py" "$dir/before.def" "$dir/after.def" \
              ${ALLOW:-} 2>&1 | grep -E "nets compared|by kind" | tr "\n" " " || true)
  echo "$name: first-pass markers ${markers:-none}; $compare"
}

echo "eco_route_gcd: trials in $work/trials, $threads threads"
trial eco_step_2 TRIAL_STEPS="fill grt dpl split drt"
trial route_only TRIAL_STEPS=drt
trial fill_route TRIAL_STEPS="fill drt"
trial guides_route TRIAL_STEPS="grt drt"
trial route_1_thread TRIAL_STEPS=drt TRIAL_THREADS=1
trial no_ndr TRIAL_STEPS=drt TRIAL_PRE_ROUTE="$project/tests/cases/eco_trial_ndr_off.tcl"
ALLOW=--ignore-status trial fixed_wires TRIAL_STEPS=drt TRIAL_PRE_ROUTE="$project/tests/cases/eco_trial_fixed_wires.tcl"
trial rebuilt_wires TRIAL_STEPS="" TRIAL_PRE_ROUTE="$project/tests/cases/eco_trial_drop_patches.tcl" \
  TRIAL_HOLD_SCRIPT="$project/flow/eco_route.tcl"
trial no_patches TRIAL_STEPS=drt TRIAL_PRE_ROUTE="$project/tests/cases/eco_trial_drop_patches.tcl" \
  TRIAL_HOLD_SCRIPT="$project/flow/eco_route.tcl" TRIAL_DROP_PATCHES=1
trial extracted TRIAL_STEPS="" TRIAL_PRE_ROUTE="$project/tests/cases/eco_trial_extract.tcl" \
  TRIAL_RCX_RULES="$flow/platforms/asap7/rcx_patterns.rules"
SOURCE=$results/6_final.def trial from_def TRIAL_STEPS=drt
trial held_in_database TRIAL_STEPS=drt TRIAL_PRE_ROUTE="$project/tests/cases/eco_trial_hold_in_database.tcl" \
  TRIAL_HOLD_SCRIPT="$project/flow/eco_route.tcl"
ALLOW="--allow _009_ --allow eco_net" trial held_buffer TRIAL_STEPS="fill grt dpl drt" \
  TRIAL_EDIT="$project/tests/cases/eco_trial_gcd_buffer.tcl" TRIAL_HOLD="$project/flow/eco_route.tcl"
