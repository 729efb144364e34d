Twinspot-SCHED hand-off views
=============================

Twinspot-SCHED is handed over as a hard block of 187.164 x 134.460 um in ASAP7, with 390 signal ports, ten fakeregfile_64x64 register files and its supply on the M8 and M9 straps of the grid. Every view is written from the routed database that sign-off judged (``6_final.odb`` of the flow variant, with its ``6_final.spef``, ``6_final.gds`` and constraints), so the views describe the same layout as the sign-off report.

Release 1.3's views come from run ``rel13b_eco``, the release 1.2 RTL laid out in the outline sized for it (``runs/release_1.3.rst``). They include the scan chain table, because the chip's scan patterns depend on the chains, and the timing models carry the block's derates (``runs/handoff_ocv.rst``).

The text views are committed in ``handoff/``. The GDS and the SPEF are large build products, so ``handoff/MANIFEST.rst`` gives their sizes and sha256 checksums and the run that made them. Both are written with fixed dates (``scripts/fixed_dates.py``), so a rebuild of the run gives the same checksums.

Views
-----

======================================  ============================================================  ==================================================================
File                                    Contents                                                      Made by
======================================  ============================================================  ==================================================================
``twinspot_sched.lef``                  Abstract: outline, signal pins, supply pins and obstructions  ``write_abstract_lef``, then ``scripts/handoff_abstract.tcl``
``twinspot_sched_<mode>_<corner>.lib``  Timing model of each mode at each corner, late arrivals       ``scripts/handoff_timing.tcl``, ``scripts/handoff_measure.tcl``,
                                        with the block's late derates (setup view)                    ``scripts/handoff_model.py``
``twinspot_sched_*_early.lib``          The same model with early arrivals and early derates (hold    as above
                                        view)
``twinspot_sched_<mode>_<corner>.sdc``  Standalone constraints of each mode at each corner            ``write_sdc`` in ``scripts/handoff_timing.tcl``
``twinspot_sched.v.gz``                 Routed netlist without tap, filler and decap cells            ``write_verilog`` in ``scripts/handoff_abstract.tcl``, ``gzip -n``
``crossing_report.txt``                 Crossing report of the routed block (acceptance test 1)       ``make crossing-report``
``twinspot_sched_scan_chains.rst``      Scan chain table: chain, clock set, trees, length, scan       ``scripts/handoff_chain_table.py`` from the flow's chain file
                                        input and output, lockup latches
``MANIFEST.rst``                        Sizes and checksums of every view, the GDS and the SPEF       ``scripts/handoff_manifest.py``
======================================  ============================================================  ==================================================================

The slow corner is the platform's ``WC_NLDM_LIB_FILES`` and the fast corner its ``BC_NLDM_LIB_FILES``, each with the typical Liberty of the register file, which has no other corner.

Building the views
------------------

You build the views from a finished variant with::

   make FLOW_VARIANT=rel13b_eco handoff
   make FLOW_VARIANT=rel13b_eco handoff-check

``make handoff`` writes every view into ``build/handoff/<variant>/``, runs ``make crossing-report`` for the crossing report and writes the manifest last. Each timing view takes one OpenROAD session for the constraints, then one OpenROAD session for ``write_timing_model`` and nine OpenSTA sessions on the netlist and the SPEF, ``HANDOFF_THREADS`` (4) at a time and each on one thread, then one more OpenSTA session for the drivers. Every session has one corner loaded. For run ``rel13b_eco``, ``make handoff`` took 19 min beside the own checks. When the views are right, ``make handoff-update`` copies them into ``handoff/`` for a commit.

The sign-off configuration names each committed view in a ``[[rebuilt]]`` entry against its build, so a sign-off run of the variant fails when a committed view is not the one just built. Every generated file names its generator and its run in a header.

Abstract
--------

The abstract has the block's outline, each signal pin on the edge and layer that the floorplan gave it, and the supply pins ``VDD`` and ``VSS``.

