# Twinspot-SCHED

Twinspot-SCHED is the fairness-aware DRAM command scheduler of one DDR5-7200 subchannel, built in ASAP7 at 900 MHz. It takes 64-byte requests from the home agent on a credit-based port, holds them per bank in eight two-clock queue RAMs and 32 bank windows, and issues one DDR5 command per `clk_mc` cycle on a 1:4 DFI command interface. Requests are ordered by source rank, then row hit, then age, as in Thread Cluster Memory Scheduling, and the ranking is agreed among sixteen schedulers over a ring. The block is one flat level with ten fakeregfile_64x64 macros.

![Routed layout, run rel13b_eco](doc/images/layout.png)

Routed layout of run `rel13b_eco` (release 1.3) from the flow's final report: the ten register files are the blocks along the north edge (queue RAMs) and on the west edge (rank RAMs), with the M5 to M9 power grid over the whole block. `doc/images/placement.png` shows the routed cells by unit, made by `make pictures`; how each cell is attributed to its unit is in `runs/full_pass_f3.rst`.

## Release 1.3

Release 1.3 is the RTL of release 1.2 (commit e80cda9) laid out by the flow in an outline sized for it at the required 54% starting utilization, 187.164 x 134.460 um (run `rel13b`), and closed by the timing ECO (run `rel13b_eco`). The pins by edge, the floorplan rules and the constraints are release 1.2's. The power grid has M7 straps of each net every 5.4 um, so that straps of both nets run over every register file. The ECO moves one register clock pin, `fe_req_rst`'s, from a tree net onto a leaf net.

On run `rel13b_eco`, `signoff run signoff/twinspot_sched.toml -D variant=rel13b_eco --record` gives **SIGNOFF PASS** with 30 checks passed, in both modes at every corner: setup +22.1 ps (`func`, slow corner), hold +3.3 ps (`shift`, fast corner, `ring_in_data[49]` into a rank RAM, an estimate because the register files have typical views only), IR drop 2.07%, 69.3 mW, `rebuilt` 17 of 17 with the new views in `handoff/`, and the four faults that run without `--release` caught. With `--release` (commit 8d98c46) it gives **SIGNOFF PASS** with 31 checks passed: all ten faults caught and the 20 items of the record equal. `make checks` passes every own check, among them `utilization` at 54.00% of the floorplan, and `make fr-fcfs-mutants` caught 15 of 15 on the release 1.2 RTL. `make handoff-check` passes every view (the models within 2.05 ps of the flat block or pessimistic) and `make handoff-faults` sees every check fail on each of its ten bad inputs (`doc/handoff.rst`).

One `make signoff FLOW_VARIANT=rel13b NUM_CORES=12 RECORD=1 RELEASE=1` in a clean clone of commit a898564 rebuilt the release from synthesis in 3 h 25 min: the routed layout, the GDS, the SPEF and every committed view came out equal byte for byte, both sign-off runs gave SIGNOFF PASS, `runs/signoff.csv` stayed unchanged, and every own check passed. Since then the tree step has a clock pin guard (`make clock-pin-faults`), which leaves the tree database of run `rel13b` unchanged, and the bench has a refresh phase that catches control mutant 99, so 18 of 20 control mutants are caught. On commit 3654ce4, which holds both, `signoff run ... -D variant=rel13b_eco --release` over the rebuild gives **SIGNOFF PASS** with 31 checks.

The record of the runs, including the first layout in this outline (run `rel13_eco`, which failed sign-off on IR drop alone), is `runs/release_1.3.rst`. Earlier ECOs that this layout does not need stay in the tree, outside the build and CI: the release 1.1 functional ECO in `eco/`, which runs at commit 5328439 (`eco/README.rst`), and the hold pin list of release 1.2's ECO, which runs at commit 453cd84.

## Release 1.2

Release 1.2 contains release 1.1's `RANK_CTRL.fr_fcfs` and four mends:

| Area | Release 1.2 |
|---|---|
| RD and WR encoding | CA10 (AP) high in the second cycle, so no column command closes its row (JEDEC DDR5 SDRAM standard, section 4.1) |
| Refresh debt | Counted to 63 per bank set instead of 7 (Twinspot-SCHED interface specification, "Refresh") |
| Picker | The command class is taken from the current ready terms, a masked bank enters the priority matrix as empty, and a refresh command waits one cycle for a legal RD or WR |
| Configuration snapshot | A domain reset no longer changes the shadow or the held status that `hclk` samples while a snapshot request is open |
| Register file checks | Setup and hold checks of the register files carry a 10% derate (`-cell_check 1.10`) in both modes, as their arcs do |

