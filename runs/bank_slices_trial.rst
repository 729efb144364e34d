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

Padding and rectangular regions
-------------------------------

A second trial tried two milder changes, again from run ``f1``'s synthesis
and floorplan databases (SHA-1 of ``2_floorplan.odb`` as in ``f1``), each
through ``make orfs-do-place`` with ``NUM_CORES=4``, one after the other.
Both are off by default in ``flow/config.mk``. The control ``bs3c`` was
legalized and reported while ``bs4`` was in global placement.

=========  ==================================================================
Variant    Settings
=========  ==================================================================
``bs3``    ``WINDOW_PADDING=2``
``bs3c``   ``bs3``'s ``3_4_place_resized.odb``, legalized again with ``WINDOW_PADDING=0``
``bs4``    ``WINDOW_REGIONS=1 REGION_UTILIZATION=0.6 REGION_CHANNEL_UM=3``
=========  ==================================================================

Window flop padding
~~~~~~~~~~~~~~~~~~~

``flow/window_padding.tcl`` pads every flop of ``u_window[*]`` (4,640
cells, all ``SDFHx1`` or ``SDFHx2``) by ``WINDOW_PADDING`` sites each side.
The global placer cannot take this padding. Its ``-pad_left`` and
``-pad_right`` apply to every cell, and its instance model reads no
per-instance padding (read in OpenROAD's source, not tried). The padding
is therefore set in the detailed placement session
(``PRE_DETAIL_PLACE_TCL``), where the legalizer gives an instance's own
padding precedence over the global padding that the flow sets before
``detailed_placement``. Global placement of ``bs3`` is the flow's own,
with no window setting at all.

The padding is sized from run ``f1``'s 5 um density bins. In the 219 bins
where window flops take more than 15% of the area, cells take 59.8% on
average, 28.8 points of it window flops. An ``SDFHx1`` is 25 sites wide,
so p sites each side add 2p/25 of the flop area. One site adds 2.3 points
to such a bin, and two sites add 4.6. The densest window bin (70.0%, 48.1
points of flops) then reaches 77.7%, still under the report's 80% mark, so
two sites were used.

Because ``bs3`` re-runs global placement with today's settings (the repair
margins of ``flow/config.mk`` now apply in ``3_4_place_resized``, which
they did not in ``f1``), the control ``bs3c`` legalizes ``bs3``'s own
resized database without the padding. The padding alone is the difference
between ``bs3c`` and ``bs3``.

The padding took effect. Counted from the placed databases, the smallest
gap from each window flop to its row neighbours is:

=====================  ==========  ==========  ==========
Gap in sites           ``f1``      ``bs3c``    ``bs3``
=====================  ==========  ==========  ==========
0 (abutting)           2,459       2,414       none
1                      409         354         none
2                      316         357         2,016
3 or 4                 518         563         1,114
5 or more              938         952         1,510
=====================  ==========  ==========  ==========

Rectangular window regions
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/window_regions.tcl`` (``PRE_GLOBAL_PLACE_TCL``) puts each bank
group's window cells into one rectangular fence under its queue RAM, and
``flow/slices_release.tcl`` drops the fences before legalization as in
``bs1``. A cell named ``u_window[w]`` belongs to bank group w/4. Every
other named cell, the queues included, counts against the windows. The
unnamed cells are attributed one level a round by the majority of their
attributed neighbours over signal nets of up to 32 pins, ties going to the
lowest group, as ``scripts/unit_attribution.py`` does. Five rounds leave
one cell open, and 27,782 cells (4,236.7 um2) go to the eight groups,
close to the 27,444 window cells that ``scripts/unit_attribution.py``
finds in ``bs3``'s placement.

The regions are sized as follows. The core is 183.114 um wide, so each
bank group has a slice pitch P of 22.889 um, with its queue RAM at the
east end of the slice and at the top of the core.

* Region g spans x from 1.08 + gP + c to 1.08 + (g+1)P um, with the
  channel c = ``REGION_CHANNEL_UM`` = 3 um to the west. This gives a
  width of 19.8 to 19.9 um after snapping to sites. Region 0 starts at the
  east edge of the rank RAM keep-out instead (9.48 + 2 = 11.48 um), so it
  is 12.4 um wide.
