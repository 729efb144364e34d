Release 1.0: runs rel1 and rel1_eco
===================================

This record gives every run behind release 1.0, in the order they were made,
with the commit of each and what it showed. The release notes
(``doc/release_notes.rst``) summarize it.

Commits
-------

==========  ==================================================================
Commit      What it changed
==========  ==================================================================
7fe619a     Clock balance after the tree (``runs/clock_balance.rst``);
            ``make signoff`` takes ``RELEASE=1`` and ``RECORD=1``
f49d796     Port buffers beside their pins (``runs/port_buffers.rst``)
0a0ddef     The ECO judges setup and hold one corner at a time
a598374     ``make signoff`` with ``RECORD=1 RELEASE=1`` runs the command
            twice, since it refuses ``--record`` with ``--release``
==========  ==================================================================

Between f49d796 and a598374 the flow's inputs other than the ECO script are
unchanged: ``git diff f49d796 a598374 -- rtl constraints flow scripts tb
signoff`` lists only ``flow/eco.tcl``. The Makefile changed only in its
``ci``, ``signoff`` and ``signoff-eco`` recipes, not in how it calls the
flow's stages.

Step 1: the flow from a clean checkout of f49d796 (run rel1)
------------------------------------------------------------

``make signoff FLOW_VARIANT=rel1 NUM_CORES=12 RELEASE=1 RECORD=1`` in a
fresh clone of f49d796, with its build folder under ``/var/cache``, started at
21:00 and reached the GDS at 22:16, 1 h 16 min on twelve threads:

===================================  ==========
Stage                                Time
===================================  ==========
Synthesis                            6 min 14 s
Floorplan, macros, taps, grid        1 min 1 s
Placement                            12 min 16 s
Clock tree, balance and repair       9 min 4 s
Global route and repair              7 min 18 s
Detailed route (7 iterations)        36 min 16 s
Fill, merge and final report         4 min 1 s
===================================  ==========

Detailed routing began at 30,817 violations and ended at 0 after seven
iterations, at a peak of 30.0 GB, against 23 iterations and 65 minutes in
run ``f3``. The clock balance gave the same figures as trial ``f5`` on the
same placement (``runs/clock_balance.rst``): ``clk_mc`` from 75.0 to 47.6 ps
on placement parasitics with two Vt swaps and one delay buffer. Global route
ended with no overflow (30.67% usage, 740,326 um) and met the flow's
margins (setup +30.1 ps, hold +15.0 ps); detailed routing left 595,471 um.

The ECO of that checkout (the ECO script of f49d796) then read, with both
corners loaded in one session:

.. code-block:: text

   Before the ECO
   worst slack max 24.4
   worst slack min -4.5
   [INFO RSZ-0046] Found 28 endpoints with hold violations.
   [INFO FLW-0980] ECO cells: 28 new, 0 resized, 0 moved; 56 nets to route

and started its rerouting step, which on run ``f3`` had left a database that
sign-off failed (``runs/eco_f3.rst``). The run was stopped there by hand.

The hold miss was not real. OpenROAD with the fast corner alone, the
functional constraints and the routed parasitics of ``rel1`` gave hold
+7.51 ps in ``func`` and +8.16 ps in ``shift``, and +7.51 ps again with
``scan_en`` left free as the flow leaves it. With both corners in one
session, a divided clock takes the slow corner's latency up to its divider
at the fast corner too, so the ECO saw hold misses that sign-off, one
corner at a time, does not.

Step 2: the ECO judges one corner at a time (commit 0a0ddef)
------------------------------------------------------------

``flow/eco.tcl`` now times the database in four OpenROAD sessions of its
own, ``func`` and ``shift`` at the slow corner for setup and at the fast
corner for hold, each with that corner's Liberty alone and the mode's
constraints as sign-off reads them, and decides and judges with those
figures. Its repairs still run in the two-corner session.

``make signoff-eco FLOW_VARIANT=rel1 NUM_CORES=12 RELEASE=1 RECORD=1``, the
steps of ``make signoff`` after the flow, in a fresh clone of 0a0ddef whose
build folder held ``rel1``'s results, took 20 min 20 s:

.. code-block:: text

   [INFO FLW-0969] before: func mode, slow corner alone, worst setup slack 24.4 ps
   [INFO FLW-0969] before: shift mode, slow corner alone, worst setup slack 3968.3 ps
   [INFO FLW-0969] before: func mode, fast corner alone, worst hold slack 7.5 ps
   [INFO FLW-0969] before: shift mode, fast corner alone, worst hold slack 8.2 ps
   [INFO FLW-0968] One corner at a time: setup 24.43456557970339 ps, hold 7.51190779250799 ps; the ECO's session reads hold -4.524547421485331 ps with both corners
   [INFO FLW-0979] clk_mc skew after the ECO: 51.5 ps, sinks 213.3 to 264.7 ps

The ECO edited nothing, so ``rel1_eco`` is ``rel1``'s routed database. The
views were built and copied into ``handoff/``. The sign-off command then
refused the two flags together:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

and ``make checks`` passed every own check (below).

Step 3: record and release runs (commit a598374)
------------------------------------------------

The same clone, moved forward to a598374 (the Makefile fix only), ran the
two sign-off runs that ``make signoff-eco RECORD=1 RELEASE=1`` now runs:

