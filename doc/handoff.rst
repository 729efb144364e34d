Twinspot-SCHED hand-off views
=============================

Twinspot-SCHED is handed over as a hard block of 185.274 x 133.110 um in ASAP7, with 390 signal ports, ten fakeregfile_64x64 register files and its supply on the M8 and M9 straps of the grid. Every view is written from the routed database that sign-off judged (``6_final.odb`` of the flow variant, with its ``6_final.spef``, ``6_final.gds`` and constraints), so the views describe the same layout as the sign-off report.

The text views are committed in ``handoff/``. The GDS and the SPEF are large build products, so ``handoff/MANIFEST.rst`` gives their sizes and sha256 checksums and the run that made them.

Views
-----

======================================  ============================================================  ==================================================================
File                                    Contents                                                      Made by
======================================  ============================================================  ==================================================================
``twinspot_sched.lef``                  Abstract: outline, signal pins, supply pins and obstructions  ``write_abstract_lef``, then ``scripts/handoff_abstract.tcl``
``twinspot_sched_func_slow.lib``        Timing model, ``func`` mode, slow corner                      ``write_timing_model`` in ``scripts/handoff_timing.tcl``
``twinspot_sched_func_fast.lib``        Timing model, ``func`` mode, fast corner                      as above
``twinspot_sched_shift_slow.lib``       Timing model, ``shift`` mode, slow corner                     as above
``twinspot_sched_shift_fast.lib``       Timing model, ``shift`` mode, fast corner                     as above
``twinspot_sched_<mode>_<corner>.sdc``  Standalone constraints of each mode at each corner            ``write_sdc`` in ``scripts/handoff_timing.tcl``
``twinspot_sched.v.gz``                 Routed netlist without tap, filler and decap cells            ``write_verilog`` in ``scripts/handoff_abstract.tcl``, ``gzip -n``
``crossing_report.txt``                 Crossing report of the routed block (acceptance test 1)       ``make crossing-report``
``MANIFEST.rst``                        Sizes and checksums of every view, the GDS and the SPEF       ``scripts/handoff_manifest.py``
======================================  ============================================================  ==================================================================

The slow corner is the platform's ``WC_NLDM_LIB_FILES`` and the fast corner its ``BC_NLDM_LIB_FILES``, each with the typical Liberty of the register file, which has no other corner.

Building the views
------------------

You build the views from a finished variant with::

   make FLOW_VARIANT=rel1_eco handoff
   make FLOW_VARIANT=rel1_eco handoff-check

``make handoff`` writes every view into ``build/handoff/<variant>/``, runs ``make crossing-report`` for the crossing report and writes the manifest last. The timing views take one OpenROAD session each, with one corner loaded and four threads, so ``make -j2 handoff`` builds them in about eight minutes. When the views are right, ``make handoff-update`` copies them into ``handoff/`` for a commit.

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
* a setup and a hold check of every timed input against the clock pin that captures it,
* a clock-to-output arc of every output launched by a register, and a combinational arc of every path from an input to an output.

The models are written with the budget ports' own drivers and loads taken out, because ``write_timing_model`` counts an input's driving cell into every arc. The top therefore times its own drivers against the input pin capacitance of the model. The divided clocks ``clk_fe`` and ``clk_q`` have no pin on the model. Their registers are timed through the divider gates from ``clk_mc``, which they rise with, so every arc of a ``req_*`` or ``ring_*`` port refers to ``clk_mc``. You must time these ports at the top against the ``clk_mc`` edge that ends their divided period, as the check below does with a virtual clock and a multicycle path.

Note that the models carry no on-chip variation. ``write_timing_model`` sets the derates aside while it writes the model, so the top must apply its own derate to the model's arcs. The setup and hold checks are single values, independent of the input slew.

Constraints
-----------

The project's mode constraints place the port budgets at each clock's mean arrival, through a helper of the sign-off command that picks a register near the mean at the loaded corner. The hand-off SDC is written by ``write_sdc`` after the mode's constraints are read with the routed parasitics, so the chosen register appears as a ``-reference_pin`` and the file needs nothing but OpenSTA. Because the register is chosen at each corner, every mode has one SDC for each corner.

