Parasitic correlation of run f1
===============================

Run ``f1`` met setup at global route by +10.2 ps on the flow's estimate, and
missed it by 23.7 ps on the pick loop at sign-off. The flow's global-route
``repair_design`` also cleared slew on the estimate, but sign-off found 108
pins over the 320 ps limit. This record measures how far the estimate is
from extraction at the slow corner, to calibrate the estimate and set the
repair margins of the next run.

Inputs, all read only:

- the estimate: run ``f1``'s global-route database ``5_1_grt.odb`` (its
  guides), with ``estimate_parasitics -global_routing`` after the platform's
  ``setRC.tcl``, as the flow's global route stage does;
- the extraction: the routed database ``6_final.odb`` of run ``f1`` with
  sign-off's ``parasitics/SS.spef`` (OpenRCX, ``rcx_patterns.rules``, cut
  resistances V1-V3 17.2, V4-V5 11.8, V6-V7 8.2 ohm);
- the routed wires of ``6_final.def`` for each net's dominant layer and
  length;
- ``constraints/func.sdc`` with ``::clock_tree_built`` set and propagated
  clocks on both sides, and the platform's slow corner Liberty files
  (``WC_NLDM_LIB_FILES`` for LVT, RVT and SLVT) with
  ``fakeregfile_64x64.lib``.

``scripts/parasitic_correlation.tcl`` times one side and writes its endpoint
slacks, pick-loop paths, slew pins and (on the estimate) the estimate's SPEF.
``scripts/parasitic_correlation.py`` compares the two sides. The extracted
side gives setup WNS -23.65 ps and TNS -222.2 ps, and 108 pins over 320 ps
(worst 366.4 ps on ``_130303__split_12/ENA``), as sign-off does. The estimate
gives +8.7 ps at worst (``u_window[6].u_bank_window.rank[1]``) and +10.5 ps on
the pick loop.

How to run it, from the worktree (outputs in ``build/parasitic_correlation``):

.. code-block:: text

   R=/var/cache/twinspot_build/f1build/flow/results/asap7/twinspot_sched/f1
   CORR_MODE=extracted CORR_ODB=$R/6_final.odb CORR_SPEF=<sign-off>/parasitics/SS.spef \
     CORR_OUT=<out> CORR_SDC=constraints/func.sdc CORR_SLEW_PS=256 \
     openroad -no_init -no_splash -threads 2 -exit scripts/parasitic_correlation.tcl
   CORR_MODE=estimate CORR_ODB=$R/5_1_grt.odb CORR_SPEF=<out>/estimate.spef \
     CORR_OUT=<out> CORR_SDC=constraints/func.sdc CORR_SLEW_PS=120 \
     CORR_PAIRS=<out>/extracted.pick.tsv \
     openroad -no_init -no_splash -threads 2 -exit scripts/parasitic_correlation.tcl
   python3 scripts/parasitic_correlation.py <out> <out> <sign-off>/parasitics/SS.spef $R/6_final.def

``CORR_RC_SCALE="M2 c r M3 c r ..."`` on the estimate scales setRC's layer
values, which is how the trial calibration below was timed (output in a
folder of its own, given as the second folder to the Python script).

Per net
-------

All 74,407 signal nets that are in both SPEF files were compared, not a
sample. That is every signal net of the routed DEF but 200, among them the
1,193 nets of the 100 worst paths. C is the net's wire capacitance (the
D_NET total; pin capacitance is not in either file). R is the largest
resistance from the driver to a load. Elmore is the largest Elmore delay to
a load over the wire only, with coupling grounded. Figures are extracted /
estimated.

=============== ====== ===== ===== ===== ===== ========== ==========
Dominant layer  nets   C med C p90 R med R p90 Elmore med Elmore p90
=============== ====== ===== ===== ===== ===== ========== ==========
M2              29,215 0.58  1.01  0.89  1.32  0.71       1.59
M3              37,650 0.64  1.06  0.86  1.28  0.82       1.57
M4              5,373  1.01  1.20  1.00  1.25  1.19       1.59
M5              828    1.03  1.24  1.01  1.15  1.22       1.55
M6              1,250  1.10  1.31  0.99  1.10  1.29       1.75
M7              91     1.11  1.35  1.01  1.11  1.27       1.70
all             74,407 0.65  1.09  0.90  1.29  0.83       1.58
100 worst paths 1,193  0.92  1.20  0.97  1.27  1.10       1.71
=============== ====== ===== ===== ===== ===== ========== ==========

====================== ====== ===== ===== ===== ===== ========== ==========
Routed length (um)     nets   C med C p90 R med R p90 Elmore med Elmore p90
====================== ====== ===== ===== ===== ===== ========== ==========
under 10               63,232 0.58  0.98  0.84  1.29  0.73       1.56
10 to 25               4,363  1.00  1.18  1.05  1.32  1.20       1.64
25 to 50               3,303  1.05  1.22  1.05  1.29  1.27       1.65
50 to 100              2,890  1.09  1.25  1.08  1.25  1.29       1.60
100 and over           619    1.13  1.26  1.08  1.23  1.31       1.60
====================== ====== ===== ===== ===== ===== ========== ==========

