ECO on run f3: clock skew and the rerouting step
================================================

Run ``f3`` met setup, hold, slew and capacitance on its extracted parasitics
before any edit (``runs/full_pass_f3.rst``), so ``make FLOW_VARIANT=f3 eco``
(variant ``f3_eco``, the signed-off database) found nothing to do:

.. code-block:: text

   Before the ECO
   worst slack max 21.1
   worst slack min 4.5
   [INFO FLW-0981] 0 pins over their slew or capacitance limit
   [INFO FLW-0983] Swapped 0 cells to SLVT

The project's own clock report then failed one item, the spread of late
arrivals in ``clk_mc`` (95 ps against 80 ps). This record covers the ECO step
written for it, and three trials of the rerouting step on ``f3``'s routed
database. Each trial is its own variant of ``make eco`` (``ECO_VARIANT``),
started from a copy of ``f3``'s results.

Trial switches
--------------

Two switches of ``flow/eco.tcl`` serve trials only, and are off by default:
``ECO_FORCE_REROUTE=1`` runs the rerouting step even when the swaps suffice,
and ``ECO_SKIP_PATH_SWAPS=1`` leaves failing paths to the rerouting step's
sizing and buffering instead of the SLVT swaps.

Trial 1: forced reroute after swaps (stopped)
---------------------------------------------

``ECO_FORCE_REROUTE=1 make FLOW_VARIANT=f3 ECO_VARIANT=f3_eco_trial
ECO_SETUP_MARGIN=40 NUM_CORES=4 eco``: the swaps took 19 endpoints under
40 ps to +41.3 ps with 149 SLVT cells, so the repairs had nothing left to
edit (``0 new, 0 resized, 0 moved; 0 nets to route``). The rerouting step
found wires split on a pin at a tile border (``FLW-0996``, among them the
clock nets ``clknet_leaf_111_clk_mc`` and ``clknet_leaf_44_clk_mc``) and
started the router. The trial was stopped by hand in the router's pin
access, to leave memory to the sign-off run of ``f3_eco``; it showed nothing
about the router.

Trial 2: sizing and buffering on the routed database (tool crash)
-----------------------------------------------------------------

``ECO_SKIP_PATH_SWAPS=1 make FLOW_VARIANT=f3 ECO_VARIANT=f3_eco_trial
ECO_SETUP_MARGIN=40 NUM_CORES=4 eco``: with the swaps left out,
``repair_timing -setup -setup_margin 40`` on the routed parasitics resized
8 cells in 14 passes (worst slack from +21.1 to +30.9 ps) and then stopped
the program:

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver _070675_/Y
   Signal 11 received
   ...
   rsz::RepairSetup::repairSetup_Legacy(...)

This is a crash of OpenROAD's resizer on the routed database, not a fault
that the ECO can catch. The ECO's own order keeps it out of the way: the
SLVT swaps come first, and the rerouting step now runs each repair only
where it is needed (``repair_design`` for electrical violators,
``repair_timing -setup`` under the setup margin, ``repair_timing -hold``
under zero hold). Sizing and buffering for setup on a routed database
therefore stays unproven.

The clock skew step
-------------------

The ECO now starts with a clock skew step. For each clock it takes the late
arrival at every register clock pin and register file clock, as the clock
report does, and aims at 70 ps (``ECO_SKEW_AIM``), 10 ps inside the
specification's 80 ps:

1. A clock gate or leaf buffer that drives only sinks of the clock, none of
   them a clock gate, and whose sinks all arrive early is swapped to its
   slower Vt twin of the same outline (SLVT to LVT to RVT). The wires stay.
   A swap that would make its sinks the latest of the domain is undone.
2. Where the slowest twin is not enough, the leaf net's early sinks get a
   delay buffer (``ECO_CLOCK_DELAY_CELL``, BUFx2 in RVT) beside their driver,
   in the rerouting step, which legalizes it with every unchanged cell
   locked, takes the wires off the touched nets and routes them again.

On its own, step 1 (variant ``f3_eco_skew``, with the buffer step not yet
written) took ``clk_mc`` from 94.6 to 82.7 ps and ``clk_fe`` from 71.3 to
65.4 ps by five swaps, with setup and hold unchanged (+21.1 ps, +4.5 ps),
and ``make FLOW_VARIANT=f3_eco_skew final-clock-report`` agreed (83 ps):

.. code-block:: text

   [INFO FLW-0975] clk_mc skew: 94.6 ps before, 82.7 ps after (aim 70 ps), sinks 201.0 to 283.6 ps
   [INFO FLW-0975] clk_fe skew: 71.3 ps before, 65.4 ps after (aim 70 ps), sinks 207.2 to 272.7 ps
   [INFO FLW-0977] Slowed clock cell _130272__split_3 from ICGx2_ASAP7_75t_SL to ICGx2_ASAP7_75t_R
   [INFO FLW-0977] Slowed clock cell _130250__split_8 from ICGx2_ASAP7_75t_SL to ICGx2_ASAP7_75t_L
   [INFO FLW-0977] Slowed clock cell _130295__split_1 from ICGx2_ASAP7_75t_SL to ICGx2_ASAP7_75t_L
   [INFO FLW-0977] Slowed clock cell _130296__split_1 from ICGx2_ASAP7_75t_SL to ICGx2_ASAP7_75t_L
   [INFO FLW-0977] Slowed clock cell clkbuf_regfile_7 from BUFx12_ASAP7_75t_SL to BUFx12_ASAP7_75t_L

