Twinspot-SCHED release notes
============================

Release 1.3
-----------

Release 1.3 is the RTL of release 1.2 laid out again in an outline sized
for it. The record of the runs is ``runs/release_1.3.rst``.

What changed
~~~~~~~~~~~~

* The outline is 187.164 x 134.460 um (25,166 um2, 1.392:1), derived by the
  flow from the release 1.2 netlist at 54% starting utilization. Release 1.2
  kept release 1.0.1's 185.274 x 133.110 um, which its netlist filled to
  55.1%. The block now starts at 54.00%.
* The M7 straps of each supply net stand 5.4 um apart instead of 10.8 um,
  so that straps of both nets run over every register file. In the new
  outline the north-east queue RAM had no VSS strap over it and dropped
  3.70% in the first layout.
* The hand-off views, the pictures and every figure of the integration
  notes come from the new layout, run ``rel13b_eco``. The pins keep their
  edges and layers.
* The RTL and the constraints are release 1.2's, so the register map and
  the protocols are unchanged.
* The bench's ``refresh`` run has a phase (d) that puts REFsb of a
  catch-up on the refresh dues of their own set, which catches control
  mutant 99. The sign-off's draw now leaves two control mutants of 20, 94
  and 108, which no legal input shows at the ports. The throughput and
  latency figures are unchanged.
* The tree step connects a split leaf gate whose clock pin the tree
  builder dropped, stops on any other clock pin without a net, and lists
  the registers on clock nets above the leaf buffers
  (``make clock-pin-faults``). It changes nothing in the layout of run
  ``rel13b``.
* The interface specification now says when a ranking configuration
  applied during a quantum reaches the ring's PARAM ("AHB-Lite
  registers"), and in which cycle a due refresh command is chosen and
  issues ("Refresh"). The block's behaviour is unchanged.

Verdict
~~~~~~~

On run ``rel13b_eco``, ``signoff run signoff/twinspot_sched.toml --record``
gives SIGNOFF PASS with 30 checks passed, and ``--release`` SIGNOFF PASS
with 31 (all ten faults caught, the record equal): setup +22.1 ps
(``func``, slow corner), hold +3.3 ps (``shift``, fast corner, an estimate
at a register file), IR drop 2.07% and 69.3 mW. Every own check passes,
the starting utilization at 54.00%, and the hand-off checks pass on the new
views and fail on each of their bad inputs.

Release 1.2
-----------

Release 1.2 mends four faults of release 1.1 and lays the block out again
as a whole, with the same outline, pins and floorplan. The record of the
faults and the runs is ``runs/release_1.2.rst``.

What changed
~~~~~~~~~~~~

* RD and WR drive CA10 (AP) high in their second cycle, a column access
  without auto precharge. Release 1.1 drove it low, so every column
  command of release 1.1 closed its row on a DRAM.
* The refresh debt of each bank set counts to 63 instead of 7 (see
  "Refresh" in the interface specification), and a set that owes
  ``refresh_urgent`` refreshes takes no ACT, RD or WR until its REFsb.
* The picker takes the command class from the current ready terms, and a
  bank masked after its own command enters the priority matrix as empty.
  A legal RD or WR now goes before a refresh command, which issues in the
  next cycle, so the sustained workload reaches exactly 2.0000 cycles per
  column.
* A ``rst_mc_n`` or ``rst_q_n`` during the register reload after
  ``hresetn`` leaves the domain with either the last applied values or the
  reset values, as one set.
* The register files' setup and hold checks carry the same 10% derate as
  their arcs.
* ``FIGURE cycles_per_column`` is printed with four decimals.

The interface specification gives the rules of the mended design and
answers twenty questions that release 1.1 left open: field widths, reset
values, the order of owing sets, the ``quantum`` and ``t_refi`` bounds, the
reload time after ``hresetn``, moving the ring master and the DRAM's MR0
set-up among them.

Verdict
~~~~~~~

On run ``rel12_eco``, ``signoff run signoff/twinspot_sched.toml --record``
gives SIGNOFF PASS with 30 checks passed: setup +18.1 ps (``func``, slow
corner), hold +1.2 ps (``shift``, fast corner, an estimate at a register
file), IR drop 2.55% and 69.4 mW. Every own check passes except the
starting utilization, 55.1% against 54%, which ``signoff/pending`` lists.
``--release`` was not run, and the hand-off checks were not run on the new
views.

