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

The router counted no violation at the end, in 39 minutes on six threads
at a peak of 29.4 GB, with no access-point stop (DRT-1231). Sign-off found
otherwise (below): the router's own count is not a clean route here.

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
hand-off views of ``f3_eco2`` in ``handoff/`` at the time) gave SIGNOFF FAIL
on three checks, and passed the other 27, setup (+21.1 ps) and hold
(+5.2 ps) among them:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS: on M2 at 60.996 1.737 um, ...
   FAIL  drc          2 of 8 items passed
           fail rule/M2.S.6: 395 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 1985 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
           fail rule/V1.M2.EN.2: 17636 of 'enclosure of V1 by M2 on one side : 5nm' ...
   FAIL  routing      5 of 20 items passed
           fail rules/Min_Area/M2: 20154 ...
           fail rules/Corner_Spacing/M3: 7949 ...
   SIGNOFF FAIL twinspot_sched (not signed off): 27 passed; failed: routing, drc, lvs

Run ``f3_eco`` passes all three on the same routing outside the ECO's nets,
so the violations come from the ECO's routing pass. They lie on thousands of
nets that the ECO did not touch (``_000012_``, ``_000117_`` and more), the
pass swept the whole grid in each of its four iterations, and the
violations are of the kinds that the flow's routing step handles (minimum
area, corner spacing, via enclosure). The arguments are not the cause: the flow's routing step of run ``f3``
called ``detailed_route -droute_end_iter 64 -verbose 1`` with only its
report and maze files added, as the ECO does. The difference is the
database that the router starts from: the flow's step routes the global
route's database, the ECO a routed, filled and reported one whose fillers
it removed. The cause was not found in this session. A rerouting ECO is
therefore still not shown to work on this block; the next step is to
compare the untouched nets' wires before and after the ECO's routing pass,
and to run the pass on the global route's database with the ECO's cells
added.

The GDS merge of ``f3_eco2`` also warned ten times where run ``f3``'s did
not, on the same layer:

.. code-block:: text

   Warning: Joining path (or parts of it) because of short-edged begin or end segments
   (layer M2 (20/0), first point 283860,194868) (line=247562, cell=, file=6_final.def)

In the DEF these are wires that end in a segment of 3 units with no
extension, such as ``( 70680 * ) ( 70677 * 0 )`` in net ``_000216_``, which
the ECO did not touch. The stream joins each away, so the GDS lacks a
segment that the database holds (the ``gds/wires`` item). Two tries to mend
them were stopped and are not in the flow: a search of the database for
short segments flagged 8,896 nets (and 24 on run ``f3``, whose GDS is
clean), and routing the ten nets that the stream's warnings name again, in
a new session from ``6_1_fill.odb``, reported 1,358,012 violations within
its first iteration.

The own checks above passed on that database, and sign-off's skew figure
fell from 67.5 to 55.9 ps. The skew fix itself works; the routing pass that
it needs does not yet. Run ``f3_eco`` therefore stays the signed-off
database, with the ``clk_mc`` skew of 95 ps open in the own clock report.