Nets under 10 um, 85% of the nets, have 0.58 of the estimate's wire
capacitance: the estimate is pessimistic on local nets. From 10 um up, the
extraction has more capacitance than the estimate, by 5 to 13% at the median
and by 18 to 26% at the 90th percentile, rising with length. The
driver-to-load resistance is 5 to 8% over the estimate, and the wire's Elmore
delay 20 to 31%. Per dominant layer and length (nets of 10 um or more), the
medians are:

===== ===== ===== ===== ======
Layer nets  C med R med Elmore
===== ===== ===== ===== ======
M2    1,547 1.01  1.10  1.21
M3    4,304 1.03  1.12  1.26
M4    3,272 1.07  1.04  1.28
M5    749   1.05  1.02  1.24
M6    1,214 1.10  0.99  1.28
M7    90    1.11  1.01  1.28
===== ===== ===== ===== ======

A least squares fit of each net's extracted total on its routed length per
layer gives the extraction's own values per micron. Capacitance is 3 to 21%
over setRC. Resistance is 5 to 32% under setRC (plus 17.2 ohm a via, which
is the V1-V3 cut resistance):

===== ========= ============ ======= ======= ============== ======= =======
Layer routed um C fit, aF/um C setRC C ratio R fit, ohm/um  R setRC R ratio
===== ========= ============ ======= ======= ============== ======= =======
M2    115,735   190.0        184.5   1.03    31.3           46.2    0.68
M3    188,122   178.1        154.0   1.16    31.4           36.3    0.86
M4    149,846   203.7        189.4   1.08    17.7           20.3    0.87
M5    55,886    183.4        171.6   1.07    17.5           19.3    0.91
M6    61,911    200.5        176.1   1.14    11.3           11.9    0.95
M7    5,827     178.4        147.0   1.21    10.3           12.5    0.83
===== ========= ============ ======= ======= ============== ======= =======

So the routed wire has less resistance per micron than setRC gives it, but
more from driver to load than the estimate, because the detailed routes are
longer and have more vias than the guides. Scaling setRC's resistance down to
the fit would widen the timing gap, so the calibration below takes the
per-net medians rather than the per-micron fit.

Per path
--------

Setup slack of the 100 worst endpoints of the extracted side, each against
the same endpoint's worst slack on the estimate. The 90th percentile is that
of the loss: 90% of the endpoints lose less. "Calibrated" is the estimate
with the layer factors proposed at the end.

========================================= ===== ===== ===== ========= ======
Extracted - estimated (ps)                count mean  worst 90th pct. median
========================================= ===== ===== ===== ========= ======
100 worst endpoints, setRC                100   -20.8 -49.0 -34.9     -21.8
pick loop (issue_tag, issue_row), setRC   22    -28.0 -49.0 -38.1     -25.6
100 worst endpoints, calibrated           100   -3.6  -29.8 -15.9     -3.4
pick loop, calibrated                     22    -9.5  -29.8 -17.9     -7.9
========================================= ===== ===== ===== ========= ======

The 20 worst pick-loop paths, one row for each start and end pair, with the
same pair timed on the estimate:

============= ====================== ========= ========= ========== ==========
Endpoint      Start point            Extracted Estimated Difference Calibrated
============= ====================== ========= ========= ========== ==========
issue_tag[2]  init_complete          -23.6     22.2      -45.9      1.8
issue_tag[8]  rank_write_met         -23.6     11.8      -35.4      -8.0
issue_row[0]  u_picker.urgent_set[2] -22.6     41.9      -64.5      19.1
issue_tag[2]  rank_read_met          -22.2     10.5      -32.7      -7.8
issue_tag[8]  init_complete          -21.3     18.8      -40.1      -3.3
issue_tag[9]  rank_write_met         -20.7     11.0      -31.7      -10.4
issue_tag[2]  u_picker.urgent_set[2] -20.7     33.9      -54.6      8.9
issue_tag[9]  rank_read_met          -20.6     14.6      -35.2      -6.9
issue_tag[2]  rank_act_met           -20.0     23.9      -43.9      3.9
issue_row[11] rank_read_met          -19.5     14.6      -34.1      -2.8
issue_tag[6]  rank_read_met          -15.2     24.6      -39.8      2.4
issue_tag[8]  mc_ready               -13.4     25.0      -38.4      3.9
issue_tag[9]  init_complete          -12.4     26.4      -38.8      2.6
issue_row[11] rank_write_met         -11.9     20.6      -32.5      3.2
issue_tag[3]  init_complete          -10.5     21.6      -32.1      2.4
issue_tag[6]  rank_write_met         -7.6      30.6      -38.2      8.3
issue_tag[0]  u_window[8] bank_open  -7.5      22.8      -30.3      4.5
issue_tag[4]  rank_act_met           -6.0      24.1      -30.0      2.0
issue_tag[5]  rank_read_met          -5.6      13.0      -18.7      -8.8
issue_tag[3]  rank_act_met           -5.6      21.7      -27.4      -1.2
============= ====================== ========= ========= ========== ==========

