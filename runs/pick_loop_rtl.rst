Pick loop after the RTL freeze
==============================

The change described here is kept as ``runs/patches/pick_loop_rtl.patch``
against the frozen RTL and is not applied to ``rtl/``. It showed no gain at
global route (below), and run ``f2``, the run that this landing signs off,
was already routing the frozen netlist. To repeat the checks, apply the
patch to a copy of the repository (``git apply runs/patches/pick_loop_rtl.patch``)
and run them there. ``scripts/pick_loop_equiv.sh`` compares the ``rtl/``
folder of the copy that it runs in with the frozen commit.

Run ``f1`` missed setup at the slow corner by 23.7 ps at sign-off, on the
pick loop of ``rtl/picker.sv``: from the ready terms through ``win`` and the
32-way select into the issue register. The twenty worst paths of that loop
(extracted parasitics) start at ``init_complete`` (4 paths, worst -23.6 ps),
``rank_write_met`` (4, -23.6 ps), ``u_picker.urgent_set[2]`` (2, -22.6 ps),
``rank_read_met`` (5, -22.2 ps), ``rank_act_met`` (3, -20.0 ps), ``mc_ready``
(1, -13.4 ps) and one window's ``bank_open`` (1, -7.5 ps).

``init_complete`` and ``mc_ready`` change only around reset, but through
``pick_enable`` they gated every bank's ready term at the head of the loop.
The three rank flags of ``bank_timing`` each gate the ready terms of all 32
banks, and the placer drove them through two buffers, about 110 ps before
the first gate of the loop. The worst path of sign-off's report of run
``f1`` (times in ns):

