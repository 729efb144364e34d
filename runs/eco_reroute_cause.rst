Rerouting ECO: the cause of its sign-off failures, and a routing step that holds every other net
================================================================================================

Twinspot-SCHED is routed by the flow on M2 to M7. Release 1.0.1's database
(run ``rel1_eco``) holds 77,930 placed cells, 78,294 nets, 78,092 routed
signal nets and 154,647 patches, the small RECT shapes that detailed routing
adds for minimum area and via enclosure. The timing ECO's second step
(``flow/eco.tcl``) buffers, sizes, legalizes and reroutes. In trial
``f3_eco2`` (``runs/eco_f3.rst``, section "Sign-off of f3_eco2"), one new
buffer and 14 rerouted nets gave about 20,000 M2 minimum-area items, 8,000
M3 corner-spacing items and 17,600 V1-enclosure-by-M2 items at sign-off, on
nets that the ECO did not touch, and the GDS lost ten M2 wire ends.

This record gives the cause, the new routing step, and a no-edit run of the
step on release 1.0.1's database (variant ``rel1_eco_route``).

Cause
-----

Two faults change nets that the ECO does not touch.

**Extraction rewrites the database.** The step extracted its new wires in
its own session and then wrote that session's database as
``6_1_fill.odb``. OpenRCX's ``extract_parasitics`` rewrites the wire of every
routed net. It drops every patch, and it splits segments at each via, which
leaves short end pieces without extension. The flow's own final report
writes its database and DEF before it extracts, so a flow run never shows
this. A swap-only ECO does not extract, which explains why run ``f3_eco``
passed sign-off on the same routing. The first no-edit run of the new step caught
the fault with its own net comparison (``FLW-0938``, before the fix below):

.. code-block:: text

   def_net_compare: 78294 nets compared, 51315 changed, 0 allowed to change (0 listed)
   def_net_compare: differing elements by kind: RECT gone 154647, WIRE new 75403, WIRE gone 37219

==========================================  ===============  ==========================
Effect of one ``extract_parasitics``        gcd              Release 1.0.1 (``rel1_eco``)
==========================================  ===============  ==========================
Patches before / after                      507 / 0          154,647 / 0
Nets whose wiring changed                   290 of 431       51,315 of 78,092
Segments split at vias                      88 into 180      37,219 into 75,403
Segments under 18 nm with a zero extension  not counted      34 before, 574 on 442 nets
==========================================  ===============  ==========================

The lost patches match sign-off's M2 minimum-area and V1-enclosure items on
untouched nets, and the short end pieces match the M2 paths that the GDS
merge joined away (``Joining path ... short-edged begin or end segments``).
The M3 corner-spacing items were not traced to one of the two faults.

**The router reroutes around its own markers.** On a routed database,
``detailed_route`` reads every wire back, with its patches as patch wires,
takes the guides that the database keeps, and routes M2 to M7 as the block's
routing layers say. Its first three iterations sweep every tile in
incremental mode and keep the routed nets, but check every net again. The
clock nets that carry the tree's non-default rule (``CTS_NDR_0``, double
spacing) then get markers on their own vias and wires next to cell pins and
the rails, which the same router left in the flow and which sign-off
accepts. From the fourth iteration on, the router rips up and reroutes every
net near a marker, clock trunks and their neighbours included.

On gcd, a plain ``detailed_route`` of the unchanged ``6_final.odb`` marked
four M1 spacing items between ``clknet_0_clk`` and the clock buffers'
pins, and rerouted five nets (``clknet_0_clk``, ``clknet_2_1__leaf_clk``,
``_005_``, ``_009_``, ``net84``). With the two nets' rule removed, it marked
nothing and changed no wire. On release 1.0.1, the old step with no edit
(13 nets whose wire ends on a tile border inside a pin taken off) marked 220
items in its first iteration and 81 in its second. Of those 81, 76 are metal
spacing between one of the 24 nets with the rule (``clk_mc``,
``clknet_0_clk_q_regs``, ``delaynet_0_16416`` and others) and VDD or VSS.
The third iteration stopped on a pin of an untouched flop:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 220.
   [INFO DRT-0199]   Number of violations = 81.
   [ERROR DRT-1231] Pin u_picker.beats\[335\]$_DFF_P_/SI does not have access point

