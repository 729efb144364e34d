Full pass f3: closure of the sign-off misses
============================================

Run ``f3`` took commit 9508c6b from synthesis to GDS on twelve threads, one
stage target at a time (``make FLOW_VARIANT=f3 NUM_CORES=12`` with ``synth``,
``floorplan``, ``place``, ``cts``, ``route`` and ``finish``), then ran the ECO
(``make FLOW_VARIANT=f3 NUM_CORES=12 eco``, variant ``f3_eco``), the hand-off
views of ``f3_eco`` and the sign-off command on ``f3_eco``. These are the
steps of ``make signoff``, with the variant named and the thread count
pinned at twelve. The flow's inputs of commit 9508c6b are those of the
commits that follow it up to this record: later commits change documents,
reports and scripts outside the flow, and ``flow/eco.tcl`` only by a trial
switch that is off by default.

It is the first run with the fixes of the closure issue: the split clock
gates' enable nets repaired where the gates are built (``cts_pre.tcl``), the
wire parasitics scaled by the correlation with run ``f1``'s extraction
(``flow/layer_rc.tcl``, ``runs/parasitic_correlation.rst``), and the repair
margins set from the measured spread (setup 30 ps, hold 15 ps, slew 15%,
capacitance 20%).

Run f2, lost
------------

Run ``f2`` had the same flow inputs (commit e6f7708, whose flow files equal
9508c6b's with the trials off) and started from run ``f1``'s synthesis. It
reached detailed routing and was lost with its machine during the router's
second iteration. Its figures up to global route are those of ``f3`` below,
to the cell: 1,093 split gates, 54 slew and 2 capacitance violations on
their enable nets repaired with 115 buffers, 4,726 hold buffers at the clock
tree, and at global route 0 overflow, 30.68% usage and 740,427 um of wire,
setup +30.1 ps and hold +15.0 ps on the flow's estimate
(``runs/excerpts/f2.txt``). The first routing iteration of ``f2`` ended
with 30,175 violations, as in ``f3``.

Stages
------

=========================  ==========  ==============================================================
Stage                      Time        Result
=========================  ==========  ==============================================================
Synthesis                  10 min      71,686 cells (sign-off counts 71,676 of the netlist)
Floorplan                  1.5 min     die 185.274 x 133.110 um, 53.99% with taps and macros
Global placement, scan     10 min      ``scan_en`` tree 572 buffers in 3 levels, 8 chains
Resize, detailed place     3.5 min     13 slew violations repaired with 23 buffers
Clock tree and repair      8 min       182 leaf gates split into 1,093; their enable nets: 54 slew
                                       and 2 capacitance violations, 115 buffers, 38 resized;
                                       4,726 hold buffers
Global route and repair    9.5 min     0 overflow, 30.68% usage, 740,427 um; 20 buffers for 13 slew
                                       violations, 99 hold buffers; setup +30.1 ps, hold +15.0 ps
Detailed route             65 min      0 violations after 23 iterations, 595,609 um, 972,207 vias,
                                       peak 29.5 GB
Fill, final report, GDS    6 min
ECO (``f3_eco``)           7 min       no edit: setup +21.1 ps, hold +4.5 ps, no slew or
                                       capacitance violator on the flow's extraction
=========================  ==========  ==============================================================

The times are those of twelve threads (run ``f1`` took 136 minutes of
detailed routing on eight). The flow's setup and hold figures are on its
estimated parasitics, scaled by ``flow/layer_rc.tcl``, with margins of 30 ps
(setup) and 15 ps (hold).

The router's first iteration ended with 30,175 violations (31,883 in
``f1``), and the iterations went 30,175, 5,639, 4,622, 124, 13, 2, then a
single violation for 16 iterations until the 23rd cleared it.

Global route congestion
-----------------------

