Release 1.3: the release 1.2 RTL in an outline sized for it
=============================================================

Release 1.3 lays out the RTL of release 1.2 (commit e80cda9) once more, in
an outline that the flow derives from that netlist at the required 54%
starting utilization. Release 1.2 kept the outline of release 1.0.1,
185.274 x 133.110 um, which the mends' extra cells filled to 55.1%. The RTL,
the constraints, the pins by edge, the floorplan rules and the grid are
release 1.2's, except that the power grid has M7 straps twice as dense.
The first layout in the new outline, run ``rel13`` with its ECO
``rel13_eco``, failed sign-off on IR drop alone (3.70% on VSS at the
north-east queue RAM). The grid was mended and the block laid out again,
run ``rel13b``, whose timing ECO ``rel13b_eco`` is the database that
sign-off judged. This record gives the outline, the runs, the results and
what stays open.

The outline
-----------

The locked limits were re-derived for 54% of the release 1.2 netlist
(die area 24,850 to 25,200 um2, aspect goal unchanged), and
``signoff/twinspot_sched.limits.toml`` is a copy of them again (``lock`` passes in
every sign-off run below). ``flow/floorplan.tcl`` sized the outline in run
``rel13_size``: the floorplan stage on run ``rel13``'s synthesis with
``DIE_AREA`` and ``CORE_AREA`` left empty on make's command line.

.. code-block:: text

   [INFO FLW-0911] Swapped 10716 flops for scan flops
   [INFO FLW-0921] Cells 10723.4 um2, macros 2340.8 um2, taps 4600
   [INFO FLW-0922] Die 0 0 187.164 134.460, core 1.080 1.080 186.084 133.380

That outline, 187.164 x 134.460 um (25,166.1 um2, 1.392:1), is fixed in
``flow/config.mk`` (commit f69dcde), and the design plan gives the
derivation (section Outline). ``make check-floorplan`` on run ``rel13``'s
placement gives ``PASS  utilization  54.0% at the floorplan, target 54%``,
and ``make utilization`` on ``rel13_eco`` 54.00% (53.55% without taps) at
the floorplan, aspect 1.3920:1. The ``floorplan_utilization`` row left
``signoff/pending``, and ``check-floorplan`` again fails on every miss: the
path that passed a miss listed in ``signoff/pending`` is gone.

The first flow run
------------------

Run ``rel13`` ran in a fresh clone of commit 453cd84 with an empty build
folder under ``/var/cache``: ``make synth FLOW_VARIANT=rel13``, then, after
a ``git pull`` to commit f69dcde (the outline), ``make floorplan``, ``place``,
``cts``, ``route`` and ``finish`` with ``NUM_CORES=12``, from 16:40 to 18:11
UTC on 2026-12-23. Synthesis does not use ``NUM_CORES`` and reads none of
the files that changed. The machine had 15 cores and 47 GB, and
``make fr-fcfs-mutants`` ran beside placement and the clock tree on three
threads.

==================  ==========  ========================================================
Stage               Time        Result
==================  ==========  ========================================================
Synthesis           6 min 20 s  75,280 cells
Floorplan           2 min 41 s  54.0% starting utilization
Placement           9 min 12 s
Clock tree          7 min 50 s  setup repaired to +30.4 ps on the estimate; 4,531 hold
                                buffers
Global route        7 min 16 s  no overflow, M2 at 52.25% (M3 44.98%); setup +30.6 ps
                                on the estimate, 148 hold buffers more
Detailed route      49 min 19 s 12 iterations, 37,952 violations after the first, 0
                                at the end, 31.3 GB
Fill and report     5 min 4 s
==================  ==========  ========================================================

The flow took 1 h 28 min to GDS. Detailed routing took 49 minutes in 12
iterations, where run ``rel12`` took 81 minutes in 23 in the smaller
outline, with about as many violations after the first iteration (37,952
against 38,983).