* The top edge is the queue RAM's lower edge less its 2 um keep-out
  (104.016 - 2 um), snapped down to a row (101.79 um).
* The depth is A / (u w), where A is the group's cell area, w the width
  and u = ``REGION_UTILIZATION`` = 0.6, snapped down to a row. Bank group 5
  (603.9 um2, 19.87 um wide) needs 50.65 um and ends at 51.03 um.
* u stays below ``PLACE_DENSITY`` (0.62), so that the placer can meet its
  target inside each region. The eight regions take 7,087 um2, and the
  rest of the design is left at 48.2% utilization (``GPL-0019``).

The regions overlap no macro and no keep-out. The placer reads each
region's area as its rectangle (``GPL-0015`` 848.4 um2 for region 0, as
drawn), unlike ``bs1``'s L-shaped regions. The picker was given no region,
because it already forms a band south of the windows in ``f1`` and in
``bs3`` (see the picture below). If a region does not fit under its RAM,
the script stops with ``FLW-0965``. That was seen once, in a first layout whose
channels were split on both sides of each region, where region 0 would
have been 8 um wide and 106 um deep.

Results
~~~~~~~

``f1`` and ``bs1`` are the figures of the first trial. The other columns
come from the same logs and from ``scripts/grt_report.tcl`` with
``REPORT_STAGE=3_place`` and ``GLOBAL_ROUTE_ARGS="-congestion_iterations
3 -allow_congestion -verbose"``. ``bs3c`` and ``bs3`` share their global
placement.

=====================================================  ================  ====================  ================  ================  ===================
Figure                                                 Run ``f1``        Variant ``bs1``       Control ``bs3c``  Variant ``bs3``   Variant ``bs4``
=====================================================  ================  ====================  ================  ================  ===================
Global placement iterations                            1,436             1,117                 1,436             1,436             770
Placement routing overflow, first check                29.2 (0.74%)      1,613.8 (8.08%)       30.0 (0.75%)      30.0 (0.75%)      1,186.2 (9.85%)
Placement routing overflow, last check                 18.0 (0.64%)      1,060.0 (12.49%)      18.1 (0.63%)      18.1 (0.63%)      643.5 (8.81%)
Final weighted congestion, top level                   1.03              3.03                  1.02              1.02              2.32
Cell area growth in routability mode                   +4.78%            +41.63%               +5.25%            +5.25%            +18.03%
Buffers from placement repair                          12 in 5 nets      5,880 in 2,909 nets   32 in 15 nets     32 in 15 nets     7,235 in 3,435 nets
HPWL after legalization                                464,370 um        2,775,944 um          463,367 um        463,736 um        2,283,153 um
Legalization displacement, total and largest           15,224 um, 5.6    59,406 um, 23.8       15,296 um, 5.7    15,700 um, 5.7    19,376 um, 9.6
Window flops abutting a row neighbour                  2,459             not counted           2,414             none              2,676
Placed cells (no taps or fillers)                      70,641            82,390                71,078            71,078            not measured
Design area                                            12,948 um2 (54%)  14,973 um2 (62%)      12,998 um2 (54%)  12,998 um2 (54%)  not measured
Global route overflow                                  0                 2,380,409             0                 0                 not measured
Layer usage M2, M3, M4                                 49.5, 41.2, 32.3  258.0, 208.3, 130.2   49.5, 41.5, 31.8  49.5, 41.5, 32.0  not measured
Layer usage M5, M6, M7                                 13.7, 23.3, 2.0   121.8, 115.3, 104.6   13.8, 22.3, 1.2   14.0, 22.1, 1.3   not measured
Global route wire length                               701,143 um        3,520,751 um          696,954 um        698,805 um        not measured
Routing cells above 90% and 100% (of 75,725)           6,105 and none    69,482 and 65,770     5,681 and none    5,761 and none    not measured
5 um bins above 80% cell density, densest bin          none, 71.4%       57, 98.6%             none, 72.4%       none, 71.2%       not measured
Setup WNS and TNS at SS, ideal clocks                  -97.5, -5,721.2   -2,498.4, -4,126,202  -84.2, -1,664.0   -70.0, -1,558.7   not measured
Pick loop at SS, ideal clocks                          -29.4 ps          -2,465.0 ps           -84.2 ps          -70.0 ps          not measured
=====================================================  ================  ====================  ================  ================  ===================