The three flops of ``_130272__split_3`` stay at 201 ps in RVT, 13 ps before
the next sink (213.8 ps); the latest sink is queue RAM 0's ``rclk`` at
283.6 ps. Without those three flops the spread is 69.8 ps.

The cause lies in the clock tree step: the tree builder balances the split
leaf gates coarsely, and a gate with three sinks next to it arrives early;
the register file clocks hang on copied leaf buffers that the hook places
beside the RAM, up to 44.6 um from the buffer that they copy. The ECO step
mends the ends of the spread; the tree step is where the next full run can
remove them.

Variant f3_eco2: the skew step with its delay buffer
----------------------------------------------------

``make FLOW_VARIANT=f3 ECO_VARIANT=f3_eco2 NUM_CORES=6 eco`` ran the ECO
with the skew step aiming at 70 ps (at its start, ``flow/config.mk`` set
``ECO_SKEW_AIM = 70``; it is now off unless given, so the same run is
``make FLOW_VARIANT=f3 ECO_VARIANT=f3_eco2 ECO_SKEW_AIM=70 eco``). After the
five Vt swaps above, the three early flops got one BUFx2 in RVT between
their gate and their clock pins, and the rerouting step placed it, routed it
and left every other cell where it was:

.. code-block:: text

   [INFO FLW-0978] Clock net _130272__split_3_clock of clk_mc: 3 early sinks get a delay buffer
   [INFO FLW-0980] ECO cells: 1 new, 0 resized, 0 moved; 2 nets to route
   [INFO FLW-0997] 12 nets with a wire split on a pin are routed again
   [INFO DRT-0199]   Number of violations = 154.
   [INFO DRT-0199]   Number of violations = 87.
   [INFO DRT-0199]   Number of violations = 85.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0993] Detailed routing leaves 0 violations
   [INFO FLW-0979] clk_mc skew after the ECO: 69.3 ps, sinks 214.8 to 284.0 ps
   [INFO FLW-0979] clk_fe skew after the ECO: 65.3 ps, sinks 208.0 to 273.4 ps
   [INFO FLW-0979] clk_q skew after the ECO: 60.6 ps, sinks 201.8 to 262.4 ps
   [INFO FLW-0979] hclk skew after the ECO: 27.9 ps, sinks 128.1 to 155.9 ps
   After the ECO
   worst slack max 21.1
   worst slack min 4.4

This is the first rerouting ECO to complete on this block: the router took
the 14 nets through four iterations to no violation in 39 minutes on six
threads, at a peak of 29.4 GB, with no access-point stop (DRT-1231). It
edits one cell, not the many that a timing repair would, so it proves the
place-and-route half of the rerouting step, not its sizing and buffering
for setup.

The ECO wrote ``6_1_fill.odb`` and its SDC, and then stopped with a Tcl
error past its last command (``eco.tcl, 630 extra characters after
close-brace``), because ``flow/eco.tcl`` was edited while the run read it;
OpenROAD reads a script a command at a time. Every check of the ECO had
passed before the database was written. The final report and GDS, which
``make eco`` runs after the ECO script, were then run by hand with
``make FLOW_VARIANT=f3_eco2 NUM_CORES=12 orfs-do-6_report`` and
``orfs-do-gds``.

Sign-off of f3_eco2
^^^^^^^^^^^^^^^^^^^

``make FLOW_VARIANT=f3_eco2 checks`` passed every own check, the clock
report included:

.. code-block:: text

   PASS  clk_mc insertion  7997 sinks, 215 to 284 ps, mean 238 ps, limit 350 ps
   PASS  clk_mc skew  69 ps, limit 80 ps
   PASS  clk_fe skew  65 ps, limit 80 ps
   PASS  clk_q skew  61 ps, limit 80 ps
   CLOCK REPORT PASS

``signoff run signoff/twinspot_sched.toml -D variant=f3_eco2`` (with the
hand-off views of ``f3_eco2`` in ``handoff/`` at the time) failed one item,
in the comparison of the database with its GDS:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 438 s
           fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS:
           on M2 at 60.996 1.737 um, on M2 at 56.994 4.743 um, on M2 at 142.494 12.843 um, ...

The GDS merge of ``f3_eco2`` warned ten times where run ``f3``'s did not,
on the same layer:

.. code-block:: text

   Warning: Joining path (or parts of it) because of short-edged begin or end segments
   (layer M2 (20/0), first point 283860,194868) (line=247562, cell=, file=6_final.def)

In the DEF these are wires that end in a segment of 3 units with no
extension, such as ``( 70680 * ) ( 70677 * 0 )`` in net ``_000216_``, which
the ECO did not touch: the incremental router rips up and reroutes
neighbours of its violations, and left these ends there. The stream joins
each away, so the GDS lacks a segment that the database holds. A first try
to find such nets in the database and route them again took every segment
under 10 database units as a stub, which flagged 8,896 nets, most of them
the short jogs at off-grid pins that the GDS keeps; it was stopped before
routing and is not in the flow. Telling the GDS stream's case apart (a
zero extension at a path's end) and routing those nets again is the next
step.

Setup, hold, slew and every other check of that run passed as on
``f3_eco``. Run ``f3_eco`` therefore stays the signed-off database, with
the ``clk_mc`` skew of 95 ps open in the own clock report.