* Signal pins are those of ``write_abstract_lef``, on M4 on the west and east edges and on M5 on the north and south edges, with ``clk_mc`` on M5 at the middle of the south edge.
* Supply pins are the grid's M9 straps, as the flow makes them, and its M8 straps, which ``scripts/handoff_abstract.tcl`` adds to the same pins. A top can therefore reach the grid on either layer.
* M1 to M7 are each covered by one obstruction over the whole outline, cut back from every pin by the layer's minimum spacing. The signal routing of the block fills these layers, so the top must not route over the block on them.
* M8 and M9 carry no obstruction. Only the supply straps are on these layers, and they are pins.

The abstract leaves out the implant layers and the register files' own views, which the top does not need.

Timing models
-------------

Each model describes the block as one cell ``twinspot_sched`` with:

* the clock pins ``clk_mc`` and ``hclk``, with the minimum and maximum insertion delay of each tree,
* a setup and a hold check of every timed input against the clock pin that captures it, the resets included,
* a clock-to-output arc of every output launched by a register, as a table over the output load.

Every view comes in two files. ``twinspot_sched_<mode>_<corner>.lib`` holds the late clock-to-output delays, for setup. ``twinspot_sched_<mode>_<corner>_early.lib`` holds the early ones, for hold, and the same checks. Both carry the block's on-chip variation, as described below. In OpenSTA you read the late file with ``read_liberty`` and then the early file of the same corner with ``read_liberty -min``.

The models are built in three steps for each view:

1. ``write_timing_model`` writes the checks of the inputs from the routed parasitics, with the hand-off SDC's drivers on every input, the clock ports included. The divided clocks ``clk_fe`` and ``clk_q`` have no pin in a Liberty cell, so their registers are timed through the divider gates from ``clk_mc``, which they rise with.
2. ``scripts/handoff_measure.tcl`` times the flat block in OpenSTA with the same drivers and the hand-off SDC's derates, and takes every figure a second time without the derates. One session gives each input's worst setup slack by capture clock, and seven more, one for each load of the table (1.44 to 92.16 fF), give each output's late and early arrival and transition at that load. One more session gives the setup and hold margin of each input at each clock pin, found as ``write_timing_model`` finds them. A last session reads the model on a top that holds only it, and gives the delay of each input's driver into the model's pin, derated as the top derates its own cells.
3. ``scripts/handoff_model.py`` writes the two files from these figures, as described below.

Note that each load has an OpenSTA session of its own, because a second ``set_load`` in one session gave stale arrivals with the SPEF (run ``f3_eco``).

The steps correct five ways in which ``write_timing_model`` alone is optimistic against the flat block:

* **Clock and input drivers.** A driver's delay in the block depends on its edge and on the resistance of the net behind the pin. At the top the same driver sees the model's pin as one lumped capacitance. The clock port's driver takes 29.0 ps into the model's 15.65 fF at the slow corner, and 37.4 ps to the root buffer of the ``clk_mc`` tree inside the block (without derates, run ``rel1_eco``). Each arc is therefore made with the drivers in place, and the delay that the driver has at the top is taken off it. This, and not the wire from the port buffer to the pin, was the 8.5 ps by which release 1.0's outputs were optimistic. The load tables timed on the flat block moved the outputs by about 1 ps.
* **Capture domain.** The model refers every register to ``clk_mc``, so a port whose paths end at ``clk_fe`` or ``clk_q`` registers gets the uncertainty that the top applies to its budget clock, not the capture clock's. The difference is added to the setup check: ``scan_in[0]`` and ``scan_in[1]`` reach ``clk_q`` scan inputs in ``func`` mode and take 100 ps (133.4 against 33.4 ps).
* **Resets.** A reset is bounded by ``set_max_delay -ignore_clock_latency``, while ``write_timing_model`` counts the capture clock's insertion into the check. The setup check of each reset is therefore the bound less the flat slack less the driver's delay at the top, the delay to its synchronizer with the flop's setup time.
* **Output hold.** ``write_timing_model`` writes the late arrival only. The early view holds the early arrival of every output.
* **On-chip variation.** ``write_timing_model`` sets the SDC's derates aside while it builds the model, so its checks are those of the underated block. Each setup and hold check is therefore moved by the change that the derates make to the same margin on the flat block: the data path late and the clock path early for setup, the reverse for hold. The output tables, the resets' checks and the uncertainty folded into ``scan_in`` come from the flat block timed with its derates.

