# Twinspot-SCHED

Twinspot-SCHED is the fairness-aware DRAM command scheduler of one DDR5-7200 subchannel, built in ASAP7 at 900 MHz. It takes 64-byte requests from the home agent on a credit-based port, holds them per bank in eight two-clock queue RAMs and 32 bank windows, and issues one DDR5 command per `clk_mc` cycle on a 1:4 DFI command interface. Requests are ordered by source rank, then row hit, then age, as in Thread Cluster Memory Scheduling, and the ranking is agreed among sixteen schedulers over a ring. The block is one flat level with ten fakeregfile_64x64 macros.

![Placement by unit, run p2](doc/images/placement.png)

Placement of run `p2` (flops coloured by unit, window flops by bank group, other cells light grey, macros dark grey): queue RAMs along the north edge, rank RAMs on the west edge, the picker band (blue) and bank timing (green) towards the south, the rank engine (brown) on the west side and the command encoder and issue port (red) to the south-east.

**Status: not signed off.** The design is at the trial-netlist stage: RTL at full size, a testbench that passes every run, constraints for both modes, the flow through placement with scan chains, and a split-gate trial clock tree. Routing, GDS and the full sign-off run are the next stage. Open items are listed in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, `cycles_per_column` | at most 2.0 | 2.00 | bench `test=workload`, sign-off `--only lock,design,bench,coverage,mutants` on a clean clone of commit 1d27831 |
| Idle-bank latency, `idle_activate_latency` | at most 14 `clk_mc` cycles | 7 | bench `test=latency`, same run |
| RTL coverage, lines and branches | at least 90% | passed (3 of 3 items) | same run |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 18 of 20 | sign-off `--only lock,design,bench,coverage,mutants` on commit 4150206 |
| Setup slack at SS, placed, `clk_mc` | within 55 ps at placement | -45.9 ps (AHB reload crossing) | flow run `p2` |
| Minimum period at SS, placed, `clk_fe` / `clk_q` / `hclk` | 2222 / 4444 / 4000 ps | 1295 / 3459 / 2421 ps | flow run `p2` |
| Insertion delay `clk_mc` | at most 350 ps | 363 ps | trial tree, run `cts4` |
| Insertion delay `clk_fe` / `clk_q` | at most 420 ps | 340 / 339 ps | trial tree, run `cts4` |
| Skew within `clk_mc` / `clk_fe` / `clk_q` / `hclk` | at most 80 ps | 97 / 87 / 49 / 27 ps | trial tree, run `cts4` |
| Skew at crossings, `clk_mc` with `clk_fe` / `clk_q` | at most 80 ps | 54 / 31 ps at worst | trial tree, run `cts4` |
| Outline | 1.4:1, long edge south, 54% | 185.17 x 133.11 um, 54% | flow run `p2` |
| Placed cells | about 50,000 (plan) | 70,154 at `WINDOW_DEPTH` 2 | flow run `p2` |
| SLVT share | at most 25% | 6.5% | flow run `p2` |
| Global route overflow | none | 0 | flow run `r1` (older netlist, trial tree) |

Run records are in `runs/`, with the run table in `runs/runs.csv`. Routed timing, IR drop, power, DRC and LVS have not been measured yet.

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
| `doc/` | Design plan, interface specification, design review |
| `runs/` | Run table and records |

## Tools

The project needs the `signoff` command (the sign-off of this project; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make. `make model` also needs Debian's `rumur`, which it does not install.

## Use

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It runs `signoff run signoff/twinspot_sched.toml --only lock,design,bench,coverage,mutants`, then the flow through placement on eight threads, the floorplan and scan check of the placed design (`make check-floorplan`) and `signoff run --early` on the placed database. It takes about 90 minutes.

| Command | Does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts` | Flow stages, database saved after each |
| `make units` | Cells by unit from the synthesis |
| `make check-floorplan` | Placed design against the floorplan and scan targets |
| `make clock-report` | Insertion delay and skew of the clock tree |
| `make scan-sim` | Shift a pattern through every scan chain of the placed netlist |
| `make early` | `signoff run --early` on the placed database |
| `make model` | Murphi models, outside CI |
| `make results` | Every result above from a clean flow folder |