Layer usage is in percent and slack in picoseconds. ``bs4``'s global-route
figures are missing because its report did not finish (see the last
section).

The lines behind the new columns:

.. code-block:: text

   bs3   [INFO GPL-0041] Total routing overflow: 30.0090
   bs3   [INFO GPL-0042] Number of overflowed tiles: 565 (0.75%)
   bs3   [INFO GPL-0041] Total routing overflow: 18.1166
   bs3   [INFO GPL-0042] Number of overflowed tiles: 480 (0.63%)
   bs3   [INFO GPL-1005] Routability final weighted congestion: 1.0232
   bs3   [INFO GPL-1014] Final placement area: 11577.15 (+5.25%)
   bs3   [INFO RSZ-0038] Inserted 32 buffers in 15 nets.
   bs3   [INFO FLW-0951] 4640 window flops padded by 2 sites each side
   bs3   total displacement      15699.5 u
   bs3   legalized HPWL         463736.2 u
   bs3   [INFO GRT-0018] Total wirelength: 698805 um
   bs3   pick_loop_slow_ps -70.0 to issue_tag[2]$_DFF_P_/D
   bs3   routing_tiles 75725 over_90 5761 over_100 0 peak 100.0
   bs3c  total displacement      15295.8 u
   bs3c  legalized HPWL         463366.6 u
   bs3c  [INFO GRT-0018] Total wirelength: 696954 um
   bs3c  pick_loop_slow_ps -84.2 to issue_tag[2]$_DFF_P_/D
   bs3c  density_bins_5um over_80 0 peak 72.4
   bs4   [INFO FLW-0963] Region 5: 4043 cells, 603.9 um2 in 118.53-138.40 x 51.03-101.79 um (59.9%)
   bs4   [INFO FLW-0964] Regions take 7087.0 um2
   bs4   [INFO GPL-0041] Total routing overflow: 1186.2019
   bs4   [INFO GPL-0042] Number of overflowed tiles: 7460 (9.85%)
   bs4   [INFO GPL-0041] Total routing overflow: 643.4898
   bs4   [INFO GPL-0042] Number of overflowed tiles: 6668 (8.81%)
   bs4   [INFO GPL-1016] Region 'window_region_3' placement finished at iteration 643
   bs4   [INFO GPL-1002] Placed Cell Area              752.0998
   bs4   [INFO GPL-1003] Available Free Area           957.8039
   bs4   [INFO GPL-1005] Routability final weighted congestion: 2.3151
   bs4   [INFO GPL-1014] Final placement area: 12983.19 (+18.03%)
   bs4   [INFO RSZ-0038] Inserted 7235 buffers in 3435 nets.
   bs4   total displacement      19376.0 u
   bs4   legalized HPWL        2283153.1 u

What the figures show
~~~~~~~~~~~~~~~~~~~~~

The padding does what it is set to do and no more. No window flop abuts
another cell in ``bs3``, and legalization moved cells 2.6% further in
total than in ``bs3c``. The global route hardly changes. M2 usage is
49.5% in both, the wire is 0.3% longer and 80 more routing cells are above
90%. The pick loop is 14.2 ps better with the padding. That is well
within the 54.8 ps between ``f1`` and ``bs3c``, two global placements of
the same floorplan with the settings of their day, so it is not counted as
a gain. Whether the gaps ease pin access where ``f1``
had its detailed-routing violations is not known from the global route,
because it does not model pin access.