The derates are the block's own (5% early and late on cells and nets, 10% on the register files, which have a typical view only). A top that reads the models must not derate their arcs again, and a top that applies a flat derate to a model's arcs counts the block's variation twice. The margins timed without derates equal ``write_timing_model``'s checks, and ``scripts/handoff_model.py`` fails when any of them differs by more than 0.1 ps, because the correction holds only while the two agree.

The checks are single values, independent of the input slew, and the tables hold for the edge that the hand-off SDC's driver gives at ``clk_mc`` (70.9 ps at the slow corner). The minimum and maximum insertion delays of the clock pins are ``write_timing_model``'s, without derates. They serve the balancing of your clock tree and enter no slack in OpenSTA, since the arcs already hold the insertion delay.

Timing the models at the top
----------------------------

You read the views of a mode and corner after your own libraries, and derate your own cells and nets while the block's arcs stay as written:

.. code-block:: tcl

   read_liberty twinspot_sched_func_slow.lib
   read_liberty -min twinspot_sched_func_slow_early.lib
   read_verilog top.v
   link_design top
   read_sdc top.sdc
   set_timing_derate -early 0.95
   set_timing_derate -late 1.05
   set_timing_derate -early -cell_delay -cell_check 1.0 [get_lib_cells */twinspot_sched]
   set_timing_derate -late -cell_delay -cell_check 1.0 [get_lib_cells */twinspot_sched]

In OpenSTA a derate on a library cell takes precedence over the design-wide one, so the last two commands keep every instance of the block underated, and ``*/twinspot_sched`` matches the cell in both the late and the early library. Set them after any design-wide ``set_timing_derate`` of your own SDC. The drivers of the hand-off SDC are your cells, and the arcs assume that you derate them as the block's SDC does.

The model's arcs start at ``clk_mc`` or ``hclk``. The budgets of the ``req_*`` ports count in ``clk_fe`` cycles and those of the ``ring_*`` ports in ``clk_q`` cycles, and neither clock has a pin. At the top, these ports are constrained against a virtual clock of the divided period, with the divided clock's uncertainty and a multicycle path to and from ``clk_mc``, as in this excerpt for ``func`` mode:

.. code-block:: tcl

   create_clock -name clk_fe -period 2222
   set_clock_uncertainty -setup 66.7 clk_fe
   set_clock_uncertainty -setup 66.7 -from [get_clocks clk_fe] -to [get_clocks clk_mc]
   set_multicycle_path 2 -setup -end -from [get_clocks clk_fe] -to [get_clocks clk_mc]
   set_multicycle_path 1 -hold -end -from [get_clocks clk_fe] -to [get_clocks clk_mc]
   set_multicycle_path 2 -setup -start -from [get_clocks clk_mc] -to [get_clocks clk_fe]
   set_multicycle_path 1 -hold -start -from [get_clocks clk_mc] -to [get_clocks clk_fe]

``clk_q`` takes a period of 4444 ps, an uncertainty of 133.4 ps and multicycles of 4 and 3. The other constraints are those of the hand-off SDC: the clocks, budgets, drivers, loads, case settings and exceptions, with every ``-reference_pin`` replaced by that register's clock arrival, which the model counts from its clock pin. The arrival is the one of the flat block with its derates, the late arrival for a ``-max`` budget and the early arrival for a ``-min`` budget. The Liberty check builds exactly this top from each SDC (``top_constraints`` in ``scripts/handoff_check_liberty.tcl``), so its ``model_top_derated.sdc`` in the check's folder is a worked example of every view, derate commands included.

Constraints
-----------

