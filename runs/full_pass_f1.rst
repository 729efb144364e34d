First full pass to GDS
======================

Run ``f1`` took commit 5930e33 (RTL of commit 1d27831, frozen) from synthesis
to GDS on eight threads with ``make FLOW_VARIANT=f1 NUM_CORES=8 finish``, and
the sign-off command then judged the routed design in both modes at both
corners. An earlier start of the same run reached detailed routing and was
lost with its machine, so this run started again from synthesis. Every stage
up to global routing gave the same figures in both starts.

Stages
------

=========================  ==========  =====================================================
Stage                      Time        Result
=========================  ==========  =====================================================
Synthesis                  15 min      71,676 cells
Floorplan                  3 min       die 185.274 x 133.110 um, 53.99% with taps and macros
Global placement, scan     17 min      ``scan_en`` tree 564 buffers in 3 levels, 8 chains
Resize, detailed place     4 min       70,631 cells and 3,703 taps, WNS -77 ps (ideal clocks)
Clock tree and repair      10 min      setup WNS +15.8 ps, 3,095 hold buffers
Global route and repair    19 min      0 overflow, 30.99% usage, setup WNS +10.2 ps
Detailed route             136 min     0 violations after 6 iterations, 601,834 um
Fill, final report, GDS    6 min       175,054 instances with fill and decap
=========================  ==========  =====================================================

The setup and hold figures of the flow are its own, at the slow and fast
corners on estimated parasitics with a margin of 10 ps (setup) and 12 ps
(hold). The sign-off figures below are on the extracted parasitics.

Detailed routing
----------------

The router needed six iterations and most of the run's time. It held
27.6 GB at its peak.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31883.
   [INFO DRT-0199]   Number of violations = 6034.
   [INFO DRT-0199]   Number of violations = 4872.
   [INFO DRT-0199]   Number of violations = 149.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 601834 um.
   Total number of vias = 970732.

M2 carries half of the global route's capacity (50.9%), and the first
iteration's violations sit where the window flops are densest. Routing was
not tuned in this run.

Placement against the plan
--------------------------

``doc/images/placement.png`` shows the routed cells by unit. The macros, the
picker band, bank timing, the rank engine on the west side and the command
encoder in the south-east lie where the plan puts them. The bank windows do
not form one vertical slice under each queue RAM: the placer packs the 32
windows into one region in the north-east and centre, by bank group but
without slices, and the rank engine's logic fills the west half. No region or
fence holds the windows, and the slices of the plan were not enforced in this
run.

Own checks
----------

Each was run on ``6_final.odb`` of this run, with ``6_final.spef`` where the
check reads parasitics.

=========================  ======  ==============================================================
Check                      Result  Figures
=========================  ======  ==============================================================
``final-scan-sim``         PASS    8 chains shifted (7 x 1,496 to 1,497 flops on ``clk_mc``, 226 on ``hclk``)
``final-clock-report``     PASS    insertion ``clk_mc`` 218 to 274 ps (skew 56), ``clk_fe`` 212 to 259 (46),
                                   ``clk_q`` 216 to 255 (39), ``hclk`` 127 to 153 (25); crossings 5 to 36 ps
``slvt-share``             PASS    8.8% SLVT (6,701 of 76,136 cells)
``utilization``            PASS    53.99% at the floorplan, 57.2% routed (cells, taps and macros)
``crossing-report``        PASS    0 multicycle exceptions; crossing skew 6 to 41 ps
``four-state``             PASS    no control output unknown after reset
``divided-clocks``         PASS    simulated ``clk_fe`` and ``clk_q`` edges match STA's generated clocks
=========================  ======  ==============================================================

Two scripts failed on this run's database first, for faults of their own.
The scan simulation could not build its netlist, because the routed
database holds filler and decap cells that have no model:

.. code-block:: text

   %Error-MODMISSING: .../netlist.v:76258:2: Cannot find file containing module: 'FILLERxp5_ASAP7_75t_L'
   SCAN SHIFT FAIL: testbench not built

It now gives them empty modules, as it did for tap cells. The crossing report
counted two kinds of path as crossings that are not library checks at the
clock edges: paths from a lockup latch, which launches on the falling edge
and drives only the next chain's scan input, and ``scan_out`` paths, which
end at an output delay:

.. code-block:: text

   FAIL  func  clk_fe to clk_mc setup  265 worst paths, 1 not a library setup check, ... u_clock_gen.u_mc_reset_sync.stage$_DFF_P_
   FAIL  func  clk_q to clk_mc setup  488 worst paths, 1 not a library setup check, ... scan_out[0]

Both kinds are now counted and left out, as the clock report already did for
port paths, and clock gates count as capturing sinks for the skew. The
failing inputs of the crossing report still fail with the change.

Sign-off
--------

``signoff run signoff/twinspot_sched.toml -D variant=f1`` on commit fa298f1
took 39 minutes on eight threads. 26 checks passed, and two failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1114 s
           fail slew/func/SS: 108 pins over; worst _130303__split_12/ENA 0.3664 ns (at most 0.32), ...
   FAIL  slack        35 of 36 items passed, 1118 s
           fail setup/func/SS: -0.023652 ns (at least 0), init_complete$_SDFF_PN0_/QN to issue_tag[2]$_DFF_P_/D; 22 of 23265 endpoints miss, by 0.2222 ns in all
   SIGNOFF FAIL twinspot_sched (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================================  ==============================================
Figure                                      Run ``f1``
==========================================  ==============================================
Setup, ``func``, slow corner                -23.7 ps, 22 endpoints, TNS -0.22 ns
Setup, ``func``, typical and fast corners   +196 ps, +237 ps
Setup, ``shift``, slow corner               +3.64 ns
Hold, worst of both modes and all corners   +4.3 ps (fast corner, a queue RAM's ``wen_in``)
Slew, slow corner                           108 clock-gate enable pins over 320 ps, worst 366 ps
Clock slew, typical corner                  42 ps (limit 60 ps)
Port skew, worst                            15.3 ps on ``clk_mc`` (limit 55.6 ps)
Static IR drop, VDD / VSS                   2.14% / 2.55% (limit 3%), at queue RAM 7
Power, workload run, typical corner         69.7 mW
DRC, LVS, routing, placement, grid          passed (DRC on 54 of 266 windows)
Gate-level simulation                       12 runs on both netlists from four starts each
RTL against the final netlist               10,713 registers and 188 outputs proved equal
Coverage, lines / branches                  99.7% / 99.0%
Mutants, all / control                      30 of 30, 18 of 20
==========================================  ==============================================

The setup misses are all in the pick loop, ending at the issue register
(``issue_tag``, ``issue_row``). The flow's repair at global route saw +10.2 ps
on its estimated parasitics. The extracted parasitics cost the loop about
34 ps, so the 10 ps margin of the flow was not enough. The slew misses are the
enable pins of the split leaf clock gates, which ``cts_pre.tcl`` builds after
the repair at placement, so no repair ever saw their enable nets.

The timing ECO of ``runs/eco_f1.rst`` (variant ``f1_eco``) starts from the
same -23.7 ps and TNS -0.22 ns that sign-off reports, repairs setup by SLVT
swaps and leaves 59 slew misses.

Not done in this run: routing was not tuned, the DRC deck ran on a sample of
windows (the command's default), and the power and IR figures rest on the
register files' typical Liberty views and are estimates.