``make FLOW_VARIANT=f3 congestion-map`` routes the repaired global-route
database again with the flow's settings (742,164 um, 30.71% usage, no
overflow) and dumps the router's usage per tile. Of 75,725 tiles, 410 stand
at 100% (full, none over), 6,341 at 90% or more and 20,349 at 80% or more,
with a mean of 65.5%. The map in ``runs/excerpts/f3.txt`` shows the full
tiles along the north edge between the queue RAMs' pin columns, in the
window region of the north half, and along the west edge at the rank RAMs.
The south third, with the picker band and the command encoder, stays under
80%. The map's converter stops on any line that it cannot read, and was seen
to do so on a tile line with a word in place of its value.

Classes of the closure, before and after
-----------------------------------------

Run ``f1`` is the run before the fixes; ``f1_eco`` its swap-only ECO;
``f3`` and ``f3_eco`` this run. Sign-off figures are those of
``signoff run signoff/twinspot_sched.toml -D variant=...`` on each
database.

===========================  ==============================  ==============================  =====================================
Class                        ``f1`` / ``f1_eco``             ``f3_eco``                      Cause and fix
===========================  ==============================  ==============================  =====================================
Slew, slow corner            108 pins / 59 pins, worst       none                            Split leaf gates were built after the
                             366 / 352 ps (320 ps limit)                                     placement repair; ``cts_pre.tcl`` now
                                                                                             repairs their enable nets where it
                                                                                             builds them (54 slew, 2 capacitance
                                                                                             violations, 115 buffers). The ECO no
                                                                                             longer swaps cells to clear slew.
Setup, ``func``, SS          -23.7 ps / +10.2 ps after       +21.1 ps with no ECO edit       The estimate was 20.8 ps optimistic on
                             422 SLVT swaps                                                  the worst paths; it is now scaled per
                                                                                             layer from ``f1``'s extraction, and the
                                                                                             setup margin is 30 ps. Global route saw
                                                                                             +30.1 ps, extraction +21.1 ps.
Hold, all modes and corners  +4.3 ps / +3.5 ps               +4.8 ps (``shift``, FF,         Hold margin 15 ps in the flow
                                                             ``ring_in_data[58]`` to a rank  (4,726 buffers at the tree, 99 at
                                                             RAM)                            global route)
Clock insertion, SS          ``clk_mc`` 218 to 274 ps        189 to 284 ps (limit 350)       met
Clock skew in a domain, SS   ``clk_mc`` 56 ps                95 ps (limit 80): three flops   Split gates with few sinks arrive
                                                             on a split gate at 189 ps, a    early, register file clocks hang on
                                                             queue RAM's ``rclk`` at 284 ps  far copies of leaf buffers. The ECO's
                                                                                             skew step gives 69 ps in ``f3_eco2``,
                                                                                             whose rerouting pass fails sign-off
                                                                                             (``runs/eco_f3.rst``); open
Crossing skew                10 / 36 / 5 / 12 ps             17 / 35 / 12 / 19 ps            met (limit 80 ps)
Static IR drop               2.14% / 2.55%                   2.55% (17.9 mV)                 met (limit 3%)
===========================  ==============================  ==============================  =====================================

Sign-off of f3_eco
------------------

``signoff run signoff/twinspot_sched.toml -D variant=f3_eco --record`` with
the configuration and pending list of commit f9e08a6 took 31 minutes on ten
jobs:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  faults       3 of 3 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS twinspot_sched: 30 passed; not applicable: frozen, antenna, levels, record