By start point, among these 20 (ps; "short" is the sum of the negative
extracted slacks):

====================== ===== =============== ===== =============== ==========
Start point group      paths Worst extracted Short Mean difference Calibrated
====================== ===== =============== ===== =============== ==========
init_complete          4     -23.6           67.9  -39.2           -17.8
rank_write_met         4     -23.6           63.8  -34.5           -14.2
u_picker.urgent_set[*] 2     -22.6           43.3  -59.5           -35.7
rank_read_met          5     -22.2           83.2  -32.1           -11.8
rank_act_met           3     -20.0           31.6  -33.8           -12.1
mc_ready               1     -13.4           13.4  -38.4           -17.3
u_window[8] bank_open  1     -7.5            7.5   -30.3           -12.0
====================== ===== =============== ===== =============== ==========

The 20 pick-loop paths lose 30 to 46 ps to extraction, except the two
``urgent_set[2]`` paths, which lose 55 and 65 ps and still lose 30 and 42 ps
after calibration. Those two paths were not looked into further.

Slew
----

The extracted side has 560 cell pins over 256 ps at the slow corner, 108 of
them over 320 ps (173 SE pins of scan flops and 172 ENA pins of clock gates
among the 560). The estimate had one pin over 320 ps. Extracted / estimated
slew on these pins:

============================ ===== ====== ========= =====
Pins (extracted)             count median 90th pct. worst
============================ ===== ====== ========= =====
over 256 ps, setRC           560   1.083  1.138     1.187
over 320 ps, setRC           108   1.097  1.134     1.157
over 256 ps, calibrated      560   1.037  1.100     1.136
over 320 ps, calibrated      108   1.040  1.090     1.098
============================ ===== ====== ========= =====

The worst pins are the ENA pins of split gates ``_130303__split_*``: 366 ps
extracted against 317 ps on the estimate. The calibrated estimate puts 68 pins
over 320 ps. Five ports (``scan_out[3]`` to ``[6]``, ``req_credit_bank[4]``)
are over 256 ps too, but they have no Liberty limit and are left out above.
The per-pin list is ``slew.tsv`` in the output folder.

Proposal
--------

Layer scaling, after the platform's setRC (for example in ``flow/setup.tcl``,
which this record does not change). The factors are the per-net medians of
nets of 10 um or more, by dominant layer (third table):

===== ================== ==================
Layer capacitance factor resistance factor
===== ================== ==================
M2    1.00               1.10
M3    1.03               1.12
M4    1.07               1.04
M5    1.05               1.02
M6    1.10               1.00
M7    1.11               1.00
===== ================== ==================

With these factors, the estimate of ``5_1_grt.odb`` gives WNS -10.4 ps
(extracted -23.65 ps). The mean loss of the 100 worst endpoints drops from
20.8 to 3.6 ps, and the loss at the 90th percentile from 34.9 to 15.9 ps
(pick loop: 38.1 to 17.9 ps).

Margins:

- ``SETUP_SLACK_MARGIN`` 30 ps with the calibration: the worst loss of the 100
  worst endpoints after calibration is 29.8 ps (90th percentile 15.9 ps, pick
  loop 17.9 ps). Without the calibration it needs 50 ps (worst loss 49.0 ps,
  90th percentile 34.9 ps). The present 10 ps covers neither.
- ``SLEW_MARGIN`` 12% with the calibration: the worst ratio is 1.136 and
  1 - 1/1.136 = 12%. Without it, 16% (worst ratio 1.187).
- ``CAP_MARGIN`` 17% with the calibration: the 90th percentile of the wire
  capacitance ratio for nets of 100 um or more is 1.20 after calibration,
  and 1 - 1/1.20 = 17%. Without it, 21% (ratio 1.26). This is an upper
  bound, since a net's load also counts pin capacitance, which both sides
  share. Sign-off found no capacitance violation in ``f1``.

Not measured
------------

- The factors were fitted and checked on the same run. No second run checks
  them.
- Only the slow corner. Sign-off's SS, TT and FF SPEF files are the same file
  (one extraction corner), so other corners differ only in Liberty. Hold
  was not compared.
- The estimate's parasitics come from ``5_1_grt.odb``, before detailed
  routing. The extracted ones come from ``6_final.odb``, whose cells can
  differ slightly (200 signal nets are in only one of the two SPEF files).
  Endpoint slacks are compared by endpoint name, and pick-loop paths by start
  and end pair.
- Elmore delay ignores pin capacitance, and on the few extracted nets with
  resistor loops it follows one spanning tree.
- The ``urgent_set[2]`` to ``issue_row[0]`` and ``issue_tag[2]`` paths, which
  lose twice as much as the rest, were not traced net by net.
- The per-micron fit uses one via coefficient for all cut layers.