Release 1.1
-----------

Release 1.1 adds one register field, ``RANK_CTRL.fr_fcfs`` (bit 1), which
turns the ranking off so that a channel whose ranking misbehaves can run
plain FR-FCFS: row hit first, then oldest, then lower bank index. The
change is made as a functional ECO on release 1.0.1's routed database, so
the block keeps its layout, its pins and its closed timing. The record of
the runs is ``runs/release_1.1.rst``.

The new field
~~~~~~~~~~~~~

``fr_fcfs`` is read-write and resets to 0. With it at 0 the block behaves
exactly as release 1.0.1. ``CTRL.apply`` copies it into the ``clk_q``
shadow with the other fields, and every source has rank 0 from the ``clk_q``
edge at which the shadow takes it, without waiting for the ring. Clearing it
brings back the ranking last applied, at its current shuffle step. After
``rst_q_n`` the reset ranking is in force until the fresh copy arrives
(within 16 ``clk_q`` cycles with ``hclk`` at 4.0 ns), and ``hresetn`` alone
leaves the ranks in force. The interface specification gives the rules
(section "FR-FCFS fallback"). Ring messages are the same with the bit set
and clear, so the other fifteen schedulers rank as before.

What changed
~~~~~~~~~~~~

* The RTL of release 1.0.1 stays in ``rtl/`` and rebuilds its database. The
  change is kept as patches in ``eco/`` (RTL, testbench and design
  description), which ``make eco-src`` applies to a copy in
  ``build/eco/src``. The RTL is frozen again with these patches.
* Two registers are added: the AHB bit and its ``clk_q`` shadow. The rank
  registers take 0 through a new forcing stage (``rank_force``) between the
  rank derivation and the registers, so no logic is added to any ``clk_mc``
  path.
* The layout is release 1.0.1's with the ECO's cells added among the rank
  engine's cells, every existing cell in its place, and only the ECO's nets
  routed again (``runs/release_1.1.rst`` gives the counts).
* The new registers are scan registers in the shortest chain of their clock
  set. The chain table is a new hand-off view
  (``handoff/twinspot_sched_scan_chains.rst``).
* The timing models carry the block's derates (``runs/handoff_ocv.rst``).
  A top reads them without derating the block's arcs again
  (``doc/integration.rst``).
* The ECO's routing step holds every other net and routes only the named
  ones, and the extraction that dropped every patch is gone from the ECO's
  session (``runs/eco_reroute_cause.rst``).

Verdict
~~~~~~~

On run ``rel11``, ``signoff run signoff/twinspot_sched_eco.toml --record``
gives **SIGNOFF PASS** with 31 checks passed, ``frozen``, ``equiv`` and
``rtl`` among them. ``[frozen]`` keeps the ports, pins, pin order, outline
and placement of the rebuilt 1.0.1 database, with the five swept gates as
its only exceptions, and its figures match the patch: 468 cells added, 5
removed, none moved or resized, and 932 nets routed again. The ``--release`` run gives SIGNOFF PASS with 32
checks, all nine faults caught and the record equal. Setup is +24.5 ps
and hold +4.4 ps, the IR drop 2.56% and the power 69.6 mW. ``make checks``
passes every own check, the scan shift through every chain and the clock
and crossing reports included, and ``make eco-mutants`` catches all 15
mutants of the change. The runs, their commits and their times are in
``runs/release_1.1.rst``.

The release run repeats all of it from a clean checkout. On a fresh clone
of commit bead45b with an empty build folder, one ``make signoff
NUM_CORES=12 RECORD=1 RELEASE=1`` rebuilt release 1.0.1's database to its
GDS checksum, made the ECO, whose GDS and views equal the committed ones
byte for byte, and gave SIGNOFF PASS in both sign-off runs (31 and 32
checks, ``rebuilt`` 17 of 17), with every own check and all 15 mutants of
the change passing after them. It took 3 h 5 min: base 80 min, synthesis 4,
ECO 27, views 16, the two sign-off runs 21 and 22, own checks 16. On its
views, ``make FLOW_VARIANT=rel11 handoff-check`` passes and ``make
FLOW_VARIANT=rel11 handoff-faults`` sees every check fail on its bad inputs,
the model written without derates among them.
The release commit is fc198e8: bead45b with the documents and one pattern
of the hand-off faults. ``signoff run ... --release`` on it, over the
release run's build, gives SIGNOFF PASS with 32 checks.

