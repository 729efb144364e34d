Release 1.0.1: the release run from a clean checkout of c1baed3
================================================================

Release 1.0.1 patches release 1.0's hand-off views and makes the GDS and
the SPEF repeat. This record gives the one run that makes and judges it,
and what the views' work found on the way. The release notes
(``doc/release_notes.rst``) summarize both.

Commits
-------

==========  ==================================================================
Commit      What it changed
==========  ==================================================================
68228f2     Fixed dates in the GDS and the SPEF (``scripts/fixed_dates.py``),
            written by ``make finish``, the ECO and ``make handoff``
9ba00ec     The plan's placement as built: the front end's two parts
            (``runs/front_end_placement.rst``)
c1baed3     The models' corrections and early views, the ``shift`` SDC's case
            settings on the scan flops, the new checks and their bad inputs,
            and the views rebuilt from run ``rel1_eco`` (release commit)
==========  ==================================================================

Against release 1.0, the flow's inputs differ only in the step that fixes
the dates after the GDS and the SPEF are written: ``git diff 5d586cc c1baed3
-- rtl constraints flow tb signoff/twinspot_sched.toml`` is empty.

The run
-------

``make signoff FLOW_VARIANT=rel1 NUM_CORES=12 RECORD=1 RELEASE=1`` ran in a
fresh clone of c1baed3 beside the project's lock, with an empty build folder
under ``/var/cache``. It started at 03:42 UTC and ended at 06:18, after 2 h 35 min, with exit status 0.

===================================  ============================
Stage                                Time
===================================  ============================
Synthesis                            7 min 10 s
Floorplan, macros, taps, grid        1 min 17 s
Placement                            11 min 38 s
Clock tree, balance and repair       10 min 20 s
Global route and repair              7 min 10 s
Detailed route (7 iterations)        41 min 6 s, 30.4 GB at peak
Fill, merge and final report         5 min 5 s
ECO (no edit), its report and GDS    6 min 49 s
Hand-off views and crossing report   11 min 40 s
Sign-off run, ``--record``           20 min 36 s
Sign-off run, ``--release``          23 min 27 s
``make checks``                      8 min 37 s
===================================  ============================

The flow reached the GDS at 05:07, 1 h 24 min after the start. Detailed
routing began at 30,817 violations and ended at 0 in seven iterations, as in
run ``rel1`` of release 1.0. The ECO read, one corner at a time, setup
+24.4 ps and hold +7.5 ps, and edited nothing:

.. code-block:: text

   [INFO FLW-0968] One corner at a time: setup 24.43456557970339 ps, hold 7.51190779250799 ps;
   the ECO's session reads hold -4.524547421485331 ps with both corners
   [INFO FLW-0979] clk_mc skew after the ECO: 51.5 ps, sinks 213.3 to 264.7 ps

Both sign-off runs gave SIGNOFF PASS. The recording run passed 30 checks,
with the lock compared (``lock``, 2 of 2) and every ``[[rebuilt]]`` entry
equal to its build (16 of 16), and wrote ``runs/signoff.csv`` with the same
16 figures as release 1.0, so the file did not change. The release run
passed 31 checks, with the nine faults caught and the 18 items of the record
equal:

.. code-block:: text

   PASS  rebuilt      16 of 16 items passed, 2 s
   PASS  faults       9 of 9 items passed, 272 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=69.844 period_ns=1.111 setup_slack_ns=0.024 ...
   SIGNOFF PASS twinspot_sched: 31 passed; not applicable: frozen, antenna, levels

The figures are release 1.0's: setup +24.4 ps (``func``, slow corner), hold
+4.1 ps (``shift``, fast corner), IR drop 2.56%, 69.8 mW, 77,930 placed
cells and 595,472 um of wire. ``make checks`` passed every own check
(``Own checks passed``), with the skew of ``clk_mc``, ``clk_fe``, ``clk_q``
and ``hclk`` at 51, 54, 48 and 27 ps.

The same bytes
--------------

``make handoff-update`` copied the rebuilt views into the checkout, and
``git status`` in the checkout then showed no change: every committed view,
``handoff/MANIFEST.rst`` included, was written again byte for byte. The
manifest holds the checksums of the GDS and the SPEF, so these repeated
too.

