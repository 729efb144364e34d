include = "signoff/twinspot_sched.limits.toml"
name = "twinspot_sched-1.3"
design = "design.json"
patience = 4

# Flow variant and the database to judge
[vars]
variant = "rel13b"
final = "6_final"

[files]
synth = "build/flow/results/asap7/twinspot_sched/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/twinspot_sched/$variant/$final.odb"
gds = "build/flow/results/asap7/twinspot_sched/$variant/6_final.gds"

# Unused port bits
[[allow]]
what = "constant_output"
names = ["dfi_address_p0[11]", "dfi_address_p0[12]", "dfi_address_p0[13]"]
reason = "CA11 to CA13 of a command's first cycle carry the chip ID, which is 0 for the single-die DRAM of this subchannel"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "every register access completes with OKAY, so HRESP is tied low"

[[allow]]
what = "unread_input"
names = ["req_addr[29]", "req_addr[3*]"]
reason = "the bank mapping uses address bits 28 to 0, and the fabric selects the channel with the upper bits before the request arrives"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "registers are 32-bit words accessed as words, and a transfer is taken on HTRANS[1] alone (NONSEQ or SEQ)"

# Scan
# The flow swaps every flop for a scan flop, stitches the chains after
# placement and wires the leaf clock gates' test enables to scan_en. The RTL
# has the scan ports, with scan_out tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and the clock gates' test enables are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next, so that shift holds across trees"

# Unused DFI phases
[[allow]]
what = "constant_output"
names = ["dfi_cs_n_p1", "dfi_cs_n_p2", "dfi_cs_n_p3", "dfi_address_p2", "dfi_address_p3"]
reason = "every command starts in phase 0 and takes at most phases 0 and 1, so CS_n stays high and the address idle in the other phases"

# Queue and rank RAMs, with the project's own simulation model
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Divider sync comes from the PHY side on clk_mc and takes the DFI budget
[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 0.72]

# Scan shift ports, half of the 10 ns shift period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports in functional use: half a clk_mc period each way
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# Resets
# Each raw reset reaches only the two-flop synchronizers of the domains it
# clears, and every register resets synchronously behind them.
[[crossing]]
scheme = "reset"
from = ["rst_mc_n"]
to = ["u_clock_gen.u_mc_reset_sync.stage"]
modes = ["func"]
reason = "rst_mc_n is asserted asynchronously at its port and enters clk_mc through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fe_n"]
to = ["u_clock_gen.u_fe_reset_mc_sync.stage"]
modes = ["func"]
reason = "rst_fe_n is asserted asynchronously at its port and enters through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_q_n"]
to = ["u_clock_gen.u_q_reset_sync.stage"]
modes = ["func"]
reason = "rst_q_n is asserted asynchronously at its port and enters clk_q through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_clock_gen.u_h_reset_sync.stage"]
modes = ["func"]
reason = "hresetn is asserted asynchronously at its port and enters hclk through a two-flop synchronizer"

# hclk handshakes
# Copy and snapshot requests go one way and their acknowledges and the
# domains' alive flags the other, each through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.mc_copy_ack", "u_ahb_regs.mc_copy_request", "u_ahb_regs.mc_snapshot_ack", "u_ahb_regs.mc_snapshot_request", "u_ahb_regs.mc_want_copy", "u_ahb_regs.mc_alive", "u_ahb_regs.q_copy_ack", "u_ahb_regs.q_copy_request", "u_ahb_regs.q_snapshot_ack", "u_ahb_regs.q_snapshot_request", "u_ahb_regs.q_want_copy", "u_rank_engine.read_valid"]
reason = "level handshakes between hclk and the clk_mc and clk_q sides of the configuration copy and the status snapshot, each bit on its own two-flop synchronizer"

