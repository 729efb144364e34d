# Twinspot-SCHED

Twinspot-SCHED is the fairness-aware DRAM command scheduler of one DDR5-7200 subchannel, built in ASAP7 at 900 MHz. It takes 64-byte requests from the home agent on a credit-based port, holds them per bank in eight two-clock queue RAMs and 32 bank windows, and issues one DDR5 command per `clk_mc` cycle on a 1:4 DFI command interface. Requests are ordered by source rank, then row hit, then age, as in Thread Cluster Memory Scheduling, and the ranking is agreed among sixteen schedulers over a ring. The block is one flat level with ten fakeregfile_64x64 macros.

![Routed layout, run f1](doc/images/layout.png)

Routed layout of run `f1` from the flow's final report: the ten register files are the blocks along the north edge (queue RAMs) and on the west edge (rank RAMs), with the M5 to M9 power grid over the whole block. `doc/images/placement.png` shows the same run's cells by unit, made by `make pictures` from run `f1`'s `6_final.odb`. Flattening keeps the instance path only on flops, so 15.4% of the 73,775 logic cells are attributed by name (10,231 by their path, 1,135 by the unit output net that a top-level flop is named after) and 84.6% by connectivity: in each round, an unattributed cell takes the unit held by most of its attributed neighbours on signal nets, and eight rounds reach every cell. Clock nets are left out of the vote, and clock tree cells (2,361), taps and fillers are drawn as classes of their own. A combinational cell on a path between two units goes to the one with more cells next to it, so unit borders in the picture are approximate.

**Status: not signed off.** The RTL is frozen, and the design has been taken through the whole flow to GDS (run `f1`) and through a timing ECO on the routed database (run `f1_eco`), each judged by a full sign-off run in both modes at the slow, typical and fast corners. In the ECO's run every check but one passes, setup and hold included. The open item is slew at the slow corner: 59 pins, mostly enables of split clock gates, are up to 32 ps over their 320 ps limit. It stands in `signoff/pending` with the project's own open items.

## RTL freeze

The RTL is frozen at commit 5930e33, whose RTL files are unchanged since commit 1d27831. A later RTL change needs a reason from a report, a review or a failing test, and comes with the test that shows it. The outline, 185.274 x 133.110 um, is fixed with it. The design plan gives its derivation.

## Targets and results

