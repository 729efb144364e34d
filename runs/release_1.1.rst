Release 1.1: the FR-FCFS fallback bit as a functional ECO
==========================================================

Release 1.1 adds ``RANK_CTRL.fr_fcfs`` to release 1.0.1 by a functional
ECO on its routed database (variant ``rel11``). This record gives the base
rebuild, the patch, the routing, the sign-off runs and what stays open.
The sections from "Base" to "Sign-off" give the runs that were first made
stage by stage in the main build folder, on the commits that they name.
The release run, one ``make signoff NUM_CORES=12 RECORD=1 RELEASE=1`` from a
clean checkout of commit bead45b, repeated every one of them exactly (next
section).

The release run
---------------

``make signoff NUM_CORES=12 RECORD=1 RELEASE=1`` ran in a fresh clone of
commit bead45b beside the project's lock, with an empty build folder under
``/var/cache``, on a machine with 15 cores and 47 GB. It started at
20:49:22 UTC and ended at 23:53:54 on 2026-12-22, after 3 h 4 min 32 s,
with exit status 0. ``make signoff`` wrote the stage times below to
``build/stage_times.txt`` (``scripts/stage_time.sh``); the flow's steps
inside the base are the ``Elapsed time`` lines of their logs.

======================================  ==============  ===============================================
Stage                                   Time            What it did
======================================  ==============  ===============================================
``base``: release 1.0.1 rebuilt         80 min 18 s     flow run ``rel1`` on twelve threads (synthesis
                                                        6 min 1 s, floorplan 1 min 4 s, placement 8 min
                                                        45 s, clock tree 8 min 37 s, global route 6 min
                                                        9 s, detailed route 39 min 9 s at 30.1 GB, fill
                                                        and final report 4 min 2 s), its no-edit ECO
                                                        ``rel1_eco`` with report and GDS, and the GDS
                                                        checksum: ``BASE CHECKSUM PASS``
``synthesis``: the new RTL              3 min 36 s      ``make eco-synth``
``eco``: the functional ECO             26 min 46 s     patch, placement, scan, routing, final report
                                                        (3 min 35 s) and GDS of ``rel11``
``views``                               15 min 34 s     ``make FLOW_VARIANT=rel11 handoff``
``views-update``                        1 s             ``make handoff-update``: no committed view
                                                        changed (``git status`` clean)
``signoff-record``                      20 min 53 s     ``--record``: SIGNOFF PASS, 31 checks;
                                                        ``runs/signoff.csv`` unchanged
``signoff-release``                     21 min 45 s     ``--release``: SIGNOFF PASS, 32 checks
``checks``                              15 min 39 s     ``make checks`` with ``eco-mutants``: every own
                                                        check passes, 15 of 15 mutants caught
======================================  ==============  ===============================================

The ECO repeated the stage-by-stage run exactly: the same 430 patch cells,
5 swept gates, 34 tree buffers, routing attempts with 51, 29, 9, 6, 1 and
no markers, 569 fillers removed and 829 added, and no net changed outside
the ECO's 934. Its GDS has the checksum of ``handoff/MANIFEST.rst``
(``de9496d5...``), and every committed view was rebuilt byte for byte.

.. code-block:: text

   release 1.0.1 GDS: built 1f3817a36ed6bfa5199fcd63d0f55d64cb5817a23c8e531a7328c29cf4b26693, released 1f3817a36ed6bfa5199fcd63d0f55d64cb5817a23c8e531a7328c29cf4b26693
   BASE CHECKSUM PASS
   [INFO FLW-0733] ECO: net comparison of 78762 nets, 0 changed outside the ECO's 934 nets
   SIGNOFF PASS twinspot_sched-1.1: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS twinspot_sched-1.1: 32 passed; not applicable: antenna, levels
   ECO MUTANTS PASS: 15 of 15 mutants caught
   Own checks passed