That run took 24 min 46 s on eight threads and peaked at 28.7 GB.

The gcd trials (``scripts/eco_route_gcd.sh``, four threads) set each
suspect apart. Each row compares the DEF written before and after, net by
net:

========================================  =================  ==============================
Trial                                     First-pass marks   Nets changed (of 443)
========================================  =================  ==============================
Old step 2 with no edit                   4                  5
``detailed_route`` alone                  4                  5
Fill removed and placed again             4                  5
Incremental global route around it        4                  5
One thread instead of four                4                  5, the same wires
Every wire type FIXED                     4                  5, the same wires
Clock nets without their rule             0                  0 (the rule attribute only)
Every patch taken off                     344                216
One ``extract_parasitics``                not routed         290, every patch gone
Routed from the DEF                       stops (DRT-0626, no guides)
Held nets in the database's own session   stops with signal 11 after routing
New step, one buffer added                0                  0, and the two ECO nets
========================================  =================  ==============================

The layer range is not a cause. The block keeps M2 to M7, the router
refuses ``-bottom_routing_layer`` (DRT-0509) and takes the block's range,
and no trial put a wire on M1. Reading the design from the DEF is no
alternative for a plain route, since the DEF carries no guides and
``global_route`` makes guides only for nets without wires.

Fix
---

``flow/eco_route.tcl`` provides ``eco_route_nets names folder args``, which
routes the named nets and leaves every other net as it was. You call it
from a session that holds the routed database, after the edits and the
legalization:

1. The named nets lose their wires, and the session writes its DEF into
   ``folder``.
2. A scratch OpenROAD session reads the LEFs and that DEF, sets the
   block's routing layers, and holds every other signal net. A held net
   becomes a special net whose special wire carries a copy of each
   segment, via and patch, so the router never rips it up or rewrites it
   but checks the new wires against it. The session then runs
   ``global_route`` (only the named nets need guides) and
   ``detailed_route`` with the extra arguments.
3. The scratch session writes each new wire as its list of decoder steps,
   and the calling session builds the wires from them, adding any block via
   that it lacks.

Held nets need no access points, so the old search for wires that end on a
tile border inside a pin, which rerouted untouched nets, is gone. In
``flow/eco.tcl``, step 2 now routes the touched nets with
``eco_route_nets``, waits for 32 GB of free memory first, and extracts in a
session of its own from a copy of the database, so that the database it
writes keeps every patch. It writes the DEF as read (``6_eco_before.def``)
and after routing (``6_eco_after.def``), compares them with
``scripts/def_net_compare.py``, and stops with ``FLW-0984`` when any net
outside the ECO's list changed. ``make eco`` then runs ``make
eco-gds-check``, which fails when the GDS merge warns beyond the two
warnings that every merge of this block gives.

``scripts/def_net_compare.py`` compares the NETS and SPECIALNETS sections
net by net: connections, wire segments with their extensions, vias, RECT
patches and VIRTUAL segments, as multisets, so that path order does not
count. ``make def-compare-faults`` checks it on a DEF. The DEF against
itself passes, and a copy with one M2 wire moved by one track, one patch
dropped and one via changed fails on exactly those three nets. Both gcd's
DEF and ``rel1_eco_route``'s passed this check (the latter in 59 s).

The step is a trial of its own with ``ECO_FORCE_REROUTE=1 ECO_NO_EDIT=1``,
which runs it with every swap, buffer and repair left out.

No-edit run on release 1.0.1
----------------------------

``ECO_FORCE_REROUTE=1 ECO_NO_EDIT=1 make FLOW_VARIANT=rel1_eco
ECO_VARIANT=rel1_eco_route NUM_CORES=8 eco`` ran on commit a385d8f, with
``build/`` linked to ``/var/cache/twinspot_build/route_real/build`` and
run ``rel1_eco``'s results copied there from the release build:

