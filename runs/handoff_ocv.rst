Hand-off models with on-chip variation (run rel1_eco)
=====================================================

Finding
-------

The timing models of release 1.0.1 were written without derates, and the
hand-off documents told a top to derate the models' arcs itself. With the
block's own derates (5% early and late on cells and nets, 10% on the
register files) the models came out up to 55 ps optimistic against the flat
block, at ``ring_in_data[0]`` setup in ``shift`` mode at the slow corner.
The Liberty check reported this figure and did not judge it.

Cause
-----

``write_timing_model`` moves the SDC's derates aside while it builds a
model, so its setup and hold checks are those of the underated block. A
top that derates the model's arcs moves only the clock-to-output delays.
The checks are timing checks, which a design-wide ``set_timing_derate``
leaves alone, so the derates that the block puts on the data path to each
input register and on its clock tree never reach them. At
``ring_in_data[0]`` the derates move the setup margin by 56.5 ps at the
slow corner.

Fix
---

``scripts/handoff_measure.tcl`` now times the flat block with the hand-off
SDC's derates and writes every figure a second time without them. A new
session per view times each input's setup and hold margin at each clock pin
as ``write_timing_model`` finds them (an arrival at 0 from OpenSTA's default
arrival clock, worst over the registers). ``scripts/handoff_model.py`` moves
each check by the change that the derates make to its margin, and takes the
output tables, the resets' checks, the folded uncertainty and the drivers'
delays at the top from the derated figures. The models are therefore
written for a top that leaves the block's arcs underated, with a 1.0
derate on the ``twinspot_sched`` library cell, and derates only its own
cells. The Liberty check builds that top and judges the derated slacks at
5 ps. A sixth fault, ``--without derates``, writes the model from the
underated figures, which gives release 1.0.1's model again.

The margins without derates are ``write_timing_model``'s own to the
printed 0.001 ps at every check of every view, so the correction rests on the same
paths as the arcs:

.. code-block:: text

   Checks moved by the block's derates: 680
   Largest derate shift, setup_rising: +56.527 ps at ring_in_data[0]
   Largest derate shift, hold_rising: +23.963 ps at scan_in[0]
   Largest difference of write_timing_model's checks from the measured margins: -0.000 ps at ring_in_data[9] setup_rising fall

The run
-------

The views were built from run ``rel1_eco`` (release 1.0.1's database,
rebuilt, with the GDS and SPEF checksums of the release) on commit 45bbeb3
of branch ``handoff-ocv``, with ``make -j3 FLOW_VARIANT=rel1_eco
HANDOFF_THREADS=1 handoff-views`` and then ``make FLOW_VARIANT=rel1_eco
handoff``. The checks ran with ``HANDOFF_THREADS=1``, one target at a
time or two to three side by side, and ``make handoff-faults`` with
``HANDOFF_THREADS=4``. The SDC check needs a sign-off report of the run,
so ``signoff run signoff/twinspot_sched.toml -D variant=rel1_eco --only
timing -j 1`` was run for it (``SIGNOFF PARTIAL``, 8 checks passed, setup
+24.4 ps and hold +4.1 ps as in release 1.0.1).

The four models and SDCs took 27 min on three single-thread sessions at a
time, beside the sign-off run on one core (22 min), and ``make handoff``
then added the crossing report, the copies and the manifest in 6 min. The
margins session takes about 2.5 min of each view. The LEF, the netlist, the
SDCs, the crossing report and the checksums of the GDS and the SPEF came
out equal to release 1.0.1's, and only the eight models changed.

Results
-------

Model minus flat block, worst at each end over every port check, in ps.
Before is release 1.0.1's committed views on a top that applies the SDC's
derates to every cell, the model included, as its documents said. After is
the new views on a top that keeps the model's arcs underated. The flat block
is the same in both. Without derates, the new models stay pessimistic by the
block's derates, which the check reports and does not judge.

==============  =========================  ===============  ===================  ===================
View            Before, with derates       Before, without  After, with derates  After, without
==============  =========================  ===============  ===================  ===================
``func`` slow   -2.03 to +45.22 (247 over  -4.30 to +1.52   -12.68 to +1.44      -61.86 to 0.00
                5 ps)
``func`` fast   -0.97 to +27.58 (246)      -1.92 to +0.91   -5.92 to +0.87       -35.34 to 0.00
``shift`` slow  -2.03 to +54.99 (340)      -1.93 to +1.51   -2.90 to +1.44       -57.90 to -0.98
``shift`` fast  -0.97 to +32.16 (340)      -0.92 to +0.91   -1.35 to +0.87       -33.50 to -0.53
==============  =========================  ===============  ===================  ===================