The two findings of the review of release 1.0.1, before and after:

=====================================  ======================================  ======================================
Finding                                Release 1.0.1                           Release 1.1
=====================================  ======================================  ======================================
A rerouting ECO passes sign-off        not shown: about 20,000 M2 minimum-     no-edit run ``rel1_eco_route``: every
                                       area, 8,000 M3 corner and 17,600 V1     net unchanged, SIGNOFF PASS; the
                                       enclosure items on untouched nets,      functional ECO routes 927 nets, SIGNOFF
                                       ten M2 wire ends lost in the GDS        PASS
Model minus flat block, derates        up to +55.0 ps optimistic               at most +1.44 ps (run ``rel11``)   
applied                                (``ring_in_data[0]`` setup, ``shift``)
=====================================  ======================================  ======================================

What is open
~~~~~~~~~~~~

* The ECO routed 35 held nets again besides its own 892: 5 that crossed
  the new scan flops' obstructions and 30 that the router's markers named.
  Their cells did not move and the DEF comparison lists them.
* The review asked for ``[frozen]`` to list the removed fillers. The check
  does not count fillers as placement changes and fails an exception that
  matches nothing, so only the five swept gates are listed.
* The shadow register is named ``u_rank_engine.fr_fcfs_now`` in the netlist,
  after the net that Yosys kept, not ``rank_cfg``. The crossings list it.
* A held net's non-default rule does not reach the ECO's scratch router, so
  a new wire may pass a clock trunk at the default spacing
  (``runs/eco_reroute_cause.rst``); sign-off's routing and DRC checks pass.
* Hold is +4.4 ps at worst (``shift``, fast corner), timed on the block
  alone. The integration notes ask the parent to time hold on the flat
  netlist with the block's SPEF too.
* 78,393 placed cells against the plan's 50,000 (``signoff/pending``).

Release 1.0.1
-------------

Release 1.0.1 is a patch of release 1.0's hand-off views and of how they and
the GDS are built. The RTL, the constraints that sign-off reads and the
routed layout are those of release 1.0, and the database is again run
``rel1_eco``. The release commit is c1baed3, and the record of its runs is
``runs/release_1.0.1.rst``.

What changed
~~~~~~~~~~~~

* The GDS and the SPEF are written with fixed dates
  (``scripts/fixed_dates.py``): zero in the GDS library and structure
  headers and ``not recorded`` in the SPEF's ``*DATE`` line. They were the
  only bytes by which a clean rebuild of release 1.0 differed, and they made
  its sign-off run fail on the manifest.
* The timing models are built in three steps (``write_timing_model``, the
  flat block timed in OpenSTA at each load of the output tables, and
  ``scripts/handoff_model.py``). The arcs are made with the hand-off SDC's
  drivers in place, less the delay that each driver has into the model's pin
  at the top, the capture domain's uncertainty is folded into the setup
  checks, the resets get checks without the clock's latency, and an early
  view of each mode and corner (``*_early.lib``) holds the outputs' early
  arrivals for hold.
* The ``shift`` hand-off SDC holds the scan path selection at the 10,704 SE
  pins of the scan flops instead of at the ports, so that OpenSTA times the
  6,910 registers behind the clock gates, and sets the port budgets again
  from the register that sign-off's helper picks with every register
  clocked (``scripts/handoff_shift_case.tcl``).
* ``make handoff-check`` compares each path group of the hand-off SDCs with
  sign-off, checks that every register is clocked, and judges the resets and
  output hold in the models. ``make handoff-faults`` builds a model without
  each correction and shows the check failing on it.
* The plan describes the front end as built: its credit return stands
  beside the command encoder's register that it reads, in the south-east
  corner, and its request path among the queue RAMs
  (``runs/front_end_placement.rst``).

Verdict
~~~~~~~