.. code-block:: text

   2   2.3246  0.0400  0.0711  0.3107 v rank_write_met$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   9  20.3451  0.0418  0.0346  0.3453 v place15553/Y (BUFx6f_ASAP7_75t_L)
   8   9.0197  0.0468  0.0762  0.4215 v place15551/Y (BUFx2_ASAP7_75t_L)
   1   0.5430  0.0231  0.0715  0.4929 v _070219_/Y (OA33x2_ASAP7_75t_R)
   ...
                   0.0550  0.0153  1.3051 v issue_tag[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                   1.2815   data required time
                                  -0.0236   slack (VIOLATED)

Change
------

The RTL change is in commit f2a4ad2 and touches three files.

======================  =========================================================================
File                    Change
======================  =========================================================================
``picker.sv``           ``ready`` no longer contains ``pick_enable``. ``pick_enable`` gates the
                        last gate of every ``win`` term (as ``win_enable``, with
                        ``~refresh_fire``) and the load of ``issue_valid``. The rank flags are
                        read per bank group (``rank_act_met[GROUP]``).
``bank_timing.sv``      ``rank_act_met``, ``rank_read_met`` and ``rank_write_met`` are eight
                        flops each, one per bank group, all loaded from the same next-state
                        term. Each copy drives the ready terms of its group's four banks.
                        The ``always_ff`` block carries ``(* keep *)``.
``twinspot_sched.sv``   The three nets are ``NUM_GROUPS`` bits wide.
======================  =========================================================================

``ready`` was read in two places, the ``win`` terms and ``issue_valid``, and
both now apply ``pick_enable``. Every other output of the picker
(``act_event`` to ``close_event``, ``issued_bank``, the ``pick_*`` select and
``pick_cmd``) is formed from ``win``, so the block behaves exactly as before.

Yosys merges flops with equal inputs, and a ``keep`` on the copies' wires did
not stop it (a small test with ``read_slang`` and the sequence of
``flow/synth.tcl`` left one flop of twelve). On the ``always_ff`` block,
``read_slang`` passes the attribute to the flop cells, and ``opt_merge``
leaves them apart. The synthesized netlist of run ``p1`` holds all 24 copies
(``rank_act_met[0]$_DFF_P_`` to ``rank_write_met[7]$_DFF_P_``, mapped to
``DFFHQNx1_ASAP7_75t_L``). The clear of the copies is applied once ahead of
them rather than folded into each flop, which is the same logic as before.

Checks on the new RTL
---------------------

The bench, coverage and mutants ran with
``signoff run signoff/twinspot_sched.toml --only lock,design,bench,coverage,mutants -j 8``
on the RTL of commit f2a4ad2, in a working tree that differed from it only in
a comment of ``picker.sv``. The verdict is SIGNOFF PARTIAL, as it must be for
a partial run, with the five checks passed and the rest not run.

===========  ======  ====================================================================
Check        Result  Figures
===========  ======  ====================================================================
lock         PASS    2 of 2 items
design       PASS    14 of 14 items
bench        PASS    12 runs, ``cycles_per_column`` 2.00, ``idle_activate_latency`` 7
coverage     PASS    lines 99.7% (1,281 of 1,285), branches 99.0% (511 of 516)
mutants      PASS    30 of 30 caught, control 18 of 20
===========  ======  ====================================================================

The two control mutants that survive are 94 (``ring_node.sv``) and 99
(``ahb_regs.sv``), the same two as on the frozen RTL. Neither touches the
picker or the bank timers. Seven mutants of this draw fall in
``bank_timing.sv`` and one in ``picker.sv`` (a bit of the priority matrix),
and all were caught. None of them changes the rank flag copies or
``pick_enable``, so the bench was not shown to catch a fault in the changed
lines. The equivalence proof below is what ties them to the frozen RTL.

Equivalence
-----------

``scripts/pick_loop_equiv.sh WORK_DIR`` reads the RTL of commit 5930e33 (the
freeze) and of the working tree with ``read_slang``, each flattened under
``twinspot_sched`` with every unit but ``picker`` and ``bank_timing`` as a
black box. The black boxes' ports become ports of the top with the same
names on both sides, so both units and the top's wiring are compared at
every unit boundary and at every block output. ``equiv_make`` pairs signals
and registers by name. It leaves out ``u_picker.ready`` and the rank flags,
whose meaning changed, and ``equiv_add`` pairs each of the 24 copies with the
frozen flag of its kind. ``equiv_simple -seq 2`` and ``equiv_induct -seq 2``
prove the pairs, and ``equiv_status -assert`` fails on any pair left
unproven.

.. code-block:: text

   $ scripts/pick_loop_equiv.sh build/equiv/rtl
      Found 29976 $equiv cells in equiv:
      Of those cells 29976 are proven and 0 are unproven.
   PICK-LOOP-EQUIV PASS

   $ scripts/pick_loop_equiv.sh --rtl tests/cases/picker_valid_ungated.sv build/equiv/valid_ungated
      Of those cells 29973 are proven and 3 are unproven.
      Unproven $equiv ...: \issue_valid_gold \issue_valid_gate
   PICK-LOOP-EQUIV FAIL: yosys exit 1, see .../equiv.log

The failing case is the new picker with ``issue_valid`` loaded without
``pick_enable``, the slip that this change invites. Each run takes about
seven minutes. The proof is sequential in the usual sense for a register
correspondence: from equal paired registers, the two designs stay equal and
agree at every output in every cycle. It does not prove that the registers
start equal, which reset gives for the registers that have one. The black-box
units are unchanged since the freeze (``git diff 5930e33 -- rtl`` lists only
the three files above), and they were not part of the proof.

Trial to global route
---------------------

Run ``p1`` took the new RTL through synthesis, floorplan, placement, clock
tree and global route on three threads (``make FLOW_VARIANT=p1 NUM_CORES=3``
with ``synth``, ``floorplan``, ``place``, ``cts`` and ``orfs-grt``). Run
``f2`` is the reference: the same flow settings (``flow/config.mk`` of commit
e6f7708) on the frozen netlist of run ``f1``, on eight threads. Because a
comment of ``picker.sv`` changed after the first synthesis of ``p1`` began,
the floorplan step synthesized again, and both synthesis runs gave the same
cell count and area.

Both global-route databases were timed the same way, at the slow corner with
the flow's wire estimate after its repair (``flow/layer_rc.tcl``, then
``estimate_parasitics -global_routing``), with each run's own
``5_1_grt.sdc``:

.. code-block:: text

   TIMING_ODB=<results>/5_1_grt.odb TIMING_SDC=<results>/5_1_grt.sdc LAYER_RC=flow/layer_rc.tcl \
     REPORT_FILE=<out>.txt RUN_NAME=p1 openroad -no_init -no_splash -threads 2 -exit scripts/pick_loop_timing.tcl

=========================================  ======================  ======================
Figure                                     ``f2`` (frozen RTL)     ``p1`` (new RTL)
=========================================  ======================  ======================
Synthesis, cells and area                  71,686, 11,969.9 um2    71,340, 11,953.7 um2
Setup WNS after the tree's repair (log)    +30.3 ps                +31.0 ps
Hold buffers at the tree                   4,726                   4,516
Setup WNS at global route                  +29.8 ps                +30.1 ps
Setup TNS at global route                  0                       0
Worst pick-loop path at global route       +36.9 ps                +30.1 ps
Logic cells at global route                78,110                  77,435
Logic cell area at global route            11,417.9 um2            11,372.5 um2
Global route wire length, overflow         740,427 um, 0           731,188 um, 0
Loads of one rank flag flop                2 or 3 (buffer tree)    5 (24 flops)
=========================================  ======================  ======================