In the release run, ``rebuilt`` passed 17 of 17 items, ``faults`` 9 of 9,
``record`` 20 of 20, ``frozen`` 6 of 6 (``cells_added`` 468,
``cells_removed`` 5, ``cells_moved`` 0, ``cells_resized`` 0,
``nets_rerouted`` 932), and ``equiv`` and ``rtl`` 6 of 6 each. Setup was
+24.5 ps (``func``, slow corner), hold +4.4 ps (``shift``, fast corner),
the IR drop 2.56%, the power 69.6 mW and 78,393 cells placed. The own
checks read ``clk_mc`` skew 51 ps, ``clk_fe`` 54 ps, ``clk_q`` 48 ps and
``hclk`` 29 ps, the scan shift through all eight chains (seven of 1,497
flops and one of 227) with no bit wrong, and an SLVT share of 9.5%.

The hand-off checks are not part of ``make signoff``. On the release run's
views and its ``--release`` report, ``make FLOW_VARIANT=rel11
handoff-check`` passes every view (LEF, the four Liberty pairs with
derates, from -12.68 to +1.44 ps against the flat block, and the four
SDCs), and ``make FLOW_VARIANT=rel11 handoff-faults`` on commit bc2c435
sees every check fail on each of its ten bad inputs, the model written
without derates among them. A first ``handoff-check`` started before the
sign-off report existed failed its four SDC checks on the missing report,
as it should. The same missing report had also matched the pattern by
which ``handoff-faults`` judged its ``no_uncertainty`` fault, so that the
fault would have counted as caught for the wrong reason. Commit bc2c435
ties the pattern to the ``setup/func/SS`` group: on the output of the
``no_uncertainty`` check run while the report was missing, the old pattern
matched (``FAIL  setup  build/signoff/twinspot_sched.rel11/report.json is
missing``) and the new one finds nothing. With the report in place, the
faults read:

.. code-block:: text

   without_derates:
   OPTIMISTIC  ring_in_data[0] setup +45.2
   no_uncertainty:
   FAIL  worst_setup/func/SS  57.886 ps, sign-off 24.486 ps, difference +33.400 ps (at most 1.0)
   shift_case:
   FAIL  clocked/shift/SS  6912 of 10718 register clock pins get no clock, first fe_req_rst$_DFF_P_/CLK
   HANDOFF FAULTS PASS: every check failed on its bad input

The hand-off check and the faults took 9 min 22 s together, two sessions
at a time, started after the ``--release`` run while ``make checks`` ran.

Release commit
--------------

The release commit is fc198e8: commit bead45b of the release run, the
pattern of the ``no_uncertainty`` hand-off fault (bc2c435) and the
documents; ``git diff bead45b fc198e8 -- rtl constraints flow tb eco
signoff scripts handoff`` is empty. On the release run's build,
``signoff run signoff/twinspot_sched_eco.toml -D variant=rel11 --out
build/signoff/twinspot_sched.rel11.fc198e8 -j 12 --release`` on fc198e8
gives **SIGNOFF PASS** with 32 checks (``rebuilt`` 17 of 17, ``faults`` 9 of
9, ``record`` 20 of 20) in 23 min 40 s, and ``make eco-touched-slack`` there
repeats the touched-path slacks above to the tenth of a picosecond.

``make results`` runs ``make signoff`` and then the reports, pictures and
hand-off checks that the documents cite. Its later steps were run on the
release run's build rather than from a clean folder: ``units``,
``check-floorplan``, ``clock-report`` and ``early`` on ``rel1``, and
``eco-picture``, all passing, in 2 min 22 s; ``make eco-touched-slack``,
``handoff-check`` and ``handoff-faults`` as above. ``pictures`` on ``rel1``
gave a placement picture labelled ``rel1`` where the committed one names
``rel1_eco``, the same database, so the target now takes the pictures from
``rel1_eco``, which rebuilds ``doc/images/placement.png``,
``doc/images/layout.png`` and ``doc/images/layout_release_1.1.png`` byte for
byte.

Base
----

