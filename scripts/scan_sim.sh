#!/usr/bin/env bash
# Scan shift simulation of the placed netlist

set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 PLACED_ODB CHAIN_FILE WORK_DIR" >&2
  exit 2
fi
odb=$(realpath "$1")
chains=$(realpath "$2")
work=$3
project=$(realpath "$(dirname "$0")/..")
liberty_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM

# Stop on a missing tool or input
for tool in openroad yosys verilator make; do
  command -v "$tool" >/dev/null || { echo "SCAN SHIFT FAIL: $tool not found" >&2; exit 1; }
done
for file in "$odb" "$chains" "$project/tests/cases/scan_shift_tb.sv" "$project/rtl/fakeregfile_64x64.sv"; do
  [ -r "$file" ] || { echo "SCAN SHIFT FAIL: $file not readable" >&2; exit 1; }
done
mkdir -p "$work"
work=$(realpath "$work")

# Write the netlist of the placed design
echo "== netlist from $odb"
cat > "$work/netlist.tcl" <<EOF
read_db $odb
write_verilog $work/netlist.v
EOF
openroad -no_init -exit "$work/netlist.tcl" > "$work/netlist.log" 2>&1 \
  || { tail "$work/netlist.log"; echo "SCAN SHIFT FAIL: netlist not written" >&2; exit 1; }

# Build cell models from the slow-corner Liberty functions. Yosys leaves out
# the clock gates, whose function is a state table, so their model is written
# here as a latch on the low phase. Tap, decap and filler cells get an empty
# module.
echo "== cell models from $liberty_dir"
libraries=$(ls "$liberty_dir"/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_{L,R,SL}VT_SS_nldm_*.lib* 2>/dev/null || true)
[ -n "$libraries" ] || { echo "SCAN SHIFT FAIL: no Liberty files in $liberty_dir" >&2; exit 1; }
{
  for library in $libraries; do
    echo "read_liberty -ignore_miss_func $library"
  done
  echo "write_verilog -noattr $work/cells.v"
} > "$work/cells.ys"
yosys -q -s "$work/cells.ys" > "$work/cells.log" 2>&1 \
  || { tail "$work/cells.log"; echo "SCAN SHIFT FAIL: cell models not built" >&2; exit 1; }

{
  echo "// Clock gate and physical cell models, written by scripts/scan_sim.sh"
  for gate in $(grep -o '^ *ICG[A-Za-z0-9_]*' "$work/netlist.v" | sort -u); do
    cat <<EOF
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
  done
  for tap in $(grep -oE "^ *(TAPCELL|DECAP|FILLER)[A-Za-z0-9_]*" "$work/netlist.v" | sort -u); do
    echo "module $tap; endmodule"
  done
} > "$work/clock_gates.v"

# Take the chain lengths from the chain description
echo "== chains from $chains"
lengths=$(awk '$1 == "chain" { printf "%s%s", (n++ ? ", " : ""), $6 }' "$chains")
[ "$(awk '$1 == "chain"' "$chains" | wc -l)" -eq 8 ] \
  || { echo "SCAN SHIFT FAIL: $chains does not describe 8 chains" >&2; exit 1; }
echo "localparam int CHAIN_FLOPS [8] = '{$lengths};" > "$work/scan_chains.svh"
echo "chain lengths: $lengths"

# Build and run the testbench
echo "== verilator build in $work/obj"
verilator --binary --timing -j 3 --build-jobs 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift -I"$work" \
  "$work/cells.v" "$work/clock_gates.v" "$project/rtl/fakeregfile_64x64.sv" \
  "$work/netlist.v" "$project/tests/cases/scan_shift_tb.sv" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "SCAN SHIFT FAIL: testbench not built" >&2; exit 1; }

echo "== shifting"
"$work/obj/scan_shift" | tee "$work/run.log"
grep -q "^SCAN SHIFT PASS" "$work/run.log" || { echo "SCAN SHIFT FAIL: no pass line" >&2; exit 1; }