Each SDC contains the clocks, the generated clocks, the uncertainties, the budgets with their drivers and loads, the case settings, the derates and every exception. The reason written above each exception in the project's constraints is kept as its ``-comment``. Times are in ps and loads in fF, the units of the ASAP7 Liberty.

Netlist and parasitics
----------------------

``twinspot_sched.v.gz`` is the routed netlist as ``write_verilog`` writes it from the database, without the tap, filler and decap cells, and compressed with ``gzip -n`` so that it repeats. The parasitics are the flow's ``6_final.spef``, which is not committed.

Checks
------

``make handoff-check`` runs every check of the views. Each prints PASS or FAIL for every item and exits non-zero on a failure, and a missing file or a report that cannot be read fails. ``make handoff-faults`` runs each check on its bad input from ``tests/cases`` and passes only when each check fails there on an item that passes with the good views. The Liberty check already fails on the good models' outputs (see the open points), so its bad input is judged by ``dfi_init_complete``, which comes out 27.1 ps off with the bad model and within 5 ps with the good one.

===================  ===========================================================  ============================================
Check                What it judges                                               Bad input it fails on
===================  ===========================================================  ============================================
LEF                  Outline against the die, pins against the netlist's ports    ``tests/cases/abstract_fault.py`` (moves
                     and directions, each pin on the edge and layer of            ``iss_valid`` to the west edge and drops the
                     ``flow/pins.tcl``, M8 and M9 straps of ``flow/pdn.tcl``'s    M3 obstruction)
                     width in both supply pins, M1 to M7 covered and no pin
                     under an obstruction
Liberty              Worst slack of every port's setup and hold, timed on a top   ``tests/cases/model_clock_driver.py`` (a
                     that holds only the model, against the flat routed block     model with 25 ps of clock driver counted
                     with the same SDC budgets, within 5 ps without derates       into every ``clk_mc`` arc)
SDC                  Worst setup and hold slack of the netlist with the SPEF and  ``tests/cases/handoff_no_uncertainty.sdc``
                     the hand-off SDC in OpenSTA alone, against the figures of    (the ``clk_mc`` setup uncertainty dropped)
                     the sign-off report, within 1 ps
===================  ===========================================================  ============================================

The Liberty check reads each budget's reference register in the flat block and adds its clock arrival to the budget on the model's top, since the model is timed at its own clock pin. It compares the slacks without derates, the condition under which the model is written, and reports the difference with the project's derates as well. The reset inputs and the output hold checks are reported but not judged. The resets are bounded by ``set_max_delay -ignore_clock_latency``, while the model's setup margins already count the clock's insertion delay. The model's clock-to-output is the late arrival only, so its output hold is optimistic wherever the earliest path to an output is shorter than the latest.

Results of run rel1_eco (release 1.0)
-------------------------------------

The views in ``handoff/`` were built from run ``rel1_eco`` (database ``6_final.odb`` of the flow run ``rel1`` after its ECO, which edited nothing) by ``make signoff-eco FLOW_VARIANT=rel1 NUM_CORES=12 RELEASE=1 RECORD=1`` on commit 0a0ddef, which ran ``make handoff`` and ``make handoff-update``. They were checked with ``make -k -j4 FLOW_VARIANT=rel1_eco HANDOFF_THREADS=2 handoff-check`` on commit a598374 against the report of the recording sign-off run ``build/signoff/twinspot_sched.rel1_eco``, which proved each committed view equal to the one just built (``rebuilt``, 12 of 12 items). Whether the GDS repeats exactly from a clean flow run was not measured; a second clean run gave byte-identical databases through global route (``runs/release_1.0.rst``).

=================  ===============================================================  ==============
Check              Result                                                           Verdict
=================  ===============================================================  ==============
LEF                390 pins on their planned edge and layer, 6 M8 and 8 or 9 M9     PASS
                   straps in each supply pin, M1 to M7 covered except at the pins
SDC, ``func``      Worst setup and hold at both corners equal to sign-off's         PASS
                   within 1 ps