From a clean checkout of c1baed3 with an empty build folder, ``make signoff
FLOW_VARIANT=rel1 NUM_CORES=12 RECORD=1 RELEASE=1`` took 2 h 35 min: the
flow to GDS 1 h 24 min, the ECO (no edit) 7 min, the views 12 min, the
recording sign-off run 21 min, the release run 23 min and the own checks
9 min. The recording run gave SIGNOFF PASS with 30 checks passed, every
``[[rebuilt]]`` entry equal and the recorded figures unchanged. The release
run gave SIGNOFF PASS with 31 checks passed, all nine faults caught and the
record equal (18 of 18). ``make checks`` passed every own check. Every
committed view came out byte for byte, the manifest included, and the GDS
equals release 1.0's once release 1.0's date fields are zeroed. The figures
are release 1.0's (setup +24.4 ps, hold +4.1 ps, IR drop 2.56%, 69.8 mW).

The views' findings, before and after (run ``rel1_eco``):

=============================  ============================================  ==============================
Finding                        Release 1.0                                   Release 1.0.1
=============================  ============================================  ==============================
``scan_in`` into ``clk_q``     +104.2 ps optimistic (setup, ``func`` slow)   0.000 ps
Outputs, slow corner           up to +8.5 ps optimistic                      0.20 to 1.93 ps pessimistic
Output hold                    not modelled (up to +410.5 ps)                at most +1.51 ps
Resets                         not judged (+102.5 to +210.6 ps)              0.00 ps
``shift`` SDC in OpenSTA       6,910 registers unclocked, setup 356.9 ps     every path group within
                               off sign-off at the slow corner               0.04 ps of sign-off
=============================  ============================================  ==============================

What is open
~~~~~~~~~~~~

* The models carry no on-chip variation. With the project's derates they
  are up to 55 ps optimistic on ``ring_in_data[0]`` setup, so a top must
  derate their arcs by at least the block's own figures.
* The ECO's rerouting step is still not shown to give a database that
  passes sign-off; this release needed no edit.
* 77,930 placed cells against the plan's 50,000 (``signoff/pending``).
* Sign-off's coverage limits are those of release 1.0.


Release 1.0 is the Twinspot-SCHED block of the frozen RTL (commit 5930e33)
as built, judged and handed over from run ``rel1_eco``. Its sign-off
configuration, constraints, flow and views are those of commit a598374; the
record of the runs is ``runs/release_1.0.rst``.

What it holds
~~~~~~~~~~~~~

* The routed block in ASAP7: 185.274 x 133.110 um, 77,930 placed cells and
  3,703 taps around ten fakeregfile_64x64 register files, routed on M2 to M7
  with the supply grid on M5 to M9.
* The hand-off views in ``handoff/``: the LEF abstract, Liberty models of the
  ``func`` and ``shift`` modes at the slow and fast corners, a standalone SDC
  for each, the routed netlist and the crossing report (acceptance test 1),
  with ``handoff/MANIFEST.rst`` giving the sizes and checksums of these and of
  the GDS and SPEF, which stay build products.
* The integration notes (``doc/integration.rst``) and the hand-off views'
  description and checks (``doc/handoff.rst``).

Verdict and figures
~~~~~~~~~~~~~~~~~~~

On commit a598374, ``signoff run signoff/twinspot_sched.toml -D
variant=rel1_eco --record`` gives SIGNOFF PASS (29 checks passed) and records
``runs/signoff.csv``; ``signoff run ... --release`` on the same database gives
SIGNOFF PASS, with 30 checks passed, all nine faults caught and the
figures equal to the record. ``make checks`` passes every own check.

==================================  ================================================
Figure                              Run rel1_eco
==================================  ================================================
Setup, ``func``, slow corner        +24.4 ps, with no ECO edit
Hold, both modes, all corners       +4.1 ps (``shift``, fast corner)
Slew, capacitance                   no pin over
Clock insertion, ``clk_mc``         213 to 265 ps (limit 350 ps)
Skew ``clk_mc`` / ``clk_fe`` /      51 / 54 / 48 / 27 ps (limit 80 ps)
``clk_q`` / ``hclk``
Crossing skew                       23 ps at worst (limit 80 ps)
Static IR drop                      2.56% (limit 3%)
Power, workload, typical corner     69.8 mW, of it 52.8 mW the register files'
                                    Liberty figures