* ``signoff run signoff/twinspot_sched.toml -D variant=rel1_eco --out
  build/signoff/twinspot_sched.rel1_eco -j 12 --record``: **SIGNOFF PASS**,
  29 checks passed (lock, frozen, antenna, levels and record not applicable),
  15 min 48 s. ``runs/signoff.csv`` is this run's record.
* ``signoff run signoff/twinspot_sched.toml -D variant=rel1_eco --out
  build/signoff/twinspot_sched.rel1_eco.release -j 12 --release``: **SIGNOFF PASS**, 30 checks passed
  (lock, frozen, antenna and levels not applicable), all nine faults caught
  (``faults``, 9 of 9, the release faults among them), the figures equal to
  the record (``record``, 18 of 18), 20 min 0 s.

Main figures of the record run:

==================================  =========================================================
Figure                              rel1_eco
==================================  =========================================================
Setup, func, SS                     +24.4 ps (``issue_slot[0]`` to ``u_window[0]`` rank[3])
Hold, worst of all modes, corners   +4.1 ps (shift, FF, ``req_valid`` to ``request_valid``)
Hold, func, FF                      +7.5 ps
Slew, capacitance                   no pin over; worst slew 0.289 ns of 0.32 ns
Clock skew (sign-off), clock slew   45.2 ps, 38.2 ps
Port skew at port registers         25.2 ps at worst (shift, ``clk_mc``, limit 500 ps); in
                                    ``func`` 23.9 ps (``clk_fe``, limit 111.1 ps) and
                                    13.1 ps on ``clk_mc`` (limit 55.6 ps)
Static IR drop                      2.14% VDD, 2.56% VSS (17.9 mV), at queue RAM 7
Power, workload, TT                 69.8 mW (52.8 mW of it the register files' Liberty figures)
Die, aspect, utilization            24,661.8 um2, 1.3919:1, 57.8% routed
Placed cells, wire length           77,930 and 3,703 taps; 595,471 um, 973,031 vias
DRC, LVS, routing                   0 violations, 0 shorts, 0 opens
Coverage, mutants                   99.7% lines, 99.0% branches; 30 of 30, control 18 of 20
==================================  =========================================================

Own checks
----------

``make checks`` on ``rel1_eco`` (from the clone of 0a0ddef, whose check
scripts a598374 keeps unchanged): **Own checks passed**.

=====================  ===================================================================
Check                  Result
=====================  ===================================================================
four-state             PASS
divided-clocks         PASS; routed ``clk_fe`` and ``clk_q`` rise 55.1 and 60.2 ps after
                       ``clk_mc``, STA 55.0 and 60.1 ps
final-scan-sim         PASS, 8 chains, 0 wrong bits
final-clock-report     PASS: ``clk_mc`` 213 to 265 ps, skew 51 ps; ``clk_fe`` 202 to
                       257 ps, 54 ps; ``clk_q`` 213 to 261 ps, 48 ps; ``hclk`` 27 ps;
                       crossings 9, 23, 7 and 17 ps
slvt-share             PASS, 9.1%
utilization            PASS: 1.3919:1, 53.99% at the floorplan, 57.8% routed
crossing-report        PASS in both modes
=====================  ===================================================================

``clk_mc``'s spread of late arrivals, 95 ps in ``f3_eco``, is 51 ps: the
late end (queue RAM 0's ``rclk``, 284 ps in ``f3_eco``) is now 265 ps, and
the early end (the split gate ``_130272__split_3``, 189 ps) 213 ps.

Hand-off views and their checks
-------------------------------

``make -k -j4 FLOW_VARIANT=rel1_eco HANDOFF_THREADS=2 handoff-check`` and
``make FLOW_VARIANT=rel1_eco handoff-faults`` on commit a598374, against the
recording run's report; the figures are in ``doc/handoff.rst``:

==============  =====================================================================
Check           Result
==============  =====================================================================
LEF             PASS
SDC ``func``    PASS at both corners
SDC ``shift``   FAIL at both corners (OpenSTA drops the clock gates' rising arc with
                the test enable held at 1)
Liberty         ``func`` slow FAIL (118 outputs up to +8.5 ps, ``scan_in[0]`` and
                ``scan_in[1]`` setup +104.2 ps); ``func`` fast FAIL (only those two);
                ``shift`` slow FAIL (81 outputs up to +8.5 ps); ``shift`` fast PASS
Bad inputs      PASS: each check failed on its bad input
==============  =====================================================================

Repeat of the flow from a clean checkout
----------------------------------------

A second fresh clone, of commit 0a0ddef, ran ``make signoff
FLOW_VARIANT=rel1 NUM_CORES=12 RELEASE=1`` at a lower priority beside the
steps above. It was stopped in detailed routing at 23:21, when it and the
record run left 4 GB of memory free. Up to there its databases equal
``rel1``'s byte for byte (sha256 of ``2_floorplan.odb``, ``3_place.odb``,
``4_cts.odb`` and ``5_1_grt.odb``), and its synthesized netlist differs from
``rel1``'s only in the source paths of its ``src`` attributes. Whether the
routed database and the GDS repeat exactly was therefore not measured.