``make eco FLOW_VARIANT=rel1 NUM_CORES=12`` rebuilt release 1.0.1's database
from the frozen RTL and flow (commit f29bb94, whose flow inputs are those of
c1baed3) in 1 h 22 min, with detailed routing going from 30,817 markers to
none as in the release run. ``make eco-base`` then compares its GDS with the
checksum of release 1.0.1's manifest, kept in ``eco/release_1.0.1.sha256``:

.. code-block:: text

   release 1.0.1 GDS: built 1f3817a36ed6bfa5199fcd63d0f55d64cb5817a23c8e531a7328c29cf4b26693, released 1f3817a36ed6bfa5199fcd63d0f55d64cb5817a23c8e531a7328c29cf4b26693
   BASE CHECKSUM PASS

Patch
-----

``make eco-synth`` synthesizes the patched RTL with the flow's own script,
except that ``rank_force`` is kept as a module until it is mapped
(``eco/synth.tcl``). Its inputs are then the unchanged next ranks, which the
routed database has at the D pins of its rank registers. ``eco/patch.py``
copies the cone of every register and output that the change reaches, up to
registers, ports and those cuts, and leaves out the synthesis buffers:

.. code-block:: text

   ECO patch: 396 registers named otherwise than in the database, for example $auto$ff.cc:337:slice$133559; a cone that reaches one fails
   ECO patch: 429 cells kept apart under u_rank_engine.u_vector.u_force, new registers ['u_ahb_regs.rank_regs[55]$_DFFE_PP_', 'u_rank_engine.fr_fcfs_now$_SDFFE_PN0P_']
   ECO patch: 428 cells copied, 2 new registers, 385 cuts, 388 changed sinks

The 396 registers with other names are the rank vector's base ranks and
bandwidth flags, which Yosys packs into memory words differently once the
rank registers load from the forcing stage. No copied cone reaches one, and
``equiv`` and ``rtl`` in sign-off compare the whole netlist.

==========================================  =====================================================
Item                                        Count
==========================================  =====================================================
Forcing gates (``rank_force``)              387: 384 AND gates, the XOR and OR of the switch pulse,
                                            one inverter
Other copied gates                          41: the next value of the shadow, the AHB bit's
                                            write and reload, the read path of ``ahb_hrdata[1]``
New registers                               2 scan flops, ``u_ahb_regs.rank_regs[55]`` (``hclk``)
                                            and ``u_rank_engine.fr_fcfs_now`` (the ``clk_q`` shadow)
Buffer tree on the forcing signal           34 BUFx4f, at most 16 loads each, placed by load
Scan hold buffers                           4 BUFx2 (RVT), two on each new register's scan input
Registers rewired                           385: the 384 rank registers and ``rank_changing``
Dead gates swept                            5, the old read path of ``ahb_hrdata[1]``
==========================================  =====================================================

Before the RTL was frozen again, ``eco/patch_size.tcl`` set the patch
against the free sites around the rank registers of the 1.0.1 database. It
fails when the patch needs more than half of them, and was seen to fail on
a patch of 20,000 cells (98.6%):

.. code-block:: text

   PATCH SIZE: patch cells 430, 41.64 um2
   PATCH SIZE: tree buffers 24 (BUFx4f_ASAP7_75t_L, 16 loads a buffer), 2.80 um2
   PATCH SIZE: rank registers' box 3.1 43.7 64.7 125.8 um
   PATCH SIZE: in that box: cells 2263.8 um2, fill and decap 20044 cells, 1777.0 um2
   PATCH SIZE: patch needs 2.5% of the free sites there
   PATCH SIZE PASS

Placement, scan and routing
---------------------------

``eco/apply.tcl`` places each new cell at the middle of the pins that it
connects, takes the fillers out, locks every other cell and legalizes. The
new registers take their clock and scan enable from the nearest register of
their own clock-gate group, and each is stitched into the shortest chain of
its clock set, next to a flop of its own tree: the AHB bit into chain 7
(226 flops, then 227) and the shadow into chain 0 (1,496, then 1,497, so the
seven ``clk_mc`` chains are equal). No lockup latch was needed.