The most optimistic check before is ``ring_in_data[0]`` setup in every view.
After, the most optimistic is ``ring_out_data[43]`` hold, the residual that
release 1.0.1 already had. The before figures without derates agree
with release 1.0.1's record to 0.01 ps.

.. code-block:: text

   INFO  with derates  670 checks judged, largest difference -12.68 ps at ring_in_data[44] setup (input, flat 1030.736 ps, model 1018.056 ps)
   PASS  slack  0 port checks optimistic by more than 5 ps with derates
   INFO  228 port checks pessimistic by more than 5 ps with derates {ring_in_data[44] setup -12.7} ...
   INFO  without derates  670 checks not judged, largest difference -61.86 ps at ring_in_data[0] setup (input, flat 1003.332 ps, model 941.472 ps), 0 optimistic and 662 pessimistic by more than 5 ps
   LIBERTY CHECK PASS

``make handoff-check`` passed at every view: ``LEF CHECK PASS``, four
``SDC CHECK PASS`` (every path group within 0.04 ps of sign-off's) and four
``LIBERTY CHECK PASS``. After the views were committed, the whole target ran
once more (``make -k -j4 FLOW_VARIANT=rel1_eco HANDOFF_THREADS=1
handoff-check``, 2 min) and gave the same nine passes.

``make handoff-faults`` passed (``HANDOFF FAULTS PASS``, 3 min on four
single-thread checks at a time). Every check failed on its bad input, with
the ``func`` slow models judged with derates:

======================================  ==============================================
Bad input                               Liberty or other check
======================================  ==============================================
Model without derates                   569 checks optimistic, ``ring_in_data[0]``
                                        setup +45.2 ps
Model without the drivers' delays       331, ``ring_out_data[43]`` hold +29.0 ps
Model without the capture uncertainty   ``scan_in[0]`` and ``scan_in[1]`` setup
                                        +97.1 ps
Model without the reset checks          the four resets, ``rst_q_n`` setup +194.2 ps
Model without the early view            161, ``ahb_hrdata[28]`` hold +473.1 ps
Model without the output tables         193, ``ahb_hrdata[28]`` hold +455.8 ps
25 ps of clock driver in the model      126, ``dfi_init_complete`` setup +22.1 ps
Abstract with a moved pin and no M3     ``FAIL  edges`` and ``FAIL  obstruction/M3``
SDC without the ``clk_mc`` uncertainty  ``setup/func/SS`` 33.4 ps off sign-off
``shift`` case settings on the ports    6,910 of 10,716 register clock pins
                                        unclocked
======================================  ==============================================

The model without derates is release 1.0.1's committed model, line for
line but for its header, so this fault is the finding itself. It fails more
checks here (569) than in the before column (247), because this top also
leaves the outputs' arcs underated.

Not checked and open
--------------------

* In ``func`` mode the 228 checks of ``req_*`` and ``ring_in_*`` are
  pessimistic with derates, by up to 12.7 ps at the slow corner and 5.9 ps
  at the fast corner (4.3 ps without derates in release 1.0.1). These
  ports count in ``clk_fe`` and ``clk_q`` cycles, which the top times
  against virtual clocks. The cause was not found. It passes the check,
  which fails only optimistic models, and it does not appear in ``shift``
  mode, which has no divided clocks.
* The models' insertion delays (``min_clock_tree_path`` and
  ``max_clock_tree_path``) stay ``write_timing_model``'s, without derates.
  They enter no slack.
* A top that derates the model's arcs as well counts the block's variation
  twice. This is pessimistic only (up to 29.4 ps on ``func`` outputs at the
  slow corner, timed on the committed netlist without parasitics), so the
  Liberty check does not catch it, and the integration guide gives the
  commands that avoid it.
* The SDC check was judged against a sign-off run restricted to timing,
  not a full sign-off run, and that run's report was the only one for this
  database.
* The item that ``make handoff-faults`` looks for in the SDC fault without
  the uncertainty, ``FAIL  setup``, is also printed when the sign-off report
  is missing, so that case would pass for the wrong reason. In this run the
  log shows the failure on ``setup/func/SS``.
* The typical corner has no hand-off view, as before.
* The views were not judged by a full ``signoff run`` of the variant, whose
  ``rebuilt`` check compares them with the committed ones.