A first start of the same run, before the two slew rows left the pending
list, failed only on those rows ("nothing fails under the pending row ...:
remove the row"), and was stopped.

==========================================  ==============================================
Figure                                      Run ``f3_eco``
==========================================  ==============================================
Setup, ``func``, SS / TT / FF               +21.1 ps / +180.9 ps / +228.8 ps
Setup, ``shift``, SS                        +3.66 ns
Hold, ``func``, SS / TT / FF                +30.1 ps / +17.7 ps / +6.2 ps
Hold, ``shift``, SS / TT / FF               +28.5 ps / +13.5 ps / +4.8 ps
Clock slew                                  38.4 ps
Port skew, worst                            23.1 ps
Static IR drop                              2.55% (17.9 mV)
Power, workload, typical corner             69.6 mW (52.8 mW of it the register files' Liberty figures)
Wire length                                 595,610 um
Die                                         24,661.8 um2, 1.3919:1
==========================================  ==============================================

Own checks of f3_eco
--------------------

``make FLOW_VARIANT=f3_eco checks`` ran beside the first sign-off start:

=========================  ======  ==============================================================
Check                      Result  Figures
=========================  ======  ==============================================================
``four-state``             PASS    no control output unknown after reset
``divided-clocks``         PASS    simulated edges of the routed clock generation match STA
``final-scan-sim``         PASS    8 chains shifted
``final-clock-report``     FAIL    ``clk_mc`` skew 95 ps (limit 80); insertion ``clk_mc`` 189 to
                                   284 ps, ``clk_fe`` 201 to 273, ``clk_q`` 202 to 262, ``hclk``
                                   128 to 156; crossings 12 to 35 ps
``slvt-share``             PASS    8.8% SLVT (6,888 of 78,110 cells)
``utilization``            PASS    53.99% at the floorplan, 57.8% routed
``crossing-report``        PASS    0 multicycle exceptions; crossing skew 12 to 35 ps
=========================  ======  ==============================================================

The clock report takes a domain's skew as the spread of late arrivals over
all its sinks, register clock pins and register file clocks, at the slow
corner on the routed parasitics. Sign-off's own skew figure, between the
launching and capturing registers of timed paths, is 67.5 ps. The earliest
``clk_mc`` sinks are three window flops (``u_window[18].u_bank_window.row[25]``,
``[27]`` and ``[28]``) on the split gate ``_130272__split_3`` at 189 ps, 19 ps
before the next sink; the latest is the clock of queue RAM 0
(``u_queue_g[0].u_queue.u_ram/rclk``) at 284 ps, on the copied leaf buffer
``clkbuf_regfile_0`` that the tree step places 44.6 um from the buffer it
copies. Without these two ends, the spread is 70 ps. The ECO's clock skew
step and its variants are in ``runs/eco_f3.rst``.

Placement against the plan
--------------------------

``doc/images/placement.png`` and ``doc/images/layout.png`` are made by
``make FLOW_VARIANT=f3_eco pictures`` from this run's ``6_final.odb`` and
final report. The picture attributes every one of the 75,788 logic cells to
a unit: 11,366 (15.0%) by name (10,231 by their instance path, 1,135 by the
unit output net that a top-level flop is named after) and 64,422 (85.0%) by
connectivity, where in each round an unattributed cell takes the unit held by
most of its attributed neighbours on signal nets; eight rounds reach every
cell. Clock nets are left out of the vote, and the 2,322 clock tree cells,
the taps and the fillers are drawn as classes of their own. A combinational
cell on a path between two units goes to the one with more cells next to it,
so unit borders in the picture are approximate.

The placement repeats run ``f1``'s arrangement: the macros, the picker band
across the middle of the south half, bank timing below it, the command
encoder in the south-east and the rank engine in the west half. The 32 bank
windows lie in the north-east and centre, grouped by bank group but not in
one slice under each queue RAM. The bank-slice trials of
``runs/bank_slices_trial.rst`` (regions, fences and window flop padding)
found no arrangement that the figures favoured, so none is enabled, and the
plan describes the placement as built.

Release bars on f3_eco
----------------------

``signoff run signoff/twinspot_sched.toml -D variant=f3_eco --release`` with
the configuration of commit b413da1 took 29 minutes on twelve jobs and gave
SIGNOFF PASS: 31 checks passed, every one of the nine faults was caught
(the six release faults included), and the recorded figures equal
``runs/signoff.csv``:

.. code-block:: text

   PASS  faults       9 of 9 items passed, 310 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS twinspot_sched: 31 passed; not applicable: frozen, antenna, levels

A first release run, with the configuration before b413da1, failed on five
release faults with "the command fails without the fault": the project's
copy in a fault run leaves out built files over 1 MB once the build is over
3 GB, so the routed SPEF and the floorplan database were missing. Each of
those faults now names the files it reads (``needs``). This is not release
1.0: that needs ``make signoff`` from a clean checkout of the release
commit, and the own clock skew target and the hand-off model checks are
still open.
