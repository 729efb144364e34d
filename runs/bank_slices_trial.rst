Bank-group slices at placement
==============================

Run ``f1`` packs the 32 bank windows in the north-east and the centre, and
the rank engine fills the west half. Its first detailed-routing iteration
left 31,883 violations where the window flops are densest. This trial
placed each bank group's four windows in a slice under its queue RAM
instead, as the floorplan section of the design plan describes, and gave
the window logic a lower density than the 0.62 of the rest. Both variants
start from run ``f1``'s synthesis and floorplan databases, copied unchanged,
so only placement differs.

How the slices are made
-----------------------

You turn the slices on with ``BANK_SLICES=1``. The default is 0, which
leaves the flow as it was. ``flow/slices.tcl`` runs before global placement
(``PRE_GLOBAL_PLACE_TCL``). It seeds one group per bank group with the
named cells of ``u_window[4g]`` to ``u_window[4g+3]`` and ``u_queue_g[g]``,
then grows each group through the unnamed logic for ``SLICE_ROUNDS``
rounds. A cell joins a group only when every grouped cell next to it (nets
of up to 12 pins) belongs to that group, so logic shared between bank groups
stays free. Four rounds bring 39,836 cells into the slices, close to the
size of the windows and queues in run ``f1``'s synthesis report (36,744
window cells and 1,704 queue cells). More rounds reach well beyond them
(47,665 cells after eight).

Each group gets a region of two boxes. A strip lies beside its queue RAM's
pin edge, and a column runs down from the RAM. Both stay ``SLICE_CHANNEL_UM``
inside the slice edges, and the column is made as long as
``SLICE_UTILIZATION`` needs. The regions are dropped before legalization
(``flow/slices_release.tcl``, ``PRE_DETAIL_PLACE_TCL``), so that buffers
from timing repair and the clock tree, which belong to no group, can be
placed anywhere. ``SLICE_FLOP_PADDING`` pads the window flops for
legalization.

=======  ==================================================================
Variant  Settings
=======  ==================================================================
``bs1``  ``BANK_SLICES=1 SLICE_UTILIZATION=0.55 SLICE_CHANNEL_UM=1.5 SLICE_ROUNDS=4 SLICE_FLOP_PADDING=0``
``bs2``  ``BANK_SLICES=1 SLICE_UTILIZATION=0.50 SLICE_CHANNEL_UM=1.5 SLICE_ROUNDS=4 SLICE_FLOP_PADDING=1``
=======  ==================================================================

Both ran with ``NUM_CORES=4`` through ``make orfs-do-place``, then
``orfs-do-cts``. The log of ``3_1_place_gp_skip_io`` shows that it read
the copied ``2_floorplan.odb``, whose SHA-1 matches run ``f1``'s. The
first start stopped in the hook, because ``PLACE_SITE`` is not set in the
placement stage, so the hook now takes the site from the rows and the
variants were restarted from ``orfs-do-3_3_place_gp``.

Results
-------

Neither variant reached global route. ``bs2`` was stopped during global
placement, and ``bs1`` failed in the clock tree stage:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 3 instances:
   [INFO DPL-0035]  u_window\[19\].u_bank_window.row\[27\]$_DFFE_PP_
   [INFO DPL-0035]  u_window\[19\].u_bank_window.row\[8\]$_DFFE_PP_
   [INFO DPL-0035]  u_window\[19\].u_bank_window.row\[9\]$_DFFE_PP_
   [ERROR DPL-0036] Detailed placement failed.
   Error: cts.tcl, 53 Detailed placement failed in CTS: DPL-0036

The three flops sit in the top rows of slice 4's strip (x 100.5 to 101.6 um,
y 130.7 to 131.0 um), where the legalizer found no room after the tree was
built.

To compare the placements at all, ``scripts/grt_report.tcl`` was run on the
placed databases (``3_place.odb``) of ``f1`` and ``bs1`` with
``REPORT_STAGE=3_place``. It routes globally in its own session with the
flow's ``GLOBAL_ROUTE_ARGS`` and no pin access, and times with ideal clocks
and global-route parasitics. These are therefore placement figures, not the
repaired global-route figures of the flow.