Figures of run `f1_eco` come from the flow run `f1` on commit 5930e33, its ECO (`make FLOW_VARIANT=f1 eco`, `flow/eco.tcl` of commit 3229767), `signoff run signoff/twinspot_sched.toml -D variant=f1_eco` on commit 3229767 with the pending list of this landing, and `make FLOW_VARIANT=f1_eco checks` on commit 71c0148. Rows marked `f1` come from the run before the ECO (sign-off on commit fa298f1).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, `cycles_per_column` | at most 2.0 | 2.00 | sign-off of `f1_eco`, bench `test=workload` |
| Idle-bank latency, `idle_activate_latency` | at most 14 `clk_mc` cycles | 7 | sign-off of `f1_eco`, bench `test=latency` |
| RTL coverage, lines / branches | at least 90% | 99.7% / 99.0% | sign-off of `f1_eco` |
| Mutants caught, all / control | 85% / 70% | 30 of 30 / 18 of 20 | sign-off of `f1` |
| Setup slack, `func`, slow corner | at least 0 | +10.2 ps | sign-off of `f1_eco` (-23.7 ps in `f1`) |
| Hold slack, both modes, all corners | at least 0 | +3.5 ps (shift mode, fast corner, `req_tag[7]` input) | sign-off of `f1_eco` |
| Slew, slow corner | Liberty's limits | 59 pins over, worst 352 ps against 320 ps | sign-off of `f1_eco` (108 pins, 366 ps in `f1`) |
| Slew, typical and fast corners; capacitance | Liberty's limits | met | sign-off of `f1_eco` |
| Insertion delay `clk_mc` | at most 350 ps | 218 to 274 ps | `final-clock-report`, `f1_eco`, routed parasitics, slow corner |
| Insertion delay `clk_fe` / `clk_q` | at most 420 ps | 212 to 259 / 216 to 255 ps | same run |
| Skew within `clk_mc` / `clk_fe` / `clk_q` / `hclk` | at most 80 ps | 56 / 46 / 39 / 25 ps | same run |
| Skew at crossings, `clk_mc` with `clk_fe` / `clk_q` | at most 80 ps | 36 / 12 ps at worst | same run |
| Port skew at port registers | at most 5% of the period | 15 ps at worst on `clk_mc` (limit 56 ps) | sign-off of `f1` |
| Static IR drop, VDD / VSS | at most 3% | 2.14% / 2.55% | sign-off of `f1_eco` |
| Power, workload at the typical corner | none stated | 69.7 mW (register files at their Liberty figures, an estimate) | sign-off of `f1_eco` |
| DRC, LVS, routing, grid, placement | clean | passed (DRC on 54 of 266 windows, the command's sample) | sign-off of `f1_eco` |
| Outline | 1.4:1, long edge south, 54% | 185.274 x 133.110 um (1.392:1), 53.99% at the floorplan | `utilization`, `f1_eco` |
| Placed cells | about 50,000 (plan) | 70,631 and 3,703 taps | flow run `f1` |
| SLVT share | at most 25% | 9.4% | `slvt-share`, `f1_eco` (8.8% in `f1`) |
| Global route overflow | none | 0 | flow run `f1` |
| Detailed route violations | none | 0 | flow run `f1` |
| Scan shift through every chain | passes | 8 chains | `final-scan-sim`, `f1_eco` |

Run records are in `runs/`, with the run table in `runs/runs.csv` and the main sign-off figures in `runs/signoff.csv`. `runs/full_pass_f1.rst` describes run `f1` and `runs/eco_f1.rst` its swap-only ECO. `runs/eco_reroute_f1.rst` gives the cause of the router's stop in the first rerouting ECO and the rerouting ECO that replaced it.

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

It runs `signoff run signoff/twinspot_sched.toml --only lock,design,bench,coverage,mutants`, then the flow through placement on eight threads, the floorplan and scan check of the placed design (`make check-floorplan`) and `signoff run --early` on the placed database. It took 56 minutes on a clean clone of commit 5930e33, against the 20 minutes that CI aims at.

| Command | Does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | Flow stages to GDS, database saved after each |
| `make signoff` | Clean flow to GDS, the timing ECO, the full sign-off run on the ECO's database, then `make checks` on it (about four and a half hours on eight threads) |
| `make checks` | The project's own checks of the routed design, listed below |
| `make eco` | Timing ECO on the routed database, as variant `FLOW_VARIANT_eco`: SLVT swaps first, then buffering, sizing and a reroute of the changed nets where the swaps fall short |
| `make units` | Cells by unit from the synthesis |
| `make check-floorplan` | Placed design against the floorplan and scan targets |
| `make clock-report` | Insertion delay and skew of the clock tree on placement parasitics |
| `make scan-sim` | Shift a pattern through every scan chain of the placed netlist |
| `make early` | `signoff run --early` on the placed database |
| `make pictures` | The pictures of the routed design in `doc/images` |
| `make handoff`, `make handoff-check`, `make handoff-update` | Hand-off views of the routed database, their checks, and their copy into `handoff/` (`doc/handoff.rst`) |
| `make model` | Murphi models, outside CI |
| `make results` | Every result above from a clean flow folder |

Set `FLOW_VARIANT` to keep runs apart (run `f1` was `make FLOW_VARIANT=f1 NUM_CORES=8 finish`), and `NUM_CORES` to pin the thread count, since runs repeat exactly at a fixed count.

## Sign-off

Only SIGNOFF PASS from the `signoff` command signs the block off. The project's own checks cover what the command does not measure, and each was seen to fail on a bad input (the design plan, section Sign-off):

| Check | Judges | Run `f1_eco` |
|---|---|---|
| `four-state` | No control output unknown after reset, RTL from X in Icarus | PASS |
| `divided-clocks` | `clk_fe` and `clk_q` in simulation of the RTL and of the routed clock generation with its SDF, against STA's generated clocks | PASS, edges within 0.1 ps of routed STA |
| `final-scan-sim` | A pattern shifted through every chain of the routed netlist | PASS |
| `final-clock-report` | Insertion delay and skew in each domain and at the crossings | PASS |
| `slvt-share` | SLVT at most 25% of cells | PASS, 9.4% |
| `utilization` | Outline, aspect, long edge and 54% at the floorplan | PASS |
| `crossing-report` | Exceptions among `clk_mc`, `clk_fe` and `clk_q` against the constraints and the RTL, and the skew at every crossing on the routed parasitics | PASS, 36 ps at worst |
| `handoff-check` | Hand-off views: abstract against the ports and the pin plan, timing models against the flat block (5 ps), SDC against the sign-off slacks (1 ps) | Abstract PASS; SDC PASS in `func`, FAIL in `shift`; models FAIL on outputs (up to 33.7 ps), open points in `doc/handoff.rst` |

The block is one flat level, so flat timing across a hierarchy does not apply. Items that are not met stand in `signoff/pending` with their figures, under the command's keys, or under keys without a colon for the project's own targets.

## Report excerpts

`make excerpts` writes short excerpts of a run's reports to `runs/excerpts/<variant>.txt` for the run records. With `EXCERPTS=paths` it reads the sign-off reports in `SIGNOFF_DIR` and keeps the worst setup path at SS and the worst hold path at FF of each mode, cut to start, end, slack and the four largest delays on the data path. With `EXCERPTS=congestion` it copies the per-layer table of the first global route from the flow log and counts the hot spots in `congestion.rpt`. A line that the script does not understand stops it, and a missing report fails the target after the excerpt has been written.

| File | Run | Read | Result |
|------|-----|------|--------|
| `runs/excerpts/f1_eco.txt` | `f1_eco` | sign-off timing reports, both modes | worst setup +10.2 ps (func), worst hold +3.5 ps (shift) |
| `runs/excerpts/f1.txt` | `f1` | `5_1_grt.log` | 30.99% usage, no overflow on any layer, M2 highest at 50.93% |

The hot spots of run `f1` are not counted, because its reports folder contains no `congestion.rpt`, so `make excerpts EXCERPTS=congestion FLOW_VARIANT=f1` ends with an error. The flow passed `-congestion_report_file` to `global_route`, and the log shows zero overflow, but the missing file was not taken as a count of zero.