The worst pick-loop path from each start point of run ``f1``'s twenty worst,
at global route:

=====================  ============  ============
Start point            ``f2``        ``p1``
=====================  ============  ============
``init_complete``      +40.8 ps      +202.7 ps
``mc_ready``           +42.0 ps      +273.4 ps
``rank_act_met``       +74.1 ps      +121.8 ps
``rank_read_met``      +55.9 ps      +57.3 ps
``rank_write_met``     +56.4 ps      +49.8 ps
``urgent_set``         +75.5 ps      +52.3 ps
=====================  ============  ============

The twenty worst pick-loop paths at global route (ten an endpoint at most,
slack in ps):

.. code-block:: text

   f2                                               p1
   36.9  rp_met[24]           issue_tag[7]          30.1  u_window[2] cand_write    issue_tag[7]
   37.0  rp_met[24]           issue_tag[3]          33.2  u_window[3] cand_write    issue_tag[1]
   38.0  rp_met[24]           issue_tag[2]          33.3  group_write_met[0]        issue_tag[7]
   39.0  u_window[15] bank_open issue_tag[5]        36.4  group_write_met[1]        issue_row[2]
   39.8  rp_met[24]           issue_row[2]          36.4  group_write_met[0]        issue_tag[1]
   42.1  rp_met[24]           issue_tag[9]          36.4  group_read_met[1]         issue_row[2]
   42.8  u_window[11] bank_open issue_row[4]        39.6  u_window[27] bank_open    issue_tag[6]
   43.2  rp_met[24]           issue_tag[4]          42.7  group_write_met[1]        issue_tag[6] (3 paths)
   43.7  rp_met[24]           issue_row[3]          42.7  group_read_met[1]         issue_tag[6]
   44.4  u_window[15] bank_open issue_tag[8]        43.4  group_write_met[1]        issue_tag[6]
   44.4  pre_met[12]          issue_tag[0]          43.7  u_window[3] cand_write    issue_row[5]
   49.7  refsbrd_met[1]       issue_tag[7]          44.8  group_write_met[1]        issue_tag[6]
   49.8  refsbrd_met[1]       issue_tag[3]          45.9  group_write_met[1]        issue_tag[2]
   50.6  pre_met[4]           issue_tag[0]          45.9  group_read_met[1]         issue_tag[2]
   50.8  refsbrd_met[1]       issue_tag[2]          46.1  u_window[19] bank_open    issue_tag[8]
   50.9  pre_met[6]           issue_tag[0]          46.8  group_write_met[0]        issue_row[5]
   52.5  pre_met[10]          issue_tag[0]          49.0  u_window[3] cand_write    issue_tag[9]
   52.7  refsbrd_met[1]       issue_row[2]          51.4  refsbrd_met[1]            issue_tag[3]
   52.7  pre_met[8]           issue_tag[0]
   53.4  refsbrd_met[2]       issue_tag[7]

The change does what it was made for at the paths' heads: ``init_complete``
and ``mc_ready`` are now some 200 ps clear of the loop, and each rank flag
copy drives five pins with no buffer in front. It does not show as slack at
global route, because the flow repairs every path to its 30 ps setup margin
in both runs. The worst pick-loop path of ``p1`` is 6.8 ps below that of
``f2``. Its start points moved to the per-bank candidates and the bank group
flags (``cand_write`` of windows 2 and 3, ``group_write_met[0]`` and
``[1]``), and the loop still holds the worst path of ``p1``. Whether the
change recovers the 23.7 ps at sign-off was not measured. The parasitic
correlation of run ``f1`` lost 28.0 ps on average on the pick loop from this
estimate to the extraction, so the routed and extracted design is what can
tell.

The same report on the tree databases (``4_cts.odb``, placement estimate,
``TIMING_WIRES=placement``) gave a worst setup slack of +29.3 ps for ``f2``
and +29.2 ps for ``p1``, and a worst pick-loop path of +31.3 ps and +39.1 ps.

Not run
-------

- Detailed routing, the final report and sign-off of the new RTL. The trial
  stops at global route, so the effect at sign-off is still unmeasured.
- The hold side of the trial. Both runs met hold at the flow's estimate
  (hold repair ended at +15.0 ps in each), and it was not timed separately.
- The flow's CI part after the bench (``make ci-flow``: placement on eight
  threads, ``check-floorplan``, ``signoff --early``).
- The own checks that read the RTL or a netlist (``four-state``,
  ``divided-clocks``, ``scan-sim``).
- The Murphi model of the pick pipeline, which does not model
  ``pick_enable`` or the rank flags.