The project's mode constraints place the port budgets at each clock's mean arrival, through a helper of the sign-off command that picks a register near the mean at the loaded corner. The hand-off SDC is written by ``write_sdc`` after the mode's constraints are read with the routed parasitics, so the chosen register appears as a ``-reference_pin`` and the file needs nothing but OpenSTA. Because the register is chosen at each corner, every mode has one SDC for each corner.

Each SDC contains the clocks, the generated clocks, the uncertainties, the budgets with their drivers and loads, the case settings, the derates and every exception. The reason written above each exception in the project's constraints is kept as its ``-comment``. Times are in ps and loads in fF, the units of the ASAP7 Liberty.

In ``shift`` mode the project's constraints hold ``test_mode`` and ``scan_en`` at 1 by case analysis at the ports. OpenSTA then disables the rising arc of every clock gate whose test enable is held at 1, and the 6,910 registers behind the gates lose their clock (run ``rel1_eco``). The hand-off SDC of ``shift`` mode therefore holds the scan path selection where it selects: ``scripts/handoff_shift_case.tcl`` follows both ports through buffers and inverters, holds the 10,704 SE pins of the scan flops at 1, and leaves free the SE pins of the 1,098 clock gates and the OR gate that feeds only the divider gates' enables. A free enable starts no timed path, since neither port has an input delay. Because the helper of the sign-off command chose each clock's budget register while the gates still stopped the clocks, the script then sets each budget again from the register that the helper picks with every register clocked, which is the one that sign-off uses. The ``shift`` models are written from these constraints.

Netlist and parasitics
----------------------

``twinspot_sched.v.gz`` is the routed netlist as ``write_verilog`` writes it from the database, without the tap, filler and decap cells, and compressed with ``gzip -n`` so that it repeats. The parasitics are the flow's ``6_final.spef``, which is not committed.

Checks
------

``make handoff-check`` runs every check of the views. Each prints PASS or FAIL for every item and exits non-zero on a failure, and a missing file or a report that cannot be read fails. ``make handoff-faults`` runs each check on its bad input, ``HANDOFF_THREADS`` at a time, and passes only when each check fails there on the item that the fault breaks. The Liberty check names every optimistic port check on an ``OPTIMISTIC`` line of its own, which is where the target looks for the item.

===================  ===========================================================  ============================================
Check                What it judges                                               Bad input it fails on
===================  ===========================================================  ============================================
LEF                  Outline against the die, pins against the netlist's ports    ``tests/cases/abstract_fault.py`` (moves
                     and directions, each pin on the edge and layer of            ``iss_valid`` to the west edge and drops the
                     ``flow/pins.tcl``, M8 and M9 straps of ``flow/pdn.tcl``'s    M3 obstruction)
                     width in both supply pins, M1 to M7 covered and no pin
                     under an obstruction
Liberty              Worst slack of every port's setup and hold, resets and       ``tests/cases/model_clock_driver.py`` (25 ps
                     output hold included, timed on a top that holds only the     of clock driver counted into every
                     pair of models, against the flat routed block with the       ``clk_mc`` arc), and each model built
                     same SDC budgets and derates, the model's arcs underated     without one of its six corrections
                     at the top. A check more than 5 ps optimistic fails.         (``--without`` of ``handoff_model.py``),
                                                                                  the derates included
SDC                  Worst slack of each path group (setup, hold, output setup,   ``tests/cases/handoff_no_uncertainty.sdc``
                     output hold) of the netlist with the SPEF and the hand-off   (the ``clk_mc`` setup uncertainty dropped),
                     SDC in OpenSTA alone, against the sign-off report, within    ``tests/cases/handoff_shift_case_on_ports.sdc``
                     1 ps, and a clock at both edges of every register clock pin  (the case settings back on the ports)
===================  ===========================================================  ============================================