SDC, ``shift``     Setup +3968.264 ps and hold +35.059 ps at the slow corner        FAIL
                   (sign-off +3611.336 and +26.528 ps), +4336.439 ps and
                   +8.155 ps at the fast corner (sign-off +4085.291 and +4.136 ps)
Liberty            ``func`` slow: 120 of 505 checks over 5 ps, outputs up to        FAIL
                   +8.5 ps, ``scan_in[0]`` and ``scan_in[1]`` setup +104.2 ps;
                   ``func`` fast: only those two over; ``shift`` slow: 81 of 125
                   over, outputs up to +8.5 ps; ``shift`` fast: within 3.6 ps
                   (PASS)
Bad inputs         Each check failed on its bad input (``make FLOW_VARIANT=rel1_eco  PASS
                   handoff-faults``)
=================  ===============================================================  ==============

The output arcs of the models are now within 8.5 ps of the flat block at the slow corner and 1.8 ps at the fast corner (``ahb_hrdata[19]`` the worst), against up to 45.4 ps on run ``f3_eco``: every port's buffer now stands beside its pin (``runs/port_buffers.rst``), so the wire that the model leaves out is a few micrometres long. Reported but not judged: output hold, model minus flat, from +6.0 to +214.8 ps at the slow corner of ``func`` mode and from +7.0 to +410.5 ps at its fast corner.

Open points
-----------

These are the known misses of the views and their checks on run ``rel1_eco``. Each stays in the checks, so ``make handoff-check`` fails until it is resolved.

* **Shift-mode constraints do not give sign-off's slacks.** The hand-off SDC of ``shift`` mode holds the same commands as the constraints that sign-off timed, but OpenSTA, in ``openroad`` on the database and in ``sta`` on the netlist, disables the rising clock arc of every clock gate once ``test_mode`` or ``scan_en`` holds its test enable at 1. That unconditional arc is taken as the default of the gate's conditional arcs, whose fall condition is then true. The registers behind the gates see only the falling clock and drop out of timing. On run ``f1_eco``, without the ``scan_en`` case hold came to +18.848 ps as in sign-off, and without both cases setup came to +3633.9 ps (3.6 ps from sign-off); this was not repeated on ``rel1_eco``. A top that times the block in OpenSTA with this SDC is therefore optimistic in shift mode. The ``shift`` models were written under the same conditions, so they lack the arcs of these registers. The Liberty check cannot see this, because its flat reference has the same gap.
* **Outputs are still slightly optimistic in the models at the slow corner.** The clock-to-output tables of ``write_timing_model`` count the top's load on the driver as a lumped load and leave out the resistance of the wire to the pin. With the port buffers beside their pins the difference fell from 45.4 ps to 8.5 ps at most, but 118 outputs at the slow corner of ``func`` mode and 81 of ``shift`` mode stay over the check's 5 ps. Re-timing the tables at each load on the routed parasitics in one OpenSTA session was tried on run ``f3_eco`` and dropped: after a first ``set_load`` on an output port, OpenSTA gave the same arrival for the next loads up to 20 fF and then arrivals that fell with load (437.2 ps at 0 to 20 fF, 391.5 ps at 40 fF on ``scan_out[5]``).
* **Scan inputs into clk_q registers.** In ``func`` mode ``scan_in[0]`` and ``scan_in[1]`` reach scan inputs of ``clk_q`` registers (``rank_vec[81]``), which the flat block times with the 133.4 ps uncertainty of ``clk_q``. The model refers every register to ``clk_mc``, so these ports get the 33.4 ps of ``clk_mc`` and are 104 ps optimistic (run ``rel1_eco``).
* **Output hold and resets are not judged.** The model's clock-to-output is the late arrival, so output hold is optimistic by up to 411 ps (run ``rel1_eco``), where an output has a short and a long path. The resets are bounded by ``set_max_delay -ignore_clock_latency``, which the model's clock-referred margins cannot express, and the model is optimistic there by the capture clock's insertion delay.
* The GDS's exact repeat from a clean flow run is not known: the second clean run, which repeated every database through global route byte for byte, was stopped in detailed routing.
