#!/usr/bin/env bash
# Plant a fault in a routed database of the build

set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ] || { [ $# -eq 3 ] && [ "$3" != "--edit" ]; }; then
  echo "usage: $0 VARIANT SCRIPT [--edit]" >&2
  echo "  SCRIPT writes FAULT_ODB (and FAULT_FLOORPLAN_ODB) from DESIGN_ODB, or with --edit" >&2
  echo "  changes the database that is read before it and written after it" >&2
  exit 2
fi
variant=$1
script=$(realpath "$2")
results=build/flow/results/asap7/twinspot_sched/$variant
[ -r "$results/6_final.odb" ] || { echo "PLANT FAIL: no $results/6_final.odb" >&2; exit 1; }

# Turn a linked results folder into a folder of links, so that the fault
# replaces a link and never writes through one into another build
if [ -L "$results" ]; then
  target=$(readlink -f "$results")
  rm "$results"
  mkdir "$results"
  for file in "$target"/*; do
    ln -s "$file" "$results/"
  done
  echo "Linked $results to the files of $target"
fi

# Write the faulty databases beside the build
fault_dir=build/faults/plant_$variant
rm -rf "$fault_dir"
mkdir -p "$fault_dir"
if [ $# -eq 3 ]; then
  printf 'read_db $::env(DESIGN_ODB)\nsource %s\nwrite_db $::env(FAULT_ODB)\n' "$script" > "$fault_dir/edit.tcl"
  script=$(realpath "$fault_dir/edit.tcl")
fi
DESIGN_ODB=$results/6_final.odb FLOORPLAN_ODB=$results/2_floorplan.odb \
  FAULT_ODB=$fault_dir/6_final.odb FAULT_FLOORPLAN_ODB=$fault_dir/2_floorplan.odb \
  openroad -no_init -threads 4 -exit "$script"

# Put them in place of the links
for name in 6_final.odb 2_floorplan.odb; do
  if [ -e "$fault_dir/$name" ]; then
    rm -f "$results/$name"
    mv "$fault_dir/$name" "$results/$name"
    echo "Planted $results/$name"
  fi
done