The Liberty check reads each budget's reference register in the flat block and adds its clock arrival to the budget on the model's top, since the model is timed at its own clock pin. It judges the slacks with the project's derates, which the models are written for, on a top that derates the drivers and keeps the model's arcs underated with the commands above. A model slack lower than the flat block's (pessimistic) is reported but passes. The check also reports the difference with every derate taken off, flat block and top alike, and does not judge it, because the models then stay pessimistic by the block's derates. Note that the output tables and the reset checks are themselves timed on the flat block, so for them the check mainly proves that the top reads the arcs as meant, and the bad inputs show that it fails where a correction is left out.

Results of run rel13b_eco
-------------------------

The views in ``handoff/`` are release 1.3's, built from run ``rel13b_eco`` with ``make FLOW_VARIANT=rel13b_eco handoff`` and copied with ``make handoff-update`` (``runs/release_1.3.rst``). The sign-off runs of that database compare them (``rebuilt``, 17 of 17). They were checked with ``make FLOW_VARIANT=rel13b_eco handoff-check`` against the report of the run's recording sign-off, and with ``make FLOW_VARIANT=rel13b_eco handoff-faults``: every check passes at every view, and every check fails on each of its ten bad inputs (``HANDOFF FAULTS PASS``).

The ``no_uncertainty`` bad input is judged by a failure of the ``setup/func/SS`` group. Until commit bc2c435 any line starting ``FAIL  setup`` counted, and a missing sign-off report prints such a line, so the fault could have passed as caught with no report to judge.

=================  ===========================================================  ============================================
Check                What it judges                                               Bad input it fails on
===================  ===========================================================  ============================================
LEF                  Outline against the die, pins against the netlist's ports    ``tests/cases/abstract_fault.py`` (moves
                     and directions, each pin on the edge and layer of            ``iss_valid`` to the west edge and drops the
                     ``flow/pins.tcl``, M8 and M9 straps of ``flow/pdn.tcl``'s    M3 obstruction)
                     width in both supply pins, M1 to M7 covered and no pin
                     under an obstruction
Liberty              Worst slack of every port's setup and hold, resets and       ``tests/cases/model_clock_driver.py`` (25 ps
                     output hold included, timed on a top that holds only the     of clock driver counted into every
                     pair of models, against the flat routed block with the       ``clk_mc`` arc), and each model built
                     same SDC budgets and derates, the model's arcs underated     without one of its six corrections
                     at the top. A check more than 5 ps optimistic fails.         (``--without`` of ``handoff_model.py``),
                                                                                  the derates included
SDC                  Worst slack of each path group (setup, hold, output setup,   ``tests/cases/handoff_no_uncertainty.sdc``
                     output hold) of the netlist with the SPEF and the hand-off   (the ``clk_mc`` setup uncertainty dropped),
                     SDC in OpenSTA alone, against the sign-off report, within    ``tests/cases/handoff_shift_case_on_ports.sdc``
                     1 ps, and a clock at both edges of every register clock pin  (the case settings back on the ports)
===================  ===========================================================  ============================================

The Liberty check reads each budget's reference register in the flat block and adds its clock arrival to the budget on the model's top, since the model is timed at its own clock pin. It judges the slacks with the project's derates, which the models are written for, on a top that derates the drivers and keeps the model's arcs underated with the commands above. A model slack lower than the flat block's (pessimistic) is reported but passes. The check also reports the difference with every derate taken off, flat block and top alike, and does not judge it, because the models then stay pessimistic by the block's derates. Note that the output tables and the reset checks are themselves timed on the flat block, so for them the check mainly proves that the top reads the arcs as meant, and the bad inputs show that it fails where a correction is left out.

Results of run rel11
--------------------

The views in ``handoff/`` are release 1.1's. The release run, ``make signoff NUM_CORES=12 RECORD=1 RELEASE=1`` on a clean checkout of commit bead45b, built them from run ``rel11`` (the functional ECO on release 1.0.1's database) with derates in the models, and every one equals the committed copy byte for byte (``runs/release_1.1.rst``). They were checked on that build with ``make FLOW_VARIANT=rel11 handoff-check`` against the report of the run's ``--release`` sign-off, and with ``make FLOW_VARIANT=rel11 handoff-faults`` on commit bc2c435. Every check passes at every view, and every check fails on each of its ten bad inputs. The figures equal those of run ``rel1_eco`` with the same derates (``runs/handoff_ocv.rst``), since the ECO changed no port path. The views of release 1.0.1, without derates, were built on commit c1baed3 and are described in ``runs/release_1.0.1.rst``.