The changed nets are routed by ``eco_route_nets`` (``flow/eco_route.tcl``,
``runs/eco_reroute_cause.rst``) with every other net held. Where the router
leaves a marker at a new cell, that cell goes to another site and only its
nets are routed again. From the second attempt, a held signal net that a
marker names is freed and routed again too. Fill goes back where no new
cell landed, and what a new cell leaves of a removed filler is filled in its
row. A net-by-net comparison of the DEF before and after fails the ECO when
any other net changed.

The final ECO run (the scripts of commit 4a1b76b, 12 threads) took 33 min,
routing included:

.. code-block:: text

   [INFO FLW-0710] ECO: 430 cells and 430 nets added by the patch
   [INFO FLW-0711] ECO: 5 dead gates swept: _129805_ _129802_ _129803_ _129804_ _129801_
   [INFO FLW-0713] ECO: eco_net_9 with 384 loads buffered
   [INFO FLW-0714] ECO: 34 tree buffers
   [INFO FLW-0722] ECO: legalization moved the new cells 5.63 um at most, 0.33 um at the median
   [INFO FLW-0735] ECO: 5 held nets cross the 2 new cells with via or M2 obstructions and are routed again
   [INFO FLW-0723] ECO: 897 nets to route
   [INFO FLW-0727] ECO: routing attempt 1 of 897 nets leaves 51 violations
   [INFO FLW-0727] ECO: routing attempt 6 of 3 nets leaves 0 violations
   [INFO FLW-0720] ECO: 569 fillers removed for new cells, 829 added in the gaps left
   [INFO FLW-0733] ECO: net comparison of 78762 nets, 0 changed outside the ECO's 934 nets

=====================================  ==========================================================
Figure                                 Value
=====================================  ==========================================================
Cells added                            468 logic cells, and 829 fillers in the gaps they leave
Cells removed                          5 dead gates, and 569 fillers where the new cells went
Nets routed again                      927: the patch's 892, 5 held nets crossing the new scan
                                       flops, 30 held nets that markers named
Routing attempts                       6; markers 51, then 29, 9, 6, 1 and none
Wiring changed outside those nets      none of 78,762 nets (DEF compared net by net)
=====================================  ==========================================================

