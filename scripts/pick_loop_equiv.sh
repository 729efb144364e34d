#!/usr/bin/env bash
# Pick loop equivalence against the frozen RTL

set -uo pipefail

usage() {
  echo "usage: $0 [--rtl FILE]... WORK_DIR" >&2
  echo "  --rtl FILE  use FILE in place of the rtl/ file that declares the same module" >&2
  exit 2
}

fail() {
  echo "PICK-LOOP-EQUIV FAIL: $*"
  exit 1
}

project=$(realpath "$(dirname "$0")/..")
frozen=5930e33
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
for tool in yosys git timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
git -C "$project" cat-file -e "$frozen^{commit}" 2>/dev/null || fail "commit $frozen not in the repository"
mkdir -p "$work" || fail "cannot create $work"
work=$(realpath "$work")

# Check out the frozen RTL
rm -rf "$work/gold"
mkdir -p "$work/gold"
for file in $(git -C "$project" ls-tree --name-only "$frozen" rtl/); do
  git -C "$project" show "$frozen:$file" > "$work/gold/$(basename "$file")" || fail "cannot read $file at $frozen"
done
echo "== frozen RTL from commit $frozen, $(ls "$work/gold" | wc -l) files"

# Collect the new RTL, with any substitutes in place of their originals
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
  echo "== module $module from $substitute in place of ${replaced#$project/}"
done

# Put the package first
order() {
  local first=() rest=()
  for source in "$@"; do
    [[ $source == */twinspot_pkg.sv ]] && first+=("$source") || rest+=("$source")
  done
  echo "${first[@]}" "${rest[@]}"
}
gold_files=$(order "$work"/gold/*.sv)
gate_files=$(order "${sources[@]}")

# Black-box every unit but the picker and the bank timers
# Their ports become inputs and outputs of the top, with the same names on
# both sides, so the top's glue and both units are compared at every unit
# boundary and at every block output.
modules=$(sed -n 's/^ *module \+\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' $gate_files | sort -u)
blackbox_args=""
for module in $modules; do
  case $module in
    twinspot_sched|picker|bank_timing) ;;
    *) blackbox_args="$blackbox_args --blackboxed-module $module" ;;
  esac
done
echo "== compared in full: twinspot_sched (top glue), picker, bank_timing"
echo "== black boxes:" $(echo "$blackbox_args" | sed 's/--blackboxed-module //g')

# Leave out names whose meaning changed
# ready no longer holds pick_enable, and each rank flag is now one copy per
# bank group. Every copy is paired with the frozen flag instead.
cat > "$work/unmatched.txt" <<EOF
u_picker.ready
rank_act_met
rank_read_met
rank_write_met
u_picker.rank_act_met
u_picker.rank_read_met
u_picker.rank_write_met
u_bank_timing.rank_act_met
u_bank_timing.rank_read_met
u_bank_timing.rank_write_met
EOF
groups=$(sed -n 's/.*localparam int NUM_GROUPS *= *\([0-9]\+\);.*/\1/p' "$project/rtl/twinspot_pkg.sv")
[ -n "$groups" ] || fail "NUM_GROUPS not found in rtl/twinspot_pkg.sv"
pairs=""
for flag in act read write; do
  for ((group = 0; group < groups; group++)); do
    pairs="${pairs}equiv_add u_bank_timing.rank_${flag}_met_gold u_bank_timing.rank_${flag}_met_gate[$group]"$'\n'
  done
done

# Prove every matched signal, registers paired by name
# Every output of the top, the exposed unit ports included, must be matched.
# equiv_simple proves each signal over two cycles from the signals that it
# reads, and equiv_induct takes any that are left by induction. Both assume
# that paired registers start equal.
cat > "$work/equiv.ys" <<EOF
read_slang --top twinspot_sched $blackbox_args $gold_files
hierarchy -check -top twinspot_sched
proc
flatten
opt_clean
expose -evert -sep . t:*
rename twinspot_sched gold
design -stash gold_design

read_slang --top twinspot_sched $blackbox_args $gate_files
hierarchy -check -top twinspot_sched
proc
flatten
opt_clean
expose -evert -sep . t:*
rename twinspot_sched gate
design -stash gate_design

design -copy-from gold_design -as gold gold
design -copy-from gate_design -as gate gate
equiv_make -blacklist $work/unmatched.txt gold gate equiv
hierarchy -top equiv
select -assert-none equiv/o:*_gold equiv/o:*_gate
cd equiv
$pairs
cd
equiv_simple -seq 2
equiv_induct -seq 2
tee -o $work/status.txt equiv_status
equiv_status -assert
EOF
echo "== proving with $(yosys -V)"
timeout 3600 yosys -q -l "$work/equiv.log" -s "$work/equiv.ys" > /dev/null 2>&1
status=$?
[ $status -ne 124 ] || fail "yosys timed out after 3600 s"
grep -q "Found [0-9]* \$equiv cells" "$work/status.txt" 2>/dev/null \
  || fail "no equivalence status written (yosys exit $status), see $work/equiv.log"
grep -E "Found|Of those" "$work/status.txt" | sed 's/^ */   /'
grep "Unproven" "$work/status.txt" | head -10 | sed 's/^ */   /'
[ $status -eq 0 ] || fail "yosys exit $status, see $work/equiv.log"
grep -q "Equivalence successfully proven" "$work/status.txt" || fail "unproven signals, see $work/status.txt"
echo "PICK-LOOP-EQUIV PASS"