The clock tree step again left one split leaf gate without its clock:
``_137465__split_8/CLK`` is unconnected in ``4_cts.odb``, as
``_137453__split_6/CLK`` was in run ``rel12``. A scan of every clock gate and
flop clock pin of ``4_cts.odb`` found no other. The ECO connects it.

The timing ECO of the first run
-------------------------------

``make eco FLOW_VARIANT=rel13 NUM_CORES=12`` at commit 4ac7e62 (10 min
53 s), with ``ECO_HOLD_PINS`` empty. On the flow's extraction, one corner at
a time, it found setup at +13.2 ps (``func``, slow) and hold at +4.9 ps
(``func``, fast) and +11.3 ps (``shift``, fast), with no pin over its slew
or capacitance limit. Setup cleared the 5 ps margin, so it swapped no cell.
It connected ``_137465__split_8/CLK`` to ``clknet_leaf_74_clk_mc``, the leaf
net of its nearest sibling 7.2 um away, and routed that one net with every
other net held: 0 violations, and 0 of the other 81,628 nets changed. The
registers behind the gate came into timing and set hold at +2.0 ps
(``func``, fast). Clock skews after the ECO are 48.9 (``clk_mc``), 71.6
(``clk_fe``), 32.9 (``clk_q``) and 20.8 ps (``hclk``).

No pin needed a slower driver for hold, so ``ECO_HOLD_PINS`` is empty. The
three pins of run ``rel12_eco`` belong to that layout, and its list runs at
commit 453cd84.

Own checks of the first run
---------------------------

``make FLOW_VARIANT=rel13_eco checks`` at commit 4ac7e62 passed every own
check in 8 min 35 s:

======================  ==============================================================
Check                   Result on ``rel13_eco``
======================  ==============================================================
``four-state``          PASS
``reload-race``         PASS, 2,331 trials
``divided-clocks``      PASS: ``clk_fe`` rises 54.6 ps and ``clk_q`` 60.0 ps after
                        their ``clk_mc`` edge in the routed simulation, 54.6 and 59.9
                        ps in STA
``final-scan-sim``      PASS, 8 chains
``final-clock-report``  PASS: insertion ``clk_mc`` 218 to 267 ps, ``clk_fe`` 190 to
                        262, ``clk_q`` 227 to 260, ``hclk`` 132 to 153; skew 49, 72,
                        33 and 21 ps; crossings 75 (``clk_mc`` to ``clk_fe``), 28,
                        15 and 24 ps
``slvt-share``          PASS, 12.8%
``utilization``         PASS, 54.00% at the floorplan (53.55% without taps), 1.3920:1
``crossing-report``     PASS
======================  ==============================================================

Sign-off of the first run, and the grid
---------------------------------------

``signoff run signoff/twinspot_sched.toml -D variant=rel13_eco --only
timing`` on the ECO database, before the views were written, passed every
timing group: setup +13.2 ps (``func``, slow, ``issued_bank[22]`` to
``issue_tag[3]``) and hold +2.0 ps (``func`` and ``shift``, fast,
``u_window[18]`` ``tag[11]`` into the scan input of ``u_window[16]``
``tag[16]``). The views were written (``make FLOW_VARIANT=rel13_eco
handoff``, 20 min) and committed (6d20bb3), and the recording run gave:

.. code-block:: text

   signoff run signoff/twinspot_sched.toml -D variant=rel13_eco --record
   FAIL  ir           1 of 2 items passed, 1038 s
           fail drop/VSS: 3.6996 % (at most 3), 25.9 mV at u_queue_g[7].u_queue.u_ram (181.876, 119.28)
   SIGNOFF FAIL twinspot_sched-1.3 (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, levels, record

VDD dropped 2.66%, also worst at queue RAM 7. Every other check passed,
``rebuilt`` 17 of 17 among them. In the sign-off's voltages, queue RAM 7's
VSS node sat at 25.9 mV, where the other seven queue RAMs sat at 13.2 to
16.6 mV. The grid over it, read from the database: the M7 straps of each
net stood 10.8 um apart (VDD at x = 19.0 + 10.8 k, VSS halfway
between), so over queue RAM 7, at x = 177.70 to 186.06 um, ran one VDD strap
(181.0 um) and no VSS strap. The nearest VSS strap, at 175.6 um, lies west
of the RAM, and no VSS strap fits east of it in the core, so the RAM's VSS
current reached M7 only from one side over the M6 straps. In release 1.2's
outline the RAM stood 1.9 um further west, with that VSS strap at its west
edge, and dropped 2.55%.

``flow/pdn.tcl`` now sets the M7 straps of each net 5.4 um apart (commit
8df0f0b), so that straps of both nets run over every register file. M7
carried 2.4% of the signal wiring in run ``rel13``'s global route. A trial
at placement, run ``rel13_pdn`` (the floorplan and placement stages with the
new grid), was timed against run ``rel13``'s placement with the flow's own
drop analysis (``analyze_power_grid`` fed over the M9 pins, power from the
placement estimate; not sign-off's analysis):

==============  =================  ======================  ===================
Placement       Worst VDD drop     Worst VSS drop          Queue RAM 7, VSS
==============  =================  ======================  ===================
``rel13``       1.40%              2.01% (queue RAM 7)     14.0 mV
``rel13_pdn``   1.10%              1.11%                   6.8 mV
==============  =================  ======================  ===================

The second flow run
-------------------

The second flow run, ``rel13b``, started from run ``rel13``'s synthesis
(the RTL and synthesis settings are the same) at commit 8df0f0b. Its
placement database equals the trial's byte for byte.

==================  ==========  ========================================================
Stage               Time        Result
==================  ==========  ========================================================
Floorplan           3 min 22 s  54.0% starting utilization
Placement           11 min 12 s
Clock tree          10 min 44 s setup repaired to +30.2 ps on the estimate; 4,414 hold
                                buffers; no clock pin left unconnected
Global route        7 min 24 s  no overflow, M2 at 52.13%, M7 at 2.42%; setup +30.4 ps
                                on the estimate, 156 hold buffers more
Detailed route      46 min 53 s 8 iterations, 38,379 violations after the first, 0
                                at the end, 31.1 GB
Fill and report     4 min 26 s
==================  ==========  ========================================================

The flow took 1 h 24 min from the floorplan to GDS (``make floorplan``,
``place``, ``cts``, ``route`` and ``finish`` with ``FLOW_VARIANT=rel13b
NUM_CORES=12``, 19:37 to 21:02 UTC). The scan of ``4_cts.odb`` found no
clock gate or flop clock pin unconnected in this run.

``make eco FLOW_VARIANT=rel13b NUM_CORES=12`` at commit 8df0f0b (7 min
30 s) found setup at +4.0 ps (``func``, slow) and hold at +5.7 ps
(``func``, fast) and +8.9 ps (``shift``, fast), one corner at a time on the
flow's extraction, with no pin over its slew or capacitance limit. It
swapped 15 cells to SLVT for the endpoints under its 5 ps margin, which
left setup at +22.1 ps, found no unconnected clock pin, and edited nothing
else. ``signoff run ... --only ir,slack,clocks,electrical`` on it passed:
IR drop now within 3% on both nets, setup +22.1 ps, hold +2.6 ps.

Its own checks failed on one crossing. ``final-clock-report`` and
``crossing-report`` gave the skew from ``clk_mc`` to ``clk_fe`` as 80 ps
(limit 80 ps) at ``mc_req_rst`` to ``fe_req_rst``, and ``clk_fe``'s skew
within the domain as 75 ps (sink arrivals 186 to 261 ps). Because the
hand-off crossing report is made by ``crossing-report``, ``make handoff``
stopped there too. The trial ECO ``rel13b_eco2`` with ``ECO_SKEW_AIM=70``
changed nothing: no clock driver had only early sinks. The database shows
the cause: the tree builder left ``fe_req_rst``, the ``clk_fe`` register of
the request-path reset, on ``clknet_2_1_0_clk_fe_regs``, the net that feeds
eleven leaf buffers, so its clock skips the leaf stage and arrives before
every other ``clk_fe`` sink. Run ``rel13_eco`` had the same structure (75
ps at the same pair).

``flow/eco.tcl`` now moves each clock pin listed in
``ECO_CLOCK_LEAF_PINS`` onto the output net of the nearest leaf buffer of
its net, and routes both nets again with every other net held; the list in
``flow/config.mk`` names ``fe_req_rst``'s clock pin (commit 2fb900b). The
final ECO, ``make eco FLOW_VARIANT=rel13b NUM_CORES=12`` at that commit
(12 min 6 s), swapped the same 15 cells, moved the pin to
``clknet_leaf_34_clk_fe_regs`` (its leaf buffer stands 76.8 um away), and
routed the 2 nets with 0 violations and 0 of the other 81,560 nets changed.
On the flow's extraction it leaves setup at +22.1 ps and hold at +4.8 ps,
and clock skews of 58.2 (``clk_mc``), 58.0 (``clk_fe``, sinks 199 to 257
ps), 30.6 (``clk_q``) and 20.8 ps (``hclk``).

Sign-off
--------

The views (``make FLOW_VARIANT=rel13b_eco handoff``, 19 min 0 s beside the
own checks) were copied into ``handoff/`` and committed (d33b596). Then, in
the clone at that commit:

.. code-block:: text

   signoff run signoff/twinspot_sched.toml -D variant=rel13b_eco --record
   PASS  rebuilt      17 of 17 items passed
   PASS  ir           2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  faults       4 of 4 items passed
   SIGNOFF PASS twinspot_sched-1.3: 30 passed; not applicable: frozen, antenna, levels, record

It took 20 min. Setup is +22.1 ps (``func``, slow corner, ``issue_cmd[1]``
to ``u_window[28]`` ``rank[3]``), hold +3.3 ps (``shift``, fast corner,
``ring_in_data[49]`` into ``u_rank_ram_cur``, an estimate since the
register files have typical views only) and +4.8 ps in ``func``
(``req_credit_bank[1]`` into the scan input of ``u_front_end``
``pending[0][7]``). IR drop is 2.07% on VDD (14.5 mV) and 1.80% on VSS, both
worst at queue RAM 7, against 3.70% on VSS in run ``rel13_eco``. Power is
69.3 mW, cell area 11,626.1 um2, wire 641,250 um, and 75,280 cells come
from synthesis. The worst clock slew is 48.3 ps at ``fe_req_rst/CLK``
(limit 60 ps), the end of the moved pin's 77 um leaf wire. The 18 figures
are in ``runs/signoff.csv`` under ``twinspot_sched-1.3`` (commit 8d98c46),
and ``runs/excerpts/rel13b_eco.txt`` holds the worst paths.

.. code-block:: text

   signoff run signoff/twinspot_sched.toml -D variant=rel13b_eco --release
   PASS  rebuilt      17 of 17 items passed
   PASS  faults       10 of 10 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS twinspot_sched-1.3: 31 passed; not applicable: frozen, antenna, levels

The release run, at commit 8d98c46 in the same clone and over the same
build, took 28 min 55 s.

Own checks
----------

``make FLOW_VARIANT=rel13b_eco checks`` at commit 2fb900b passed every own
check in 8 min 3 s:

======================  ==============================================================
Check                   Result on ``rel13b_eco``
======================  ==============================================================
``four-state``          PASS
``reload-race``         PASS, 2,331 trials
``divided-clocks``      PASS: ``clk_fe`` rises 54.2 ps and ``clk_q`` 59.2 ps after
                        their ``clk_mc`` edge in the routed simulation, 54.1 and 59.3
                        ps in STA
``final-scan-sim``      PASS, 8 chains
``final-clock-report``  PASS: insertion ``clk_mc`` 210 to 269 ps, ``clk_fe`` 199 to
                        257, ``clk_q`` 230 to 260, ``hclk`` 132 to 153; skew 58, 58,
                        31 and 21 ps; crossings 20 (``clk_mc`` to ``clk_fe``), 24, 26
                        and 42 ps
``slvt-share``          PASS, 12.9%
``utilization``         PASS, 54.00% at the floorplan (53.55% without taps), 1.3920:1
``crossing-report``     PASS
======================  ==============================================================

``make check-floorplan`` on run ``rel13b``'s placement passed (54.0% at the
floorplan, 0 of 390 pins off their edge).


``make fr-fcfs-mutants`` ran on commit 06cddf5 (the release 1.2 RTL and
bench) and caught 15 of 15 mutants. It ran the script with one mutant at a
time on three threads, beside the flow, where the make target runs three at
a time on four threads each.

Hand-off checks
---------------

``make -k FLOW_VARIANT=rel13b_eco handoff-check`` against the report of the
recording run passed every check: the LEF (390 pins on their planned edge
and layer, 6 M8 and 8 or 9 M9 straps in each supply pin), the SDC of each
view (every path group within 0.005 ps of sign-off's in ``func`` and
0.044 ps in ``shift``), and the Liberty models (model minus flat block, with
derates, from -12.59 to +2.05 ps at the slow corner and from -5.87 to +0.97
ps at the fast corner). ``make FLOW_VARIANT=rel13b_eco handoff-faults``
gave ``HANDOFF FAULTS PASS``: every check failed on each of its ten bad
inputs.


The release run from a clean checkout
------------------------------------

In a fresh clone of commit a898564 with an empty build folder and an empty
HOME, one ``make signoff FLOW_VARIANT=rel13b NUM_CORES=12 RECORD=1
RELEASE=1`` (03:28 to 06:53 UTC on 2026-12-24, 3 h 25 min, exit status 0) rebuilt
release 1.3:

==================  ===========  ========================================================
Stage               Time         Result
==================  ===========  ========================================================
Synthesis           7 min 15 s   the netlist of run ``rel13`` but for the source paths in
                                 its attributes
Floorplan           3 min 12 s
Placement           10 min 46 s
Clock tree          10 min 17 s  the same two registers above the leaf buffers as in run
                                 ``rel13b``, no clock pin unconnected
Route               60 min 20 s  38,379 violations after the first iteration, 0 at the end
Fill and report     5 min 36 s   ``6_final.def`` equal to run ``rel13b``'s
ECO                 14 min 41 s  the same 15 SLVT swaps and pin move; GDS and SPEF equal
                                 byte for byte to run ``rel13b_eco``'s
Views               21 min 39 s  every committed view written again byte for byte
                                 (``git status`` clean after ``handoff-update``)
Recording sign-off  23 min 54 s  SIGNOFF PASS, 30 checks; ``runs/signoff.csv`` unchanged
Release sign-off    27 min 21 s  SIGNOFF PASS, 31 checks: rebuilt 17 of 17, faults 10 of
                                 10, record 20 of 20
Own checks          19 min 51 s  every own check passes; ``fr-fcfs-mutants`` 15 of 15
==================  ===========  ========================================================

.. code-block:: text

   SIGNOFF PASS twinspot_sched-1.3: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS twinspot_sched-1.3: 31 passed; not applicable: frozen, antenna, levels

The own checks gave the figures of the table above again: skews 58, 58, 31
and 21 ps, crossings 20, 24, 26 and 42 ps, SLVT 12.9%, 54.00% at the
floorplan.

The tree step's clock pin guard
-------------------------------

``flow/clock_pins.tcl``, which ``flow/cts_post.tcl`` sources since commit
e9e3b60, connects a split leaf gate whose clock pin the tree builder
dropped to the clock net of its nearest split sibling before timing
repair, stops the flow on any other clock pin without a net (FLW 903), and
lists every register on a clock net above the leaf buffers (FLW 907).
``make clock-pin-faults`` runs it on a tree database as built, with a split
gate's clock pin taken off, which must be connected again, and with
``fe_req_rst``'s clock pin taken off, which must stop it. It passed on the
tree databases of runs ``rel13`` and ``rel13b``. On run ``rel13``'s it
connected the dropped ``_137465__split_8/CLK`` to ``clknet_leaf_74_clk_mc``.

The clean rebuild above ran before the guard was added. The tree step was
then run again with the guard, ``make orfs-do-cts FLOW_VARIANT=rel13b
NUM_CORES=12`` on the rebuild's placement in a build folder of its own, and
its ``4_cts.odb`` written as DEF equals the rebuild's:

.. code-block:: text

   [INFO FLW-0906] 0 clock pins left unconnected by the tree
   [WARNING FLW-0907] fe_req_rst$_DFF_P_/CLK on clknet_2_1_0_clk_fe_regs above 11 leaf buffers, clock arrival 214.4 ps, listed in ECO_CLOCK_LEAF_PINS
   [WARNING FLW-0907] u_window[10].u_bank_window.probe_hit$_DFF_P_/CLK on clknet_5_14_0_clk_mc_regs above 7 leaf buffers, clock arrival 233.6 ps
   [INFO FLW-0908] 2 registers on a clock net above the leaf buffers

The second register, ``probe_hit`` of bank window 10, was not known before.
On the routed parasitics of run ``rel13b_eco`` its clock arrives at 210.4 ps
at the slow corner, the earliest ``clk_mc`` arrival (210 to 269 ps), so it
sets the 58 ps skew of ``clk_mc``, within the 80 ps limit. It is left where
the tree builder put it.

The bench's refresh phase
-------------------------

Control mutant 99 of the sign-off's draw removes one from a set's debt when
a REFsb to that set issues in the cycle of one of its own dues, which loses
that refresh. It survived every run of the release 1.3 sign-off. Phase (d)
of the ``refresh`` run (commit a4e3445) holds ``dfi_init_complete`` low four
times for 32 intervals of 40 cycles, with ``t_rfcsb`` 4 and
``refresh_urgent`` 1, and sweeps the rise over the four cycles of the due
grid, so that in one hold 20 REFsb of the catch-up fall on a due of their
own set. ``signoff run ... --only bench,mutants -j 3`` on the RTL of commit
703f3be passes the bench and catches 30 of 30 and 18 of 20 control mutants
(13 min 53 s). The other survivors, 94 and 108, cannot be shown at the
ports by any legal input (the test plan gives the reasons).

Sign-off of commit 3654ce4
--------------------------

Commit 3654ce4 has the clock pin guard and the bench's phase (d). In its
checkout, over the clean rebuild's build folder,
``signoff run signoff/twinspot_sched.toml -D variant=rel13b_eco --release``
gave SIGNOFF PASS in 22 min at ``-j 12``, with the new bench in ``bench``,
``coverage``, ``gatesim`` and ``mutants``:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 94 (control): rtl/ring_node.sv:111: '~sum_count[6]' stuck at 1 ...
           note: survivor 108 (control): rtl/ahb_regs.sv:440: 'mc_clear | mc_copy_load' inverted ...
   PASS  faults       10 of 10 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS twinspot_sched-1.3: 31 passed; not applicable: frozen, antenna, levels

What stays open
---------------

* The tree builder left ``fe_req_rst`` on a net above the leaf buffers in
  both runs in this outline, and ``probe_hit`` of bank window 10 in run
  ``rel13b``. The flow now lists such registers, but the ECO moves only
  those named by hand in ``ECO_CLOCK_LEAF_PINS``, and the moved pin's leaf
  wire is 77 um long (48.3 ps of slew at the typical corner, against
  60 ps).
* Hold is +3.3 ps (``shift``) and +4.8 ps (``func``) at the fast corner,
  beyond the 8 ps hold uncertainty of the constraints.
* The placed cells stand above the plan's 50,000 (``signoff/pending``).
* Control mutants 94 and 108 survive. No check was written for them,
  because no legal input shows them at the ports.