The worst slack through the ECO's cells, from ``make eco-touched-slack``
(one mode and corner a session, the final report's parasitics):

======  ====================  =============================================================
Mode    Setup, slow corner    Hold, fast corner
======  ====================  =============================================================
func    +1,556.8 ps           +9.2 ps (the shadow's scan output to the next flop's SI)
shift   +3,965.9 ps           +124.4 ps
======  ====================  =============================================================

The change cost no slack on the block's worst paths, so no timing ECO was
needed, and none was run as a trial. The ECO itself sized no existing cell.

Sign-off
--------

``signoff run signoff/twinspot_sched_eco.toml -D variant=rel11 --out
build/signoff/twinspot_sched.rel11 -j 12 --record`` on commit c795fb9's
files, with the views of ``make FLOW_VARIANT=rel11 handoff`` committed,
gives **SIGNOFF PASS**: 31 checks passed, with ``antenna`` and ``levels`` not
applicable and ``record`` written rather than compared. It took 23 min.

.. code-block:: text

   PASS  rebuilt      17 of 17 items passed, 1 s
   PASS  frozen       6 of 6 items passed, 253 s
   PASS  slack        36 of 36 items passed, 316 s
   PASS  crossings    10 of 10 items passed, 360 s
   PASS  lvs          7 of 7 items passed, 431 s
   PASS  drc          3 of 3 items passed, 836 s
   PASS  gatesim      24 of 24 items passed, 888 s
   PASS  routing      6 of 6 items passed, 916 s
   PASS  equiv        6 of 6 items passed, 1221 s
   PASS  rtl          6 of 6 items passed, 1325 s
   SIGNOFF PASS twinspot_sched-1.1: 31 passed; not applicable: antenna, levels, record

``frozen`` keeps ports, pins, pin order, outline and placement against the
rebuilt 1.0.1 database, with the five swept gates as its only exceptions.
Its figures match the patch: ``cells_added`` 468, ``cells_removed`` 5,
``cells_moved`` 0, ``cells_resized`` 0, and ``nets_rerouted`` 932, which is
the ECO's 927 routed nets and the 5 nets that went with the swept gates.
``equiv`` compares the ECO's netlist with the new synthesis and ``rtl`` with
the patched RTL; both pass.

The same command with ``--release`` instead of ``--record``, on commit
c0129d6 (the recorded figures committed), gives **SIGNOFF PASS** with 32
checks passed: all nine faults caught, the six routed ones among them, and
the record equal (20 of 20). It took 26 min on ten threads.
``make FLOW_VARIANT=rel11 handoff-check`` passes at every view; with the
derates applied the models are from -12.68 to +1.44 ps against the flat
block (``func`` slow), and at most +1.44 ps optimistic in any view.

==================================  ====================  ====================
Figure                              Release 1.0.1         Release 1.1
                                    (``rel1_eco``)        (``rel11``)
==================================  ====================  ====================
Setup, ``func``, slow corner        +24.4 ps              +24.5 ps
Hold, worst (``shift``, fast)       +4.1 ps               +4.4 ps
Hold, ``func``, fast corner         +7.5 ps               +7.5 ps
Placed cells                        77,930                78,393
Static IR drop                      2.56%                 2.56%
Power, workload                     69.8 mW               69.6 mW
``cycles_per_column``               2.00                  2.00, and 2.00 with the bit set
``idle_activate_latency``           7                     7, and 7 with the bit set
Mutants caught, all / control       30 of 30 / 18 of 20   30 of 30 / 18 of 20
==================================  ====================  ====================

``make FLOW_VARIANT=rel11 FOUR_STATE_ROOT=build/eco/src checks`` passes every
own check on the ECO database: the four-state run of the patched RTL, the
divided clocks, the scan shift through all eight chains (1,497 flops in
each ``clk_mc`` chain, 227 in the ``hclk`` chain), the clock report
(``clk_mc`` skew 51 ps, ``hclk`` 29 ps), the SLVT share (9.5%), the
utilization and the crossing report. ``make eco-mutants`` catches all 15
mutants of the change (``tests/eco_mutants``). The chain table's generator
fails on a chain file whose header miscounts its flops.

Faults found on the way
-----------------------

The first complete ECO database (the scripts of commit 4e033a3, without the
scan hold buffers) failed four items of a partial sign-off run, each fixed
in the scripts and the ECO run again:

==============================================  ==================================================
Failure                                         Fix
==============================================  ==================================================
``hold``: the AHB bit's scan input, -2.0 ps      two RVT buffers on each new register's scan input
(SS) to -7.6 ps (FF), in both modes
``crossings``: the shadow, named                the shadow added to the configuration copies'
``u_rank_engine.fr_fcfs_now``, unlisted         ``[[crossing]]`` entries
``frozen``: 564 removed fillers listed as        only the five swept gates are listed, since
exceptions that match no change                 fillers are no placement change to the check
``lvs``: two held nets shorted to the new       held nets whose via or M2 wiring crosses a new
scan flops' M2 obstructions                     scan flop are routed again
==============================================  ==================================================

The routing step's first version held every net but the ECO's and moved
only cells. Its markers fell from 46 to 8 in four attempts and stayed
there, because some held wiring blocked the only access to a pin; freeing
the held nets that a marker names cleared them.

Open
----

* 35 held nets were routed again besides the ECO's own: 5 that crossed the
  new scan flops' obstructions and 30 that the router's markers named. No
  cell of theirs moved.
* The design review expected ``[frozen]`` to need the removed fillers as
  exceptions. This sign-off does not count fillers as placement changes,
  and fails an exception that matches nothing, so they are not listed.
* The shadow register is named ``u_rank_engine.fr_fcfs_now`` after the net
  that Yosys kept, not ``rank_cfg``.
* A held net's non-default rule does not reach the scratch router, so a new
  wire may pass a clock trunk at the default spacing
  (``runs/eco_reroute_cause.rst``); sign-off's routing and DRC checks pass.