``bs4`` repeats the failure of ``bs1`` in a milder form. The fences hold
the window logic in place, as the picture shows, but the cells that
connect the windows to the rest (queue logic, picker, bank timing and the
rank engine) are shut out of 7,087 um2 and are spread over the south half
and the channels. The top level's HPWL rose from 661.4 mm at iteration 600
to 2,161.0 mm at iteration 770 while the placer drove its overflow down,
and repair then added 7,235 buffers for the long nets. Inside the
regions, routability mode wanted more room than 0.6 leaves. Region 3's
cells grew from 594 um2 to 752 um2 of the 958 um2 available, and every
region ended with a weighted congestion of 1.28 to 2.00.

.. figure:: images/bank_slices_bs3.png

   Variant ``bs3`` after detailed placement, cells by unit. The units keep
   ``f1``'s arrangement, since global placement has no window setting.

.. figure:: images/bank_slices_bs4.png

   Variant ``bs4`` after detailed placement, cells by unit. Each bank
   group fills its region under its queue RAM. The rest of the logic is
   spread over the channels and the south half.

Recommendation
--------------

Keep ``BANK_SLICES`` and ``WINDOW_REGIONS`` at 0. Hard fences in this
placer cut the window logic off from the logic it feeds, whether the
regions are L-shaped (``bs1``, 5.0 times ``f1``'s wire) or rectangles
clear of the macros (``bs4``, 4.9 times ``f1``'s HPWL after legalization).
``bs2`` had twice ``f1``'s HPWL when it was stopped (798.6 mm at iteration
1,938 against 404.1 mm at ``f1``'s iteration 1,391). None recovered in
routability mode.

``WINDOW_PADDING=2`` is safe at placement and costs nothing measurable
there, so it is the setting to try next. Its effect on the first
detailed-routing iteration (31,883 violations in ``f1``) has to be measured
on a full run. Leave the default at 0 until then. Note that the padding is
held only in the detailed placement session. The legalization after the
clock tree and after global-route repair does not see it, so for a full
run ``flow/window_padding.tcl`` should also be sourced from
``flow/cts_pre.tcl``, and the gaps counted again after routing.

Not run or not met
------------------

* The repaired global-route figures (``5_1_grt``) of any variant, the
  slow-corner pick loop after global-route repair and the hold buffers added
  there. ``bs1`` and ``bs2`` did not reach that stage. ``bs3`` was not
  taken through ``orfs-do-cts`` and ``orfs-do-5_1_grt``, because it is not
  clearly better than ``f1`` at placement, and ``bs4`` is clearly worse.
  No variant is therefore compared with run ``f2``'s global route.
* ``bs4``'s global route report. Once ``bs4`` was placed, ``free -g``
  showed 15 to 17 GB available beside the main flow's detailed routing,
  below the 20 GB that a routing step needs here. When it showed 20 GB the
  report was started (19 GB at the start itself) under an 8 minute limit,
  and the limit stopped it in the router's third extra iteration against
  overflow, before any congestion report was written. Its global-route
  rows, cell count, density bins and timing stay empty, and the time-out
  is no result.
* ``bs4``'s detailed placement step started inside ``orfs-do-place`` when
  17 GB was available. The placement had been started at 24 GB.
* The padding was not carried into the clock tree or global-route
  sessions, since no variant went past placement.
* The global placer's per-instance padding was read in the source, not
  tried. ``bs3``'s global placement therefore has no window setting.
* The first detailed-routing iteration. Run ``f1``'s took 35 minutes at eight
  threads and 24 GB, which was beyond both the time and the memory left
  beside the main flow.
* ``bs2`` was stopped at its global placement iteration 1,938 so that
  ``bs1`` could use the cores.
* The corner check of ``scripts/grt_report.tcl`` was seen to fail once on a
  bad input: with ``CORNERS=fast`` it printed ``FAIL no slow corner`` and
  stopped. Its other ``FAIL`` paths (no issue register, no timed path, an
  unparsed or empty heatmap) have not been seen to fail.
* ``flow/window_padding.tcl`` was seen to stop with ``FLW-0950`` on the
  floorplan database with every window cell renamed. ``FLW-0965`` of
  ``flow/window_regions.tcl`` was seen as described above.