The first block of the table comes from the placement logs, the second
from ``scripts/grt_report.tcl`` with ``REPORT_STAGE=3_place`` and
``GLOBAL_ROUTE_ARGS="-congestion_iterations 3 -allow_congestion -verbose"``
(``f1`` routes without overflow at three iterations as at thirty, and
``bs1`` could not finish thirty in the time left). The last row is from run
``f1``'s detailed routing.

=====================================================  ==========================  ===========================  ===========================
Figure                                                 Run ``f1``                  Variant ``bs1``              Variant ``bs2``
=====================================================  ==========================  ===========================  ===========================
Cells in the slices after four rounds                  none                        39,836                       39,836
Global placement iterations                            1,436                       1,117                        stopped at 1,938
Placement routing overflow, first check                29.2 (0.74% of tiles)       1,613.8 (8.08%)              1,269.4 (6.57%)
Placement routing overflow, last check                 18.0 (0.64%)                1,060.0 (12.49%)             508.5 (8.60%)
Final weighted congestion, top level                   1.03                        3.03                         not reached
Cell area growth in routability mode                   +4.78%                      +41.63%                      not reached
Buffers from placement repair                          12 in 5 nets                5,880 in 2,909 nets          not reached
HPWL after legalization                                464,370 um                  2,775,944 um                 not reached
Legalization displacement, total and largest           15,224 um, 5.6 um           59,406 um, 23.8 um           not reached
Clock tree stage                                       completed                   failed (DPL-0036)            not reached
Placed cells (no taps or fillers)                      70,641                      82,390                       not reached
Design area                                            12,948 um2 (54%)            14,973 um2 (62%)             not reached
Global route overflow                                  0                           2,380,409                    not reached
Layer usage M2, M3, M4                                 49.5%, 41.2%, 32.3%         258.0%, 208.3%, 130.2%       not reached
Layer usage M5, M6, M7                                 13.7%, 23.3%, 2.0%          121.8%, 115.3%, 104.6%       not reached
Global route wire length                               701,143 um                  3,520,751 um                 not reached
Routing cells above 90% and 100% (of 75,725)           6,105 and none              69,482 and 65,770            not reached
5 um bins above 80% cell density, densest bin          none, 71.4%                 57, 98.6%                    not reached
Setup WNS and TNS at SS, ideal clocks                  -97.5 ps, -5,721.2 ps       -2,498.4 ps, -4,126,202 ps   not reached
Pick loop at SS, ideal clocks                          -29.4 ps                    -2,465.0 ps                  not reached
Violations after the first detailed-routing iteration  31,883                      not run                      not run
=====================================================  ==========================  ===========================  ===========================

Run ``f1``'s own global-route stage, after pin access and repair, had no
overflow, 746,130 um of wire, a setup WNS of +10.2 ps and 144 hold buffers.
Neither variant has figures after global-route repair to set against these.

The lines behind the table:

.. code-block:: text

   f1   [INFO GPL-0041] Total routing overflow: 29.1816
   f1   [INFO GPL-0042] Number of overflowed tiles: 563 (0.74%)
   f1   [INFO GPL-1005] Routability final weighted congestion: 1.0291
   f1   [INFO GPL-1014] Final placement area: 11525.57 (+4.78%)
   f1   [INFO RSZ-0038] Inserted 12 buffers in 5 nets.
   f1   legalized HPWL         464369.8 u
   bs1  [INFO FLW-0941] Round 4: 8145 cells joined, 39836 in slices
   bs1  [INFO FLW-0942] Slice 1: 4846 cells, 710.0 um2 in 1293.5 um2 (54.9%), column 25.43-45.31 x 53.46-101.79 um
   bs1  [INFO GPL-0041] Total routing overflow: 1613.7979
   bs1  [INFO GPL-0042] Number of overflowed tiles: 6115 (8.08%)
   bs1  [INFO GPL-1005] Routability final weighted congestion: 3.0330
   bs1  [INFO GPL-1014] Final placement area: 15578.95 (+41.63%)
   bs1  [INFO RSZ-0038] Inserted 5880 buffers in 2909 nets.
   bs1  legalized HPWL        2775944.1 u
   bs1  Total          3307057       5399135          163.26%            103 / 83 / 2380409
   bs1  [INFO GRT-0018] Total wirelength: 3520751 um
   bs2  [INFO GPL-0041] Total routing overflow: 508.4645
   bs2  [INFO GPL-0042] Number of overflowed tiles: 6516 (8.60%)
   bs2  [INFO GPL-0101]    Iter: 1938, overflow: 0.194, keep resizer changes at: 1, HPWL: 798636544
   f1   [INFO GRT-0018] Total wirelength: 701143 um
   f1   pick_loop_slow_ps -29.4 to issue_tag[1]$_DFF_P_/D
   f1   routing_tiles 75725 over_90 6105 over_100 0 peak 100.0
   bs1  pick_loop_slow_ps -2465.0 to issue_tag[7]$_DFF_P_/D
   bs1  routing_tiles 75725 over_90 69482 over_100 65770 peak 257.1
   bs1  density_bins_5um over_80 57 peak 98.6

Cause
-----

The global placer in this build treats every region as a fence. The
regions took 10,609 um2 out of the top level (``GPL-0017`` fixed area
13,723.6 um2 against 3,114.0 um2 in ``f1``), so no cell outside a group
could use them. The regions were made without a type, and the placer's
source reads none, so a soft region cannot be had this way. That was read
in the source, not tried. The remaining units (rank engine, picker, bank
timing and refresh) were spread over the south half at low density, far
from the windows they serve, as the placement pictures show.

A group is also spread over the bounding box of its region rather than
over its boxes. The placer gives slice 0 a region area of 2,609.3 um2
(``GPL-0015``) against the 1,290.3 um2 of its two boxes, with no dummy
cells. So the L-shaped regions let slice cells onto the queue RAMs, and
slice 0 took in the rank RAMs and the area meant for the rank engine.
Legalization then had to move them out (total displacement 59,406 um
against 15,224 um in ``f1``).

.. figure:: images/bank_slices_f1.png

   Run ``f1`` after detailed placement, window flops coloured by bank group.

.. figure:: images/bank_slices_bs1.png

   Variant ``bs1`` after detailed placement. The slices formed under the
   queue RAMs, and the rank engine (brown) and picker (blue) are spread over
   the south half.

Recommendation
--------------

Drop the slices as tried here, and keep ``BANK_SLICES`` at 0. Variant
``bs1`` routes with five times run ``f1``'s wire and cannot be legalized
after the clock tree. Variant ``bs2`` had twice ``f1``'s HPWL in global
placement when it was stopped (798.6 mm at iteration 1,938 against 404.1 mm
at ``f1``'s iteration 1,391), and neither recovered in routability mode. A further trial would need
rectangular regions clear of the macros and regions for the picker band and
the rank engine as well, so that the rest of the design keeps its shape.

Not run or not met
------------------

* The repaired global-route figures (``5_1_grt``) of either variant, the
  slow-corner pick loop after global-route repair and the hold buffers added
  there, since neither variant reached that stage.
* The first detailed-routing iteration. Run ``f1``'s took 35 minutes at eight
  threads and 24 GB, which was beyond both the time and the memory left
  beside the main flow.
* ``bs2`` was stopped at its global placement iteration 1,938 so that
  ``bs1`` could use the cores.
* The corner check of ``scripts/grt_report.tcl`` was seen to fail once on a
  bad input: with ``CORNERS=fast`` it printed ``FAIL no slow corner`` and
  stopped. Its other ``FAIL`` paths (no issue register, no timed path, an
  unparsed or empty heatmap) have not been seen to fail.