Each mend has a test that fails on the RTL before it and passes after it (`tb/test_plan.rst`, section "Faults of the release 1.2 mends", and `make reload-race`). The sustained rate is now exactly 2.0000 cycles per column (8,000 columns in the 16,000-cycle window), printed with four decimals, where release 1.1 gave 2.0020. The interface specification and the plan describe this RTL, and `runs/release_1.2.rst` records the faults and their tests.

## Release 1.1

Release 1.1 adds `RANK_CTRL.fr_fcfs` (bit 1), a software switch that turns the ranking off so that a channel can fall back to plain FR-FCFS (row hit first, then oldest, then lower bank index). With the bit at 0 the block behaves exactly as release 1.0.1. The interface specification gives the rules (section "FR-FCFS fallback"), and the release notes (`doc/release_notes.rst`) what changed.

Release 1.1 was made as a functional ECO on release 1.0.1's routed database, variant `rel11`, up to commit 5328439: there `rtl/` and `flow/` rebuilt release 1.0.1, the change lived as patches in `eco/`, and `make signoff` built the base (held to release 1.0.1's GDS checksum), the ECO, the views, both sign-off runs and the own checks.

The ECO (run `rel11`) adds 468 cells among the rank engine's and in the AHB registers, removes five gates of the old read path of `ahb_hrdata[1]`, and routes 927 nets again with every other net held: the 892 nets of the patch, 5 held nets that crossed the new scan flops and 30 held nets that the router's markers named. Every other cell keeps its place and every other net its wiring, as a net-by-net comparison of the DEF shows. The two new scan registers went into the shortest chain of their clock set, so the seven `clk_mc` chains are now equal (1,497 flops) and the `hclk` chain has 227. The worst slack through the ECO's cells is +1,556.8 ps for setup and +9.2 ps for hold in `func`, +3,965.9 ps and +124.4 ps in `shift` (`make eco-touched-slack` on the flow's parasitics). On run `rel11`, `signoff run signoff/twinspot_sched_eco.toml --record` (commit c795fb9) gives **SIGNOFF PASS** with 31 checks passed: `[frozen]` against the rebuilt 1.0.1 database (468 cells added, 5 removed, none moved, 932 nets routed again), `equiv` against the new synthesis, `rtl` against the patched RTL, setup +24.5 ps, hold +4.4 ps, IR drop 2.56% and 69.6 mW. With `--release` (commit c0129d6) it gives SIGNOFF PASS with 32 checks, all nine faults caught and the record equal. `make checks` passes every own check on it and `make eco-mutants` catches all 15 mutants of the change. **The release run repeats it from a clean checkout:** on a fresh clone of commit bead45b with an empty build folder, one `make signoff NUM_CORES=12 RECORD=1 RELEASE=1` rebuilt release 1.0.1 (80 min, `BASE CHECKSUM PASS`), synthesized the new RTL (4 min), made the ECO (27 min), the views (16 min, every committed view equal byte for byte), and gave **SIGNOFF PASS** in the recording run (31 checks, 21 min, `runs/signoff.csv` unchanged) and with `--release` (32 checks, `rebuilt` 17 of 17, faults 9 of 9, record 20 of 20, 22 min); `make checks` with `eco-mutants` then passed (16 min). The whole command took 3 h 5 min with exit status 0, and each stage's time is in `runs/release_1.1.rst`. On that run's views, `make FLOW_VARIANT=rel11 handoff-check` passes every view and `make FLOW_VARIANT=rel11 handoff-faults` (commit bc2c435) sees every check fail on its bad inputs. The release commit is fc198e8 (bead45b with the documents and one hand-off fault pattern), on which `signoff run ... --release` over the same build gives **SIGNOFF PASS** again (32 checks).