The GDS of this run and release 1.0's (``6_final.gds`` of run ``rel1_eco``)
have the same size, 123,396,784 bytes, and differ in 3,164 bytes, all
within the date fields of the library header and the 225 structure
headers. With those fields zeroed by ``scripts/fixed_dates.py``, release
1.0's GDS equals this run's (``cmp``, sha256 1f3817a3...). The SPEF equals
release 1.0's once its ``*DATE`` line is fixed. The script fails on a GDS
that ends inside a record header (a copy cut at 100,000 bytes), and does
not change a file whose dates are already fixed.

The views
---------

The views were first built from release 1.0's database, run ``rel1_eco``,
on the working tree of c1baed3 (``make -j2 FLOW_VARIANT=rel1_eco handoff``),
and judged with ``make -k -j4 FLOW_VARIANT=rel1_eco handoff-check`` and
``make FLOW_VARIANT=rel1_eco handoff-faults``. Every check passed at every
view, and every check failed on each of its bad inputs. After the release
run, both targets ran again in its checkout against its own sign-off
report, and gave the same results (``LEF CHECK PASS``, four ``SDC CHECK
PASS``, four ``LIBERTY CHECK PASS``, ``HANDOFF FAULTS PASS``).

The clock-to-output error of release 1.0 (up to 8.5 ps optimistic at the
slow corner) was taken to be the wire from the port buffer to the pin.
Timing the outputs on the flat block at each load moved ``scan_out[5]``'s
table by about 1 ps (574.0 ps interpolated from the old table against 574.9
ps timed, at 10 fF), so that was not the cause. The cause was the clock
port's driver. In the block, the hand-off SDC's driver reaches the root of
the ``clk_mc`` tree after 37.4 ps at the slow corner without derates, with
the clock net's resistance behind the pin. At the top, the same driver
takes 29.0 ps into the model's ``clk_mc`` pin, a lumped 15.65 fF. The
difference, 8.4 ps, is the error. A first attempt replaced the clock ports'
drivers in the hand-off SDC by their edges (``set_input_transition``), but
that moved the SDC's ``func`` hold 5.3 ps off sign-off's, and was dropped.
The models are now made with the drivers in place and have the driver's
delay at the top taken off each arc. The data inputs need the same: with
only the clock's driver handled, nine inputs were still up to 5.3 ps
optimistic at the slow corner, because the input driver's edge slows the
first gate inside the block.

=============================  ============================================  ==============================
Model minus flat block         Release 1.0                                   Release 1.0.1
=============================  ============================================  ==============================
Inputs, ``func`` slow          -4.7 to +104.2 ps (``scan_in`` +104.2)        -4.30 to 0.00 ps
Outputs, ``func`` slow         +4.8 to +8.5 ps                               -1.93 to -0.20 ps
Output hold, ``func`` fast     +7.0 to +410.5 ps, not judged                 +0.07 to +0.91 ps
Resets, ``func`` slow          +102.5 to +210.6 ps, not judged               0.00 ps
Port checks, ``shift``         125 at the slow corner                        666 at each corner
=============================  ============================================  ==============================

Each correction was left out in turn (``handoff_model.py --without``), and
the Liberty check failed every time:

=================  ================================================================
Left out           Liberty check, ``func`` slow
=================  ================================================================
Drivers            331 checks optimistic, ``ahb_hready`` setup +19.6 ps
Uncertainty        ``scan_in[0]`` and ``scan_in[1]`` setup +100.0 ps
Resets             the four resets, +105.0 to +207.5 ps
Early view         161 output holds, up to +419.2 ps
Output tables      161 output holds, up to +439.3 ps
=================  ================================================================

In ``shift`` mode, 1,098 clock gates and the 6,910 registers behind them
dropped out of OpenSTA with the case settings at the ports. With the scan
selection held at the scan flops' SE pins and the budgets set again from the
register that sign-off's helper picks once every register is clocked, each
path group came within 0.04 ps of sign-off's at both corners. With the new
settings alone, the budgets still pointed at the registers chosen while the
gates were closed, and output setup and output hold stayed 10.2 ps and
5.0 ps off at the slow corner.

Not run or not checked
----------------------

* The typical corner has no hand-off view, as in release 1.0.
* With the project's derates the models stay up to 55 ps optimistic on
  ``ring_in_data[0]`` setup, because the block derates its inner paths and
  the register files. The check reports this and does not judge it.
* The ECO's rerouting step is still not shown to pass sign-off; this run
  needed no edit.
