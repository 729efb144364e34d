Rerouting ECO on run f1
=======================

The timing ECO on run ``f1``'s routed database could only swap cells for
their SLVT twins, because the rerouting ECO had stopped twice in detailed
routing (``runs/eco_f1.rst``):

.. code-block:: text

   [ERROR DRT-1231] Pin u_picker.beats\[572\]$_DFF_P_/SE does not have access point

``flow/eco.tcl`` now keeps the swaps as its first step and adds a second
step that buffers, sizes, legalizes and reroutes where the swaps fall short.
This record gives the cause of the stop, the fix, and the ECO run on ``f1``
(``make FLOW_VARIANT=f1 NUM_CORES=4 eco`` on commit 3f3b496, with the
results folder of ``f1`` linked in from its own build). That run was
stopped in its first routing pass, because the router held as much memory
as a full routing run, so the rerouting ECO has not yet completed.

Cause
-----

The stop has nothing to do with the cells that the ECO changed. A replay of
the dropped ECO up to legalization (17 buffers, 48 cells resized, 22 moved,
12 of them into a row of the other orientation) left the flip-flop, its row
neighbours and its five nets exactly as they were, and the nearest changed
cell is 14.1 um away. Placement padding is not the cause either. The flow's
detailed placement runs with ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` at 0,
which neither the platform nor ``flow/config.mk`` changes, so the ECO's
legalizer without padding follows the same rules. The router's pin access
finds access points on every pin of the ECO's database:

.. code-block:: text

   #stdCellPinNoAp        = 0
   #stdCellPinCnt         = 286316

The fault is in the routing that the flow left. The router works in tiles of
seven gcells (3.990 um) in its first pass and splits wires at the tile
borders. On the ``SE`` pin of ``u_picker.beats[572]``, an M2 bar from
179.545 to 180.563 um, the flow's router reached the pin from the left on
M2, and split the wire at x = 179.550 um, the border 45 tiles from the origin
(``6_final.def`` of run ``f1``):

.. code-block:: text

   NEW M2 ( 179361 47565 ) ( 179550 * 0 )
   NEW M2 ( 179550 47565 ) ( 179577 * 0 )

A fresh routing run gives each pin to the tile that holds its access point.
An incremental run, which any ECO on a routed block is, builds every tile
from the wires already there and takes in each pin that a wire end inside
the tile touches. The tile left of the border then holds the pin through
the wire end at 179.550 um but none of its access points, which all lie to
the right, so the router stops. Taking the wires off the nets of nearby
cells could not help, since this net was never among them, and both
earlier attempts stopped on the same pin with different edits, as this
cause predicts.

The replay's routing and a first run of the new ECO without the fix below
(7 buffers, 1 cell resized, no cell moved, 12 nets rerouted) were both
stopped before the router reached that tile, to free the machine, so
DRT-1231 was not seen again in this work. The error line above is the
earlier record's.

Fix
---

``flow/eco.tcl`` takes the wires off every net whose wire ends inside one of
its own pins on a tile border, so that the router routes that net afresh.
On run ``f1`` these are nine nets:

=============================================  ========================================
Net                                            Pin
=============================================  ========================================
``clknet_5_4_0_clk_mc_regs``                   ``clkbuf_leaf_329_clk_mc_regs/A``
``clknet_leaf_44_clk_mc``                      ``clkbuf_leaf_44_clk_mc/Y``
``clknet_leaf_0_clk_mc``                       ``_130177_/CLK``
``scan_en_tree_0_381_out``                     ``u_picker.beats[572]$_DFF_P_/SE``
``net15132``                                   ``place15133/Y``
``net14674``                                   ``_089998_/B2``
``u_window[15].u_bank_window.cand_row[0]``     ``_093862_/Y``
``u_window[6].u_bank_window.cand_row[11]``     ``_089044_/Y``
``scan_en_tree_0_71_out``                      ``scan_en_tree_0_71/Y``
=============================================  ========================================

If the router still names a pin without an access point, the ECO takes the
wires off that pin's net and routes again, up to three attempts.

The rest of the second step follows the flow's own practice. Fillers and
decaps are removed before the repair and placed again after routing, and
global routing runs incrementally around the edits. Every cell that the
repair left unchanged is locked while the new and resized cells are
legalized, so that no untouched cell moves or flips, and placement must
check clean. The ECO takes the wires off every net whose pins changed, moved
or were reconnected, waits until 20 GB of memory are free, routes, fills,
and extracts the new wires with the flow's extraction rules.

The swaps of the first step are now checked for slew and capacitance on the
routed parasitics after each round. A swap on the net of a pin that newly
misses its limit is undone, and if no swapped cell is on that net the whole
round is undone. The ECO stops with an error, and writes
``6_eco-failed.odb`` for inspection, if the result has a routing violation,
an unrouted net, negative setup or hold slack, or a pin over its slew or
capacitance limit that was within it before the ECO.

Run
---

The ECO's first step on ``f1`` gave the same swaps as the swap-only ECO,
and the new check undid none of them:

.. code-block:: text

   [INFO FLW-0981] 108 pins over their slew or capacitance limit
   [INFO FLW-0982] Slew drivers: 10 found, 7 swapped, 0 undone
   [INFO FLW-0982] Round 1: 53 endpoints under 10 ps, 415 cells swapped, 0 undone
   [INFO FLW-0983] Swapped 422 cells to SLVT

With 59 pins still over the slew limit, the second step ran. The repair
sees these pins on its own estimate of the wires, so it found only four
nets to buffer, and it found no setup or hold path to mend:

.. code-block:: text

   [INFO RSZ-0038] Inserted 7 buffers in 4 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0980] ECO cells: 7 new, 1 resized, 0 moved; 12 nets to route
   [INFO FLW-0997] 9 nets with a wire split on a pin are routed again

The router found access points on every pin and started its first pass,
which in an incremental run covers the whole block. It was stopped between
20% and 30% of that pass, 40.7 minutes into the ECO, when it held 27.7 GB
and was still growing by 1 to 2 GB a minute, since the machine's flow run
was due to start its own routing (28 GB):

.. code-block:: text

   [INFO DRT-0267] cpu time = 01:10:45, elapsed time = 00:21:28, memory = 3965.45 (MB), peak = 3975.71 (MB)
       Completing 10% with 0 violations.
       elapsed time = 00:03:53, memory = 14087.52 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:09:08, memory = 23345.15 (MB).

The ECO's figures before routing, with the swap-only ECO of
``runs/eco_f1.rst`` for comparison, all at the slow corner on the routed
parasitics of run ``f1``:

================================  ===============  ==================  ========================
Figure                            Run ``f1``       Swap-only ECO       Rerouting ECO (stopped)
================================  ===============  ==================  ========================
Setup WNS / TNS                   -23.7 / -222.2   +10.2 / 0 ps        +10.2 / 0 ps after swaps
Hold WNS                          +3.5 ps          +3.5 ps             +3.5 ps after swaps
Pins over slew or capacitance     108              59                  59 after swaps, not
                                                                       measured after repair
Cells swapped to SLVT             \-               422                 422
Cells added / resized / moved     \-               0 / 0 / 0           7 / 1 / 0
Nets rerouted                     \-               0                   21
Routing violations                0                0 (no routing)      0 at 20% of the first
                                                                       pass, then stopped
ECO run time                      \-               not recorded        40.7 min to the stop,
                                                                       21.5 min in pin access
Peak memory                       27.6 GB (route)  not recorded        27.7 GB at the stop
================================  ===============  ==================  ========================

The dropped ECO of ``runs/eco_f1.rst``, replayed up to legalization in this
work, had added 17 buffers, resized 48 cells and moved 22 untouched cells,
and took the wires off 254 nets. With every unchanged cell locked, the new
ECO moved none.

Open points
-----------

The rerouting ECO has not completed on ``f1``, so setup, hold, slew and
capacitance after routing and extraction, the routing result and the final
report and GDS are not known. The fix for DRT-1231 is not proven either.
The run reached 20% of the router's first pass without the error, but the
old attempts' stopping point within that pass is not known.

An incremental routing pass on this block loads every routed net, so it
needs about the memory and time of a full routing run (27.7 GB before 30% of
the first pass, against 27.6 GB for the whole of run ``f1``'s routing). The
ECO's wait for 20 GB of free memory is too low for it. The ECO must run
when no other routing run shares the machine.

The repair judges slew on its own wire estimate, which finds 4 nets where
the extracted parasitics give 59 pins. Most of the 59 pins will likely stay
over the limit after the ECO, and the ECO reports them without stopping,
because they were over it before.

The undo of swaps has not been seen to act. It undid nothing on ``f1``,
and nothing either with the slew limit lowered to 280 ps
(``tests/cases/eco_slew_fault.sdc``, 354 pins over at the start, 438 cells
swapped, 173 pins left over). The stop on a routing, hold, setup or new
electrical miss has not been seen to fail on a bad input. The search for
wires split on a pin was run alone on ``f1``'s database and found the
net of the failing pin among its nine nets.