# Configuration and status data
# The data is held while a handshake is open, and the receiving side loads
# it only on the synchronized request or acknowledge.
[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.timing_regs", "u_ahb_regs.rank_regs"]
to = ["timing_cfg", "rank_cfg", "u_rank_engine.fr_fcfs_now"]
reason = "configuration copies, held in hclk until the synchronized acknowledge, loaded on the synchronized copy request"

# The fallback bit reaches the rank registers in the cycle the shadow takes
# it, through the same copy select as the shadow
[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.rank_regs"]
to = ["rank_vec", "rank_changing"]
reason = "RANK_CTRL.fr_fcfs is held in hclk until the synchronized acknowledge and selected into the clk_q rank registers only on the synchronized copy request, in the cycle the shadow loads it"

[[crossing]]
scheme = "qualified"
from = ["timing_cfg", "rank_cfg", "u_rank_engine.fr_fcfs_now", "u_ahb_regs.mc_hold", "u_ahb_regs.q_hold_valid", "u_ahb_regs.q_hold_quanta"]
to = ["u_ahb_regs.timing_regs", "u_ahb_regs.rank_regs", "u_ahb_regs.mc_status", "u_ahb_regs.q_status_valid", "u_ahb_regs.q_status_quanta"]
reason = "snapshots of the shadows and the status, loaded in hclk on the synchronized acknowledge and held on the clk_mc and clk_q side until the request has closed, through a reset of that side too"

# Faults of the own checks
# Each plants the bad input that its check was first seen to fail on. The
# routed ones copy the ECO variant's database in the build before damaging
# it, and read the routed parasitics, so they run only for a release.
[[fault]]
name = "four_state_phase_no_reset"
patch = "tests/faults/clock_gen_phase_no_reset.patch"
command = "make four-state"
says = "FOUR-STATE FAIL"

[[fault]]
name = "reload_race_snapshot_cleared"
patch = "tests/faults/ahb_regs_snapshot_cleared.patch"
command = "make reload-race"
says = "RELOAD RACE FAIL"

[[fault]]
name = "divided_clocks_gate_no_latch"
patch = "tests/faults/clock_gate_no_latch.patch"
command = "scripts/divided_clocks.sh build/flow/results/asap7/twinspot_sched/$variant/1_2_yosys.v build/faults/divided_clocks_rtl"
says = "DIVIDED CLOCKS FAIL"

[[fault]]
name = "divided_clocks_fe_edges_1_3_5"
patch = "tests/faults/func_fe_edges_1_3_5.patch"
command = "scripts/divided_clocks.sh build/flow/results/asap7/twinspot_sched/$variant/1_2_yosys.v build/faults/divided_clocks_rtl"
says = "DIVIDED CLOCKS FAIL"

[[fault]]
name = "divided_clocks_routed_enable_inverted"
build = "tests/cases/plant_routed_fault.sh $variant tests/cases/routed_fe_enable_inverted.tcl --edit"
command = "make FLOW_VARIANT=$variant divided-clocks"
says = "DIVIDED CLOCKS FAIL: routed cut"
needs = ["build/flow/results/asap7/twinspot_sched/$variant/6_final.spef", "build/flow/results/asap7/twinspot_sched/$variant/1_2_yosys.v"]
release = true

[[fault]]
name = "divided_clocks_routed_q_on_fe_enable"
build = "tests/cases/plant_routed_fault.sh $variant tests/cases/routed_q_gate_on_fe_enable.tcl --edit"
command = "make FLOW_VARIANT=$variant divided-clocks"
says = "DIVIDED CLOCKS FAIL: routed cut"
needs = ["build/flow/results/asap7/twinspot_sched/$variant/6_final.spef", "build/flow/results/asap7/twinspot_sched/$variant/1_2_yosys.v"]
release = true

[[fault]]
name = "slvt_share_30_percent"
build = "tests/cases/plant_routed_fault.sh $variant tests/cases/slvt_fault.tcl"
command = "make FLOW_VARIANT=$variant slvt-share"
says = "SLVT SHARE FAIL"
release = true

[[fault]]
name = "utilization_turned_die"
build = "tests/cases/plant_routed_fault.sh $variant tests/cases/utilization_fault.tcl"
command = "make FLOW_VARIANT=$variant utilization"
says = "UTILIZATION FAIL"
needs = ["build/flow/results/asap7/twinspot_sched/$variant/2_floorplan.odb"]
release = true

[[fault]]
name = "crossing_false_path"
patch = "tests/faults/crossing_false_path.patch"
command = "make FLOW_VARIANT=$variant crossing-report"
says = "CROSSING REPORT FAIL"
needs = ["build/flow/results/asap7/twinspot_sched/$variant/6_final.spef"]
release = true

[[fault]]
name = "crossing_multicycle"
patch = "tests/faults/crossing_multicycle.patch"
command = "make FLOW_VARIANT=$variant crossing-report"
says = "CROSSING REPORT FAIL"
needs = ["build/flow/results/asap7/twinspot_sched/$variant/6_final.spef"]
release = true

# Hand-off views
# make handoff writes them from the judged database into the build folder,
# and make handoff-update copies the text views into handoff/ for a commit.
[[rebuilt]]
committed = "handoff/twinspot_sched.lef"
built = "build/handoff/$variant/twinspot_sched.lef"

[[rebuilt]]
committed = "handoff/twinspot_sched_*.lib"
built = "build/handoff/$variant/twinspot_sched_*.lib"

[[rebuilt]]
committed = "handoff/twinspot_sched_*.sdc"
built = "build/handoff/$variant/twinspot_sched_*.sdc"

[[rebuilt]]
committed = "handoff/twinspot_sched.v.gz"
built = "build/handoff/$variant/twinspot_sched.v.gz"

[[rebuilt]]
committed = "handoff/crossing_report.txt"
built = "build/handoff/$variant/crossing_report.txt"

[[rebuilt]]
committed = "handoff/MANIFEST.rst"
built = "build/handoff/$variant/MANIFEST.rst"

[[rebuilt]]
committed = "handoff/twinspot_sched_scan_chains.rst"
built = "build/handoff/$variant/twinspot_sched_scan_chains.rst"
