Twinspot-SCHED release notes
============================

Release 1.0
-----------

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
