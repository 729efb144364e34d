# Twinspot-SCHED

Twinspot-SCHED is the fairness-aware DRAM command scheduler of one DDR5-7200 subchannel, built in ASAP7 at 900 MHz. It takes 64-byte requests from the home agent on a credit-based port, holds them per bank in eight two-clock queue RAMs and 32 bank windows, and issues one DDR5 command per `clk_mc` cycle on a 1:4 DFI command interface. Requests are ordered by source rank, then row hit, then age, as in Thread Cluster Memory Scheduling, and the ranking is agreed among sixteen schedulers over a ring. The block is one flat level with ten fakeregfile_64x64 macros.

![Routed layout, run f3_eco](doc/images/layout.png)

Routed layout of run `f3_eco` from the flow's final report: the ten register files are the blocks along the north edge (queue RAMs) and on the west edge (rank RAMs), with the M5 to M9 power grid over the whole block. `doc/images/placement.png` shows the routed cells by unit, made by `make pictures`; how each cell is attributed to its unit is in `runs/full_pass_f3.rst`.

**Status: signed off, with one own target open.** Run `f3` took the frozen design from synthesis to GDS with the closure fixes (split clock gates' enable nets repaired where they are built, wire parasitics calibrated against extraction, repair margins from the measured spread). The routed design met setup, hold and slew before any ECO edit, and `signoff run signoff/twinspot_sched.toml -D variant=f3_eco` gives **SIGNOFF PASS** (30 checks passed, both modes, slow, typical and fast corners). Open: the project's own clock report measures a spread of 95 ps in `clk_mc` against the specification's 80 ps skew, from three window flops on one split clock gate and one queue RAM's clock (`runs/full_pass_f3.rst`). The ECO's clock skew step brings it to 69 ps with a delay buffer (variant `f3_eco2`, every own check passes), but the ECO's rerouting pass, which its router counted clean, leaves thousands of minimum-area, spacing and via-enclosure violations and ten wire ends that the GDS loses, so sign-off fails `routing`, `drc` and `lvs` there and `f3_eco` stays the hand-off (`runs/eco_f3.rst`); the hand-off models and the `shift` SDC have known gaps (`doc/handoff.rst`). `signoff run --release` on `f3_eco` with the configuration of commit b413da1 also gives SIGNOFF PASS (31 checks, all nine faults caught), but release 1.0 itself, `make signoff` from a clean checkout of a release commit with release notes, has not been run.

## RTL freeze

The RTL is frozen at commit 5930e33, whose RTL files are unchanged since commit 1d27831. A later RTL change needs a reason from a report, a review or a failing test, and comes with the test that shows it. The outline, 185.274 x 133.110 um, is fixed with it. The design plan gives its derivation.

## Targets and results

Figures of run `f3_eco` come from the flow run `f3` on commit 9508c6b (`make FLOW_VARIANT=f3 NUM_CORES=12` with the stage targets `synth` to `finish`), its ECO (`make FLOW_VARIANT=f3 NUM_CORES=12 eco`, which found nothing to edit), `signoff run signoff/twinspot_sched.toml -D variant=f3_eco --record` with the configuration and pending list of commit f9e08a6, and `make FLOW_VARIANT=f3_eco checks` on commit 30e2039. Rows marked `f1` come from the first full pass.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, `cycles_per_column` | at most 2.0 | 2.00 | sign-off of `f3_eco`, bench `test=workload` |
| Idle-bank latency, `idle_activate_latency` | at most 14 `clk_mc` cycles | 7 | sign-off of `f3_eco`, bench `test=latency` |
| RTL coverage, lines / branches | at least 90% | 99.7% / 99.0% | sign-off of `f3_eco` |
| Mutants caught, all / control | 85% / 70% | 30 of 30 / 18 of 20 (survivors 94 and 99, discussed in `tb/test_plan.rst`) | sign-off of `f3_eco` |
| Setup slack, `func`, slow corner | at least 0 | **+21.1 ps**, with no ECO edit | sign-off of `f3_eco` (-23.7 ps in `f1` before its ECO) |
| Hold slack, both modes, all corners | at least 0 | **+4.8 ps** (`shift` mode, fast corner, `ring_in_data[58]` to a rank RAM) | sign-off of `f3_eco` |
| Slew and capacitance, all corners | Liberty's limits | met, no pin over | sign-off of `f3_eco` (108 pins over at SS in `f1`) |
| Insertion delay `clk_mc` | at most 350 ps | 189 to 284 ps | `final-clock-report`, `f3_eco`, routed parasitics, slow corner |
| Insertion delay `clk_fe` / `clk_q` | at most 420 ps | 201 to 273 / 202 to 262 ps | same run |
| Skew within `clk_mc` / `clk_fe` / `clk_q` / `hclk` | at most 80 ps | **95** / 71 / 61 / 28 ps: `clk_mc` open | same run |
| Skew at crossings, `clk_mc` with `clk_fe` / `clk_q` | at most 80 ps | 35 / 19 ps at worst | same run |
| Clock skew on timed paths, clock slew | | 67.5 ps, 38.4 ps | sign-off of `f3_eco` |
| Port skew at port registers | at most 5% of the period | 23.1 ps at worst (limit 55.6 ps) | sign-off of `f3_eco` |
| Static IR drop | at most 3% | 2.55% (17.9 mV) | sign-off of `f3_eco` |
| Power, workload at the typical corner | none stated | 69.6 mW (52.8 mW of it the register files at their Liberty figures, an estimate) | sign-off of `f3_eco` |
| DRC, LVS, routing, grid, placement | clean | passed (DRC on the command's sample of windows) | sign-off of `f3_eco` |
| Outline | 1.4:1, long edge south, 54% | 185.274 x 133.110 um (24,661.8 um2, 1.3919:1), 53.99% at the floorplan | `utilization` and sign-off goals, `f3_eco` |
| Placed cells | about 50,000 (plan) | 71,686 after synthesis, 78,110 routed and 3,703 taps | flow run `f3` |
| SLVT share | at most 25% | 8.8% | `slvt-share`, `f3_eco` |
| Global route overflow | none | 0 (410 tiles full, none over) | flow run `f3`, `make congestion-map` |
| Detailed route violations | none | 0 | flow run `f3` |
| Scan shift through every chain | passes | 8 chains | `final-scan-sim`, `f3_eco` |

Final margins of the signed-off database: setup +21.1 ps (`func`, slow corner), hold +4.8 ps (`shift`, fast corner).

Run records are in `runs/`, with the run table in `runs/runs.csv` and the main sign-off figures in `runs/signoff.csv`. `runs/full_pass_f3.rst` describes run `f3`, the classes of the closure before and after, and its sign-off; `runs/full_pass_f1.rst` the first full pass, `runs/eco_f1.rst` its swap-only ECO and `runs/eco_reroute_f1.rst` the first rerouting ECO. `runs/parasitic_correlation.rst` gives the calibration of the flow's parasitics.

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

It runs `signoff run signoff/twinspot_sched.toml --only lock,design,bench,coverage,mutants`, then the flow through placement on eight threads, the floorplan and scan check of the placed design (`make check-floorplan`) and `signoff run --early` on the placed database. It took 39 minutes on a clean clone of commit 8e2a839 with an empty HOME, beside a sign-off run (it passed), against the 20 minutes that CI aims at.

| Command | Does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | Flow stages to GDS, database saved after each |
| `make signoff` | Clean flow to GDS, the timing ECO, the full sign-off run on the ECO's database, then `make checks` on it (the same steps of run `f3` took about 2 h 40 min on twelve threads: 1 h 55 min to GDS, 7 min of ECO, 4 min of views, 31 min of sign-off) |
| `make checks` | The project's own checks of the routed design, listed below |
| `make eco` | Timing ECO on the routed database, as variant `FLOW_VARIANT_eco` (or `ECO_VARIANT`): with `ECO_SKEW_AIM` set, a clock skew step first; SLVT swaps; then buffering, sizing and a reroute of the changed nets where the swaps fall short; that rerouting step has not yet given a database that passes sign-off (`runs/eco_f3.rst`) |
| `make congestion-map` | Global route usage per tile, hot-spot counts and a text map of a run |
| `make units` | Cells by unit from the synthesis |
| `make check-floorplan` | Placed design against the floorplan and scan targets |
| `make clock-report` | Insertion delay and skew of the clock tree on placement parasitics |
| `make scan-sim` | Shift a pattern through every scan chain of the placed netlist |
| `make early` | `signoff run --early` on the placed database |
| `make pictures` | The pictures of the routed design in `doc/images` |
| `make handoff`, `make handoff-check`, `make handoff-update` | Hand-off views of the routed database, their checks, and their copy into `handoff/` (`doc/handoff.rst`) |
| `make model` | Murphi models, outside CI |
| `make results` | Every result above from a clean flow folder |

Set `FLOW_VARIANT` to keep runs apart (run `f3` was the stage targets `synth` to `finish` with `FLOW_VARIANT=f3 NUM_CORES=12`), and `NUM_CORES` to pin the thread count, since runs repeat exactly at a fixed count.

## Sign-off

Only SIGNOFF PASS from the `signoff` command signs the block off. The project's own checks cover what the command does not measure, and each was seen to fail on a bad input (the design plan, section Sign-off):

| Check | Judges | Run `f3_eco` |
|---|---|---|
| `four-state` | No control output unknown after reset, RTL from X in Icarus | PASS |
| `divided-clocks` | `clk_fe` and `clk_q` in simulation of the RTL and of the routed clock generation with its SDF, against STA's generated clocks | PASS |
| `final-scan-sim` | A pattern shifted through every chain of the routed netlist | PASS, 8 chains |
| `final-clock-report` | Insertion delay and skew in each domain and at the crossings | **FAIL**: `clk_mc` skew 95 ps against 80 ps; every other item passes |
| `slvt-share` | SLVT at most 25% of cells | PASS, 8.8% |
| `utilization` | Outline, aspect, long edge and 54% at the floorplan | PASS |
| `crossing-report` | Exceptions among `clk_mc`, `clk_fe` and `clk_q` against the constraints and the RTL, and the skew at every crossing on the routed parasitics | PASS, 35 ps at worst |
| `handoff-check` | Hand-off views: abstract against the ports and the pin plan, timing models against the flat block (5 ps), SDC against the sign-off slacks (1 ps) | Abstract PASS; SDC PASS in `func`, FAIL in `shift`; models FAIL on ports up to 34.5 ps off; open points in `doc/handoff.rst` |

The block is one flat level, so flat timing across a hierarchy does not apply. Items that are not met stand in `signoff/pending` with their figures, under the command's keys, or under keys without a colon for the project's own targets.

## Report excerpts

`make excerpts` writes short excerpts of a run's reports to `runs/excerpts/<variant>.txt` for the run records. With `EXCERPTS=paths` it reads the sign-off reports in `SIGNOFF_DIR` and keeps the worst setup path at SS and the worst hold path at FF of each mode, cut to start, end, slack and the four largest delays on the data path. With `EXCERPTS=congestion` it copies the per-layer table of the first global route from the flow log and counts the hot spots in `congestion.rpt` or in the congestion map. A line that the script does not understand stops it, and a missing report fails the target after the excerpt has been written.

| File | Run | Read | Result |
|------|-----|------|--------|
| `runs/excerpts/f3_eco.txt` | `f3_eco` | sign-off timing reports, both modes | worst setup +21.1 ps (func), worst hold +4.8 ps (shift) |
| `runs/excerpts/f3.txt` | `f3` | `5_1_grt.log` and `make congestion-map` | 30.68% usage, no overflow, M2 highest at 50.91%; 410 of 75,725 tiles full, 6,341 at 90% or more |
| `runs/excerpts/f2.txt` | `f2` | `5_1_grt.log` | the same table as `f3`; hot spots not counted |
| `runs/excerpts/f1_eco.txt` | `f1_eco` | sign-off timing reports, both modes | worst setup +10.2 ps (func), worst hold +3.5 ps (shift) |
| `runs/excerpts/f1.txt` | `f1` | `5_1_grt.log` | 30.99% usage, no overflow on any layer, M2 highest at 50.93% |

The flow writes no `congestion.rpt` when global routing ends without overflow, so hot spots are counted from the congestion map: `make congestion-map` routes the repaired global-route database again with the flow's settings, dumps the router's usage per tile from OpenROAD's routing heat map and draws a text map, which `make excerpts` adds. Without a map, a missing `congestion.rpt` still fails the target (runs `f1` and `f2`), and is never taken as a count of zero.