Sustained rate, idle-bank latency   2.00 cycles per column, 7 cycles
Coverage, mutants                   99.7% lines, 99.0% branches; 30 of 30, control
                                    18 of 20
==================================  ================================================

How it was made
~~~~~~~~~~~~~~~

``make signoff FLOW_VARIANT=rel1 NUM_CORES=12 RELEASE=1 RECORD=1`` from a
clean checkout of commit f49d796 built the flow to GDS in 1 h 16 min on
twelve threads. Its ECO, reading hold with both corners loaded in one
session, saw a hold miss (-4.5 ps) that the fast corner alone does not have
(+7.5 ps) and began to insert 28 buffers, so it was stopped. Commit 0a0ddef
makes the ECO judge one corner at a time; ``make signoff-eco``, the rest of
``make signoff``, from a clean checkout of that commit on ``rel1``'s results,
ran the ECO (no edit), the views and the own checks in 20 min 20 s, and the
sign-off command, which refuses ``--record`` with ``--release``. Commit
a598374 runs the two separately, and its two sign-off runs took 15 min 48 s
(record) and 20 min 0 s (release).

The flow's inputs of f49d796 and a598374 are the same except the ECO script.
``make signoff`` was not repeated end to end from one clean checkout of
a598374. A second clean run, of commit 0a0ddef, repeated every database
through global route byte for byte, and was stopped in detailed routing to
leave memory to the sign-off run.

A later clean rebuild of commit 5d586cc (``make signoff FLOW_VARIANT=rel1
NUM_CORES=12``, with an empty build folder) reached the GDS in 1 h 28 min,
its ECO edited nothing, and its sign-off run gave **SIGNOFF FAIL**: 30 checks
passed and ``rebuilt`` failed on ``handoff/MANIFEST.rst`` alone. The detailed
route repeated iteration by iteration, 11 of the 12 text views were rebuilt
byte for byte, and all 16 figures of ``runs/signoff.csv`` came out equal.
Only the GDS and the SPEF had other checksums, because each carried its time
of writing. Release 1.0's SIGNOFF PASS therefore holds for the database that
made it, and no clean rebuild of its commit can pass. Release 1.0.1 fixes
those dates.

Changes since run f3_eco
~~~~~~~~~~~~~~~~~~~~~~~~

* Clock balance after the tree (``flow/clock_balance.tcl``,
  ``runs/clock_balance.rst``): the register file clocks tap the tree one
  level higher, with a repeater beside the RAM where that is nearer their
  registers, and early leaves are slowed by Vt twin or a delay buffer.
  ``clk_mc`` skew: 95 to 51 ps.
* Port buffers beside their pins (``flow/port_buffers.tcl``,
  ``runs/port_buffers.rst``): 35 ports had their buffer over 20 um away, up
  to 275 um; now every output's driver is within 3.9 um. The models' output
  arcs came from 45.4 ps to 8.5 ps of the flat block.
* The ECO judges setup and hold one corner at a time, as sign-off does.
* ``make ci`` runs its two parts side by side: 17 min 20 s on a clean clone
  of commit 5c67ae5, against 39 minutes one after the other.

What is open
~~~~~~~~~~~~

* The hand-off SDC of ``shift`` mode does not give sign-off's slacks in
  OpenSTA, which drops the rising arc of clock gates whose test enable is
  held at 1; the ``shift`` models share the gap.
* The models stay optimistic by up to 8.5 ps on outputs at the slow corner
  (118 outputs of ``func`` mode and 81 of ``shift`` mode over the check's
  5 ps), by 104 ps on ``scan_in[0]`` and ``scan_in[1]`` setup in ``func``
  mode, where the model lacks ``clk_q``'s uncertainty, and on output hold,
  which the models cannot hold.
* The ECO's rerouting step (sizing and buffering on the routed database) has
  not given a database that passes sign-off; this release needed no edit.
* 77,930 placed cells against the plan's 50,000 (``signoff/pending``).
* Sign-off's coverage limits: DRC on 54 of the die's 266 windows, LVS with
  the register files as black boxes and without device extraction, the
  register files' typical-only views, no glitch power.