![Routed layout of release 1.1 with the ECO's cells marked, run rel11](doc/images/layout_release_1.1.png)

The picture shows run `rel11` by unit, with the ECO's 468 cells in red: the forcing gates and their buffer tree along the rank vector's registers on the west side, and the new registers and read path among the AHB registers.

Two findings of the review of release 1.0.1 are closed with it. The rerouting ECO failed sign-off because extraction in the ECO's session dropped all 154,647 patches of the database and the router rerouted around its own markers on the clock nets; the ECO now routes only its nets with every other net held, and a no-edit run of the step on the rebuilt 1.0.1 database gives SIGNOFF PASS with every net unchanged (`runs/eco_reroute_cause.rst`). The timing models now carry the block's derates: with derates applied they are at most 1.44 ps optimistic against the flat block where release 1.0.1's were up to 55.0 ps (`make handoff-check` on run `rel11`, all four views pass; `runs/handoff_ocv.rst`).

## Release 1.0.1

**Release 1.0.1 is signed off, and it rebuilds to SIGNOFF PASS.** It patches release 1.0's hand-off views and makes the GDS and the SPEF repeat, on the same database, run `rel1_eco`. From a clean checkout of its release commit c1baed3 with an empty build folder, one `make signoff FLOW_VARIANT=rel1 NUM_CORES=12 RECORD=1 RELEASE=1` built the flow to GDS in 1 h 24 min on twelve threads, its ECO edited nothing, and both sign-off runs gave **SIGNOFF PASS**: the recording run with 30 checks passed, and `--release` with 31, all nine faults caught and the 18 items of the record equal. `make checks` passed every own check, and the whole command took 2 h 35 min. Every committed view was rebuilt byte for byte, the manifest's GDS and SPEF checksums included, and the GDS equals release 1.0's except for the date fields that it now leaves at zero (`runs/release_1.0.1.rst`).

`make handoff-check` passes at every view, and `make handoff-faults` shows each check failing on its bad inputs (`doc/handoff.rst`):

| Finding | Release 1.0 | Release 1.0.1 |
|---|---|---|
| `scan_in` into `clk_q` registers, model minus flat | +104.2 ps (setup, `func`, slow) | 0.000 ps |
| Outputs, slow corner | up to +8.5 ps | 0.20 to 1.93 ps pessimistic |
| Output hold | not modelled (up to +410.5 ps) | early views, at most +1.51 ps |
| Resets | not judged (+102.5 to +210.6 ps) | 0.00 ps |
| `shift` SDC in OpenSTA | 6,910 registers unclocked | every path group within 0.04 ps of sign-off |

Still open: the ECO's rerouting step is not shown to pass sign-off (`runs/eco_f3.rst`). Its cause is found and the step rebuilt, and a no-edit run of the new step leaves every net of the release database unchanged, but sign-off of that run is still to come (`runs/eco_reroute_cause.rst`). The models carry no on-chip variation, and the placed cells (77,930 and 3,703 taps) stand above the plan's 50,000 (`signoff/pending`). The plan now describes the front end as built (`runs/front_end_placement.rst`).

## Release 1.0

**Release 1.0 was signed off on the database that made it, but its commit does not rebuild to SIGNOFF PASS.** A clean rebuild of commit 5d586cc reached the same figures and views, and its sign-off run failed `rebuilt` on `handoff/MANIFEST.rst` alone, because the GDS and the SPEF carried their time of writing (`doc/release_notes.rst`). Release 1.0.1 fixes this. As first released, its database is run `rel1_eco`: the flow from a clean checkout of commit f49d796 (`make signoff FLOW_VARIANT=rel1 NUM_CORES=12`, 1 h 16 min to GDS on twelve threads), whose ECO, with the fix of commit 0a0ddef, edited nothing. On commit a598374, `signoff run signoff/twinspot_sched.toml -D variant=rel1_eco --record` gives **SIGNOFF PASS** (29 checks passed) and `signoff run ... --release` gives **SIGNOFF PASS** too (30 checks passed, all nine faults caught, the figures equal to the record). `make checks` passes every own check, including the clock skew that run `f3_eco` missed (`clk_mc` 51 ps against 80 ps, 95 ps before). The release notes (`doc/release_notes.rst`) and the run record (`runs/release_1.0.rst`) give the steps, the figures and what stays open:

* The ECO's rerouting step (sizing and buffering on the routed database) is still not shown to give a database that passes sign-off (`runs/eco_f3.rst`); release 1.0 did not need it.
* The hand-off checks left two misses, both closed in release 1.0.1: the `shift` SDC did not give sign-off's slacks in OpenSTA, which drops the rising arc of clock gates whose test enable is held at 1, and the models stayed up to 8.5 ps optimistic on outputs at the slow corner and 104 ps on two scan inputs in `func` mode.
* The placed cells (77,930 and 3,703 taps) stand well above the plan's 50,000 (`signoff/pending`).
* `make signoff` was not repeated end to end from one clean checkout of the release commit: the flow ran from f49d796, whose flow inputs equal the release commit's except the ECO script, and a second clean run of commit 0a0ddef gave byte-identical databases through global route before it was stopped (`runs/release_1.0.rst`).

## RTL freeze

The RTL of release 1.2 is frozen at commit e80cda9 (releases 1.0 and 1.0.1 at commit 5930e33). A later RTL change needs a reason from a report, a review or a failing test, and comes with the test that shows it. The outline, 187.164 x 134.460 um, is the one that the flow derives from this netlist at 54%, fixed in `flow/config.mk`. The design plan gives its derivation.

## Targets and results

Figures of release 1.3 come from run `rel13b_eco`: the flow run `rel13b` (commit 8df0f0b, `make floorplan place cts route finish FLOW_VARIANT=rel13b NUM_CORES=12` on the synthesis of run `rel13`), its timing ECO (`make eco`, commit 2fb900b), `signoff run signoff/twinspot_sched.toml -D variant=rel13b_eco --record` and `--release`, and `make FLOW_VARIANT=rel13b_eco checks`, as `runs/release_1.3.rst` gives them. The bench figures come from the RTL of release 1.2. Earlier releases' figures are in their run records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, `cycles_per_column` | at most 2.0 | 2.0000 (8,000 columns in 16,000 cycles), also with FR-FCFS | bench `test=workload` (CI of commit 7cac83a); 2 in the sign-off of `rel13b_eco` |
| Idle-bank latency, `idle_activate_latency` | at most 14 `clk_mc` cycles | 7, also with FR-FCFS | bench `test=workload` (CI of commit 7cac83a); sign-off of `rel13b_eco` |
| RTL coverage, lines / branches | at least 90% | 99.7% / 99.1% | CI of commit 7cac83a |
| Mutants caught, all / control | 85% / 70% | 30 of 30 / 18 of 20 (survivors 94 and 108, which no legal input shows at the ports, in `tb/test_plan.rst`) | `signoff run ... --only bench,mutants` with the bench of phase (d) of the `refresh` run, on the RTL of commit 703f3be |
| Setup slack, `func`, slow corner | at least 0 | **+22.1 ps** (`issue_cmd[1]` to `u_window[28]` `rank[3]`), after 15 SLVT swaps | sign-off of `rel13b_eco` |
| Hold slack, both modes, all corners | at least 0 | **+3.3 ps** (`shift`, fast corner, `ring_in_data[49]` into a rank RAM, an estimate); +4.8 ps in `func` | sign-off of `rel13b_eco` |
| Insertion delay `clk_mc` / `clk_fe` / `clk_q` | at most 350 / 420 / 420 ps | 210 to 269 / 199 to 257 / 230 to 260 ps | `final-clock-report`, `rel13b_eco` |
| Skew within `clk_mc` / `clk_fe` / `clk_q` / `hclk` | at most 80 ps | 58 / 58 / 31 / 21 ps | same run |
| Skew at crossings | at most 80 ps | 42 ps at worst (`clk_q` to `clk_mc`) | same run |
| Static IR drop | at most 3% | 2.07% (14.5 mV, VDD) and 1.80% (VSS), worst at queue RAM 7 | sign-off of `rel13b_eco` |
| Power, workload at the typical corner | none stated | 69.3 mW (register files at their Liberty figures, an estimate) | sign-off of `rel13b_eco` |
| DRC, LVS, routing, grid, placement | clean | passed (DRC on the command's sample of windows) | sign-off of `rel13b_eco` |
| Cells after synthesis | about 50,000 placed (plan) | 75,280 (`signoff/pending`) | sign-off of `rel13b_eco` |
| SLVT share | at most 25% | 12.9% | `slvt-share`, `rel13b_eco` |
| Outline | 1.4:1, long edge south, 54% | 187.164 x 134.460 um (25,166.1 um2, 1.3920:1); 54.00% at the floorplan | `utilization`, `rel13b_eco` |
| Global route overflow | none | 0 (M2 at 52.13%) | flow run `rel13b` |
| Detailed route violations | none | 0, after 8 iterations | flow run `rel13b` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `twinspot_sched` |
| `tb/` | Self-checking testbench, DDR5 protocol checker, reference model, ring of fifteen behavioural nodes |
| `model/` | Murphi models of the request messages and of the pick pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Flow settings and Tcl hooks on OpenROAD-flow-scripts |
| `scripts/` | The project's own checks and report scripts |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Design plan, interface specification, design review, hand-off views |
| `handoff/` | Hand-off views of the block: abstract, timing models, constraints, netlist, crossing report and manifest |
| `runs/` | Run table and records |

## Tools

The project needs the `signoff` command (the sign-off of this project; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make. `make model` also needs Debian's `rumur`, which it does not install.

## Use

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It first runs the reload race bench (`make reload-race`, about 25 s), then `signoff run signoff/twinspot_sched.toml --only lock,design,bench,coverage,mutants` in the background, and beside it the flow through placement on eight threads, the floorplan and scan check of the placed design (`make check-floorplan`) and `signoff run --early` on the placed database; either failing fails CI, and the sign-off part's output is printed when both have ended. On a clean checkout of commit 453cd84 (release 1.2), `.ci/run` passed in CI in 37 min 55 s. For release 1.3, a clean clone of commit b61d593 passed `.ci/run` with an empty HOME in 20 min 36 s on the project machine, outside CI, and a clean clone of commit 0ca2256, with the bench's new refresh phase, passed it in 27 min beside no other run (bench 16 of 16, 30 of 30 and 18 of 20 control mutants).

| Command | Does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | Flow stages to GDS, database saved after each |
| `make signoff` | Clean flow to GDS with each stage timed in `build/stage_times.txt`, then `make signoff-eco`: the timing ECO, the hand-off views, the full sign-off run on the ECO's database and `make checks` on it with the FR-FCFS mutants. `RECORD=1` records the figures in `runs/signoff.csv`; `RELEASE=1` copies the views into `handoff/` and judges the release bars, after a recording run when both are given. Release 1.3 is `make signoff FLOW_VARIANT=rel13b NUM_CORES=12 RECORD=1 RELEASE=1`. In a clean clone of commit a898564 it rebuilt every stage in 3 h 25 min with exit status 0, with the routed layout, the GDS, the SPEF and every committed view equal byte for byte to run `rel13b_eco`'s, SIGNOFF PASS in both sign-off runs and every own check passing (`runs/release_1.3.rst`) |
| `make checks` | The project's own checks of the routed design, listed below |
| `make eco` | Timing ECO on the routed database, as variant `FLOW_VARIANT_eco` (or `ECO_VARIANT`). It judges setup and hold one corner at a time in sessions of its own, as sign-off does; with `ECO_SKEW_AIM` set, a clock skew step comes first; then SLVT swaps; then buffering, sizing and a reroute of the changed nets where the swaps fall short. The reroute holds every other net (`flow/eco_route.tcl`), and the ECO stops when any other net's wiring changed. `ECO_FORCE_REROUTE=1 ECO_NO_EDIT=1` runs the rerouting step with no edit. No rerouting ECO has yet passed sign-off (`runs/eco_reroute_cause.rst`) |
| `make congestion-map` | Global route usage per tile, hot-spot counts and a text map of a run |
| `make units` | Cells by unit from the synthesis |
| `make check-floorplan` | Placed design against the floorplan and scan targets |
| `make clock-report` | Insertion delay and skew of the clock tree on placement parasitics |
| `make clock-pin-faults` | The tree step's clock pin guard on the tree database, as built and with a split gate's and a flop's clock pin taken off |
| `make scan-sim` | Shift a pattern through every scan chain of the placed netlist |
| `make early` | `signoff run --early` on the placed database |
| `make pictures` | The pictures of the routed design in `doc/images` |
| `make handoff`, `make handoff-check`, `make handoff-faults`, `make handoff-update` | Hand-off views of the routed database, their checks, the checks on bad inputs, and the views' copy into `handoff/` (`doc/handoff.rst`) |
| `make reload-race` | The register reload after `hresetn` against a domain reset, with the crossing's delay window (`tb/test_plan.rst`) |
| `make fr-fcfs-mutants` | The fifteen mutants of the FR-FCFS fallback, each of which must fail a bench run |
| `make model` | Murphi models, outside CI |
| `make results` | Every result above from a clean flow folder: `make signoff` of `FLOW_VARIANT`, the reports of its flow stages, the pictures of the ECO's database, and the hand-off checks and faults on its views (release 1.3: `make results FLOW_VARIANT=rel13b NUM_CORES=12`) |

Set `FLOW_VARIANT` to keep runs apart (run `rel1` was `make signoff FLOW_VARIANT=rel1 NUM_CORES=12`), and `NUM_CORES` to pin the thread count, since runs repeat exactly at a fixed count.

## Sign-off

Only SIGNOFF PASS from the `signoff` command signs the block off. The project's own checks cover what the command does not measure, and each was seen to fail on a bad input (the design plan, section Sign-off):

| Check | Judges | Run `rel13b_eco` |
|---|---|---|
| `four-state` | No control output unknown after reset, RTL from X in Icarus | PASS |
| `reload-race` | Every source that `hclk` samples in the register reload stays still in its crossing window (1,111 ps from `clk_mc`, 4,000 ps from `clk_q`) while `rst_mc_n` or `rst_q_n` is swept across the reload, 2,331 trials | PASS |
| `divided-clocks` | `clk_fe` and `clk_q` in simulation of the RTL and of the routed clock generation with its SDF, against STA's generated clocks | PASS |
| `final-scan-sim` | A pattern shifted through every chain of the routed netlist | PASS, 8 chains |
| `final-clock-report` | Insertion delay and skew in each domain and at the crossings | PASS: skew 58 / 58 / 31 / 21 ps, 42 ps at worst at a crossing |
| `slvt-share` | SLVT at most 25% of cells | PASS, 12.9% |
| `utilization` | Outline, aspect, long edge and 54% at the floorplan | PASS, 54.00% at the floorplan, 1.3920:1 |
| `crossing-report` | Exceptions among `clk_mc`, `clk_fe` and `clk_q` against the constraints and the RTL, and the skew at every crossing on the routed parasitics | PASS |
| `fr-fcfs-mutants` | Each of the fifteen mutants of the FR-FCFS fallback fails a bench run | PASS, 15 of 15, on the release 1.2 RTL (commit 06cddf5) |
| `handoff-check` | Hand-off views against the routed design (`doc/handoff.rst`) | PASS at every view; `handoff-faults` PASS, ten bad inputs |

The block is one flat level, so flat timing across a hierarchy does not apply. Items that are not met stand in `signoff/pending` with their figures, under the command's keys, or under keys without a colon for the project's own targets.

## Report excerpts

`make excerpts` writes short excerpts of a run's reports to `runs/excerpts/<variant>.txt` for the run records. With `EXCERPTS=paths` it reads the sign-off reports in `SIGNOFF_DIR` and keeps the worst setup path at SS and the worst hold path at FF of each mode, cut to start, end, slack and the four largest delays on the data path. With `EXCERPTS=congestion` it copies the per-layer table of the first global route from the flow log and counts the hot spots in `congestion.rpt` or in the congestion map. A line that the script does not understand stops it, and a missing report fails the target after the excerpt has been written.

| File | Run | Read | Result |
|------|-----|------|--------|
| `runs/excerpts/rel13b_eco.txt` | `rel13b_eco` | sign-off timing reports of the recording run, both modes | worst setup +22.1 ps (func), worst hold +3.3 ps (shift) |
| `runs/excerpts/rel13b.txt` | `rel13b` | `5_1_grt.log` | 32.72% usage, no overflow, M2 highest at 52.13%; hot spots not counted (no `congestion.rpt` in the run) |
| `runs/excerpts/rel1_eco.txt` | `rel1_eco` | sign-off timing reports of the recording run, both modes | worst setup +24.4 ps (func), worst hold +4.1 ps (shift) |
| `runs/excerpts/rel1.txt` | `rel1` | `5_1_grt.log` and `make congestion-map` | 30.67% usage, no overflow, M2 highest at 51.33%; 437 of 75,725 tiles full, 6,483 at 90% or more |
| `runs/excerpts/f3_eco.txt` | `f3_eco` | sign-off timing reports, both modes | worst setup +21.1 ps (func), worst hold +4.8 ps (shift) |
| `runs/excerpts/f3.txt` | `f3` | `5_1_grt.log` and `make congestion-map` | 30.68% usage, no overflow, M2 highest at 50.91%; 410 of 75,725 tiles full, 6,341 at 90% or more |
| `runs/excerpts/f2.txt` | `f2` | `5_1_grt.log` | the same table as `f3`; hot spots not counted |
| `runs/excerpts/f1_eco.txt` | `f1_eco` | sign-off timing reports, both modes | worst setup +10.2 ps (func), worst hold +3.5 ps (shift) |
| `runs/excerpts/f1.txt` | `f1` | `5_1_grt.log` | 30.99% usage, no overflow on any layer, M2 highest at 50.93% |

The flow writes no `congestion.rpt` when global routing ends without overflow, so hot spots are counted from the congestion map: `make congestion-map` routes the repaired global-route database again with the flow's settings, dumps the router's usage per tile from OpenROAD's routing heat map and draws a text map, which `make excerpts` adds. Without a map, a missing `congestion.rpt` still fails the target (runs `f1` and `f2`), and is never taken as a count of zero.
