Timing ECO on run f1
====================

Run ``f1`` missed setup at the slow corner by 23.7 ps on 22 endpoints of the
pick loop, and 108 enable pins of split clock gates were over their 320 ps
slew limit (``runs/full_pass_f1.rst``). ``make eco`` works on a copy of the
routed database as variant ``f1_eco``: it reads the final report's
parasitics, edits the design, writes ``6_1_fill.odb``, and the flow's own
final report and GDS steps then run on it.

The ECO's timing agrees with sign-off's before any edit:

.. code-block:: text

   Before the ECO
   worst slack max -23.7
   worst slack min 3.5
   tns max -222.2

Rerouting ECO
-------------

The first ECO repaired slew with ``repair_design`` (17 buffers on 10 nets) and
setup with ``repair_timing`` (47 cells resized, 9 of them upsized), legalized,
took the wires off every touched net and routed again. Its setup figure was
+10.2 ps. Detailed routing stopped ten minutes in, on a pin that the ECO had
not touched:

.. code-block:: text

   [INFO FLW-0980] ECO touched 254 nets
   [ERROR DRT-1231] Pin u_picker.beats\[572\]$_DFF_P_/SE does not have access point

The second attempt also took the wires off every net of each cell within
1 um of a changed one (87 cells changed, 4,074 nets unrouted) and stopped
at the same pin. Rerouting neighbours does not give that pin an access
point, so the cause is the new cell arrangement beside it, not the wires.
Moving or upsizing cells in the routed block was dropped for this run.

Swap-only ECO
-------------

ASAP7's SLVT cells have the same outline and pins as their LVT and RVT
twins, so a swap leaves every wire valid. The ECO now swaps the cells of each
path under the 10 ps setup margin, and the drivers of nets with a slew miss,
for their SLVT twins. Clock tree buffers and clock gates are left alone.

.. code-block:: text

   [INFO FLW-0981] 108 slew violations, 10 drivers
   [INFO FLW-0982] Round 1: 53 endpoints under 10 ps, 415 cells swapped
   [INFO FLW-0983] Swapped 422 cells to SLVT
   After the ECO
   worst slack max 10.2
   worst slack min 3.5
   tns max 0.0

=============================  =================  =================
Figure (ECO's own STA, SS)     Run ``f1``         Run ``f1_eco``
=============================  =================  =================
Setup WNS                      -23.7 ps           +10.2 ps
Setup TNS                      -222.2 ps          0
Hold WNS                       +3.5 ps            +3.5 ps
Pins over the slew limit       108                59
Worst slew                     366 ps             352 ps
SLVT cells                     6,701              7,123
=============================  =================  =================

Setup is repaired. The slew misses are fewer but remain. The faster drivers
help, but the swapped cells' larger input capacitance makes 25 data pins newly
miss by up to 20 ps. Enable nets of 20 split gates on one BUFx2 need a
stronger driver or a split net, which means placing new cells, and with that
the access point fault above. The next clock-tree run can repair the gates'
enable nets for slew in ``cts_pre.tcl``, where the split gates are built.

Sign-off
--------

``signoff run signoff/twinspot_sched.toml -D variant=f1_eco`` on commit
3229767, with the pending list that no longer holds the setup row, took
41 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 941 s
   OPEN  electrical   11 of 13 items passed, 938 s
           fail slew/func/SS: 59 pins over; worst _130279__split_7/ENA 0.3519 ns (at most 0.32), ...
   SIGNOFF OPEN twinspot_sched (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +10.2 ps at the slow corner and hold +3.5 ps at worst (shift mode,
fast corner), as the ECO's own STA gave. Every other check passed again on
the ECO's database, gate-level simulation, DRC and LVS included, and
``make FLOW_VARIANT=f1_eco checks`` passed.