.. code-block:: text

   [INFO FLW-0980] ECO cells: 0 new, 0 resized, 0 moved; 0 nets to route
   [INFO FLW-0948] 78292 nets held, 0 nets to route (17 s)
   [INFO FLW-0953] Scratch routing session took 22 s
   [INFO FLW-0993] Detailed routing leaves 0 violations
   [INFO FLW-0938] Net comparison: 78294 nets, 0 changed outside the ECO's 0 nets, 0 of those changed
   [INFO FLW-0966] After the ECO, one corner at a time: setup 24.43456557970339 ps, hold 7.51190779250799 ps
   ECO GDS CHECK PASS: the merge of rel1_eco_route gave no other warning

=====================================  ==================  ====================
Figure                                 ``rel1_eco``        ``rel1_eco_route``
=====================================  ==================  ====================
Nets changed (ECO's comparison)        \-                  0 of 78,294
Patches                                154,647             154,647
Setup, slow corner alone (func)        +24.4 ps            +24.4 ps
Hold, fast corner alone (func)         +7.5 ps             +7.5 ps
``6_final.def``                        reference           byte for byte equal
``6_final.gds``                        reference           byte for byte equal
``6_final.spef``                       reference           equal but for the fill
                                                           cells' name map
``make eco`` time                      \-                  8 min 57 s
Largest process of ``make eco``        \-                  3.5 GB
=====================================  ==================  ====================

Its database is ``6_1_fill.odb`` and ``6_final.*`` in
``build/flow/results/asap7/twinspot_sched/rel1_eco_route`` of this
worktree. The fill cells are placed again under new names in the database,
so its bytes differ from ``rel1_eco``'s while its DEF does not.

Sign-off of the no-edit run
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/twinspot_sched.toml -D variant=rel1_eco_route --out
build/signoff/noedit_route -j 4`` ran on commit 87014c6 of main, with the
variant's results linked into main's build folder. Its hand-off views for
``rebuilt`` are those that ``make handoff`` built from ``rel1_eco`` on
branch ``handoff-ocv`` (commit a5b3a1d), whose GDS is the same file. The
run gives **SIGNOFF PASS**: 31 checks passed, with ``routing`` 6 of 6,
``drc`` 3 of 3 and ``lvs`` 7 of 7, the three checks that ``f3_eco2`` failed,
setup +24.4 ps and hold +7.5 ps in ``func``, and ``record`` 18 of 18 against
``runs/signoff.csv``. Not applicable: ``frozen``, ``antenna`` and
``levels``. The run took 35 min on four threads beside a routing run.

Rerouting on release 1.0.1
--------------------------

To see the new step route on this block, the 13 nets that the old step
took off were routed with every other net held
(``scripts/eco_route_trial.tcl`` with ``TRIAL_STEPS="split drt"`` and
``TRIAL_HOLD=flow/eco_route.tcl``, eight threads).

The scratch session held 78,279 nets in 17 s, and the router's markers
fell from 175 to none in six iterations:

.. code-block:: text

   [INFO FLW-0948] 78279 nets held, 13 nets to route (17 s)
   [INFO DRT-0199]   Number of violations = 175.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   def_net_compare: 78294 nets compared, 0 changed, 13 allowed to change (13 listed)

======================================  ==========================  ========================
Figure                                  Old step, no edit           New step, same 13 nets
======================================  ==========================  ========================
Result                                  stopped on DRT-1231         routed, 0 markers
Other nets changed                      not measured (stopped)      0 of 78,281
Time                                    24 min 46 s to the stop     5 min 23 s
Peak memory                             28.7 GB                     10.8 GB
======================================  ==========================  ========================

Detailed routing itself took 3 min 49 s of the new step's time. This run
wrote no database, and its wires were not judged by sign-off.

Open points
-----------

* The no-edit run routes no net, so its sign-off shows that the step leaves
  the database as it was, not that new wires routed by it pass. Release
  1.1's functional ECO (``runs/release_1.1.rst``) is the first run with
  edits.
* A held net's non-default rule does not reach the router, so a new wire
  may pass a held clock trunk at the default spacing rather than the
  doubled one. This is a weakness found by reasoning, not seen in a run.
* The rebuild of wires from decoder steps reproduced all 431 wires of gcd
  exactly. Its path for a wire with a non-default rule has not run, since no
  routed net in the trials carries one.
* The M3 corner-spacing items of ``f3_eco2`` were not traced to either
  fault.
* The plain route of release 1.0.1 stopped on DRT-1231, so the number of
  nets that it rewrites on this block was not measured.
