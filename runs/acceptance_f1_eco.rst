Acceptance tests on run f1_eco
==============================

Both acceptance tests were run on the routed database of run ``f1_eco`` (``6_final.odb`` with ``6_final.spef``, slow corner), with the scripts of this landing.

Crossing report
---------------

``make FLOW_VARIANT=f1_eco crossing-report`` now reads the routed SPEF with the final database and refuses a routed database without it. For every exception outside ``clk_mc``, ``clk_fe`` and ``clk_q`` it lists the RTL signals that launch the data and the registers that capture it. The run passed in both modes in 5 min 22 s. No false path, clock group or multicycle lies among the three synchronous clocks, and each of the 10 functional and 6 shift exceptions has its reason and data signal, for example:

.. code-block:: text

   func.sdc:116 set_max_delay 1111 -ignore_clock_latency -from {hclk} -to {clk_mc}
       Data held in u_ahb_regs.timing_regs, u_ahb_regs.mc_snapshot_request, u_ahb_regs.mc_copy_request
   PASS  func  func.sdc:116 set_max_delay data  116 paths from 3 RTL signals or ports, 0 starts without an RTL signal

==================  ======================  =====================
Crossing            Placement parasitics    Routed parasitics
==================  ======================  =====================
clk_mc to clk_fe    6.0 ps                  9.8 ps
clk_fe to clk_mc    41.3 ps                 35.6 ps
clk_mc to clk_q     15.7 ps                 5.0 ps
clk_q to clk_mc     22.8 ps                 11.7 ps
==================  ======================  =====================

The limit is 80 ps. Both failing cases still fail on the routed parasitics: ``tests/cases/crossing_false_path.sdc`` with 9 items (among them the false path from ``clk_mc`` to ``clk_fe`` and the clock group of ``clk_fe`` against ``clk_q``), and ``tests/cases/crossing_multicycle.sdc`` with 2 items (an undeclared ``rank_engine.drain_hold`` and a multicycle that ends at a bank window register).

Divided clocks
--------------

``scripts/divided_clocks.sh --routed`` adds a gate-level run to the RTL run. It cuts the clock generation out of the routed database: the two root gates, the phase and enable flops, their logic, the ``scan_en`` and ``test_mode`` buffers and the ``clk_mc`` tree branches to them, 43 cells in all. The full netlist was not simulated. The cut runs with the kit's Verilog models in Icarus and with an SDF that OpenSTA wrote from the routed SPEF, cut to these cells. The testbench is the RTL one, sampling 450 ps after each ``clk_mc`` edge.

======================  ==========  ==========  ==========  ==========
Figure                  clk_fe sim  clk_fe STA  clk_q sim   clk_q STA
======================  ==========  ==========  ==========  ==========
Period (clk_mc cycles)  2           2           4           4
Edges of clk_mc         1 2 5       1 2 5       1 2 9       1 2 9
Rise latency (ps)       54.1        54.1        58.9        58.9
Fall latency (ps)       53.8        53.8        56.9        56.9
High time (ps)          555.2       555.1       553.5       553.5
======================  ==========  ==========  ==========  ==========

Both clocks rose with ``clk_mc`` with no short pulse after every reset, every single ``div_sync`` pulse at the four phases and every pulse train (``SIMULATION PASS``, 314 ``clk_fe`` and 157 ``clk_q`` rises). The cut contains no reset input, so the reset pulses exercise nothing in it.

The inverted ``clk_fe`` enable (``tests/cases/routed_fe_enable_inverted.tcl``) failed the simulation with 652 errors, and the ``clk_q`` gate on the ``clk_fe`` enable (``tests/cases/routed_q_gate_on_fe_enable.tcl``) failed both the simulation and the comparison (period 2 against 4).

Not checked
-----------

* Icarus cannot apply the conditional paths of the SDF. Each pin pair keeps the unconditional path, or the slowest condition where there is none.
* Icarus cannot apply a wire delay behind a flop output, so 9 such wires of up to 0.76 ps were left out. They lie in the enable logic, not on the clock edges.
* The gate-level run leaves out the ``scan_en`` pulse, because ``scan_en`` also makes the phase flops take their scan inputs, which the cut ties low.
* Timing checks of the cell models are not run by Icarus.
* The six faults that read the routed database are planted only with ``--release``, and no release run was made. ``signoff run ... --only faults`` judged the other three and caught all three.