The ``no_uncertainty`` bad input is judged by a failure of the ``setup/func/SS`` group. Until commit bc2c435 any line starting ``FAIL  setup`` counted, and a missing sign-off report prints such a line, so the fault could have passed as caught with no report to judge.

=================  ===========================================================  ==============
Check              Result                                                       Verdict
=================  ===========================================================  ==============
LEF                390 pins on their planned edge and layer, 6 M8 and 8 or 9    PASS
                   M9 straps in each supply pin, M1 to M7 covered except at
                   the pins
SDC, ``func``      Every path group at both corners equal to sign-off's         PASS
                   within 0.005 ps, every register clocked
SDC, ``shift``     Every path group at both corners within 0.044 ps of          PASS
                   sign-off's, every register clocked
Liberty            670 checks in ``func`` and 666 in ``shift`` at each corner,  PASS
                   with derates; model minus flat from -12.59 to +2.05 ps
                   (slow) and from -5.87 to +0.97 ps (fast)
Bad inputs         Each check failed on each of its bad inputs                  PASS
=================  ===========================================================  ==============

=============================  =============================================  ===============================================
Finding                        Release 1.0 (model or SDC minus flat block)    Release 1.0.1
=============================  =============================================  ===============================================
``scan_in`` into ``clk_q``     +104.2 ps setup, ``func`` slow                 0.000 ps
Outputs, slow corner           up to +8.5 ps (118 of ``func``, 81 of          -1.93 to -0.20 ps setup
                               ``shift`` over 5 ps)
Output hold                    not modelled, +6.0 to +410.5 ps                +0.07 to +1.51 ps
Resets                         not judged, +102.5 to +210.6 ps                0.00 ps
``shift`` SDC                  6,910 registers unclocked, setup +356.9 ps     every group within 0.04 ps
                               and hold +8.5 ps off at the slow corner
=============================  =============================================  ===============================================

The ``shift`` models, built from the new constraints, time 666 port checks at each corner, against 125 in release 1.0, where 1,098 clock gates stopped the clocks.

With the project's derates, release 1.0.1's models on a top that derated their arcs were optimistic by up to 54.99 ps, at ``ring_in_data[0]`` setup in ``shift`` mode at the slow corner. The models with derates, on a top that keeps their arcs underated, were within the figures below in run ``rel1_eco`` (model minus flat block); run ``rel13b_eco`` gives the figures of the last column:

==============  =======================================  ===================================  ============================
View            Release 1.0.1, with derates              With derates in the models           Run ``rel13b_eco``
==============  =======================================  ===================================  ============================
``func`` slow   -2.03 to +45.22 ps                       -12.68 to +1.44 ps                   -12.59 to +2.05 ps
``func`` fast   -0.97 to +27.58 ps                       -5.92 to +0.87 ps                    -5.87 to +0.97 ps
``shift`` slow  -2.03 to +54.99 ps                       -2.90 to +1.44 ps                    -2.88 to +2.05 ps
``shift`` fast  -0.97 to +32.16 ps                       -1.35 to +0.87 ps                    -1.34 to +0.97 ps
==============  =======================================  ===================================  ============================

The most optimistic check of run ``rel13b_eco`` is the hold of ``ahb_hrdata[4]``, +2.05 ps at the slow corner, within the check's 5 ps.

Open points
-----------

* In ``func`` mode the setup and hold checks of ``req_*`` and ``ring_in_*``, which the top times against the virtual divided clocks, are pessimistic by up to 12.6 ps at the slow corner with derates in run ``rel13b_eco``. The cause is not known.
* The insertion delays of the clock pins carry no derates.
* The checks are single values. A top whose clock or input edge at the pins differs from the hand-off SDC's driver shifts them by the change in the first gate's delay.

