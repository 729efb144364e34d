Twinspot-SCHED integration
==========================

Twinspot-SCHED is the DDR5 command scheduler of one subchannel, a hard block of 187.164 x 134.460 um in ASAP7 with ten fakeregfile_64x64 register files. The chip places sixteen instances, each beside the memory PHY of its subchannel. This guide gives what you need to place, clock, reset, connect and time the block. Ports, protocols and registers are defined in the Twinspot-SCHED interface specification, and the structure behind them in the Twinspot-SCHED design plan.

The figures here are those of the delivered layout, release 1.3, which is run ``rel13b_eco``: the RTL of release 1.2 laid out by the flow in the outline sized for it (run ``rel13b``) and closed by the timing ECO (``runs/release_1.3.rst``).

Placement
---------

The block is a rectangle with its long edge south, 1.392:1. Place it with the south edge facing the PHY, because the DFI pins, ``clk_mc`` and ``div_sync`` are on that edge.

==========  ==================================================================  =======
Edge        Pins                                                                Layer
==========  ==================================================================  =======
North       ``req_*``, ``rst_fe_n``                                             M5
South       ``dfi_*``, ``clk_mc`` (at the middle of the edge), ``div_sync``,    M5
            ``rst_mc_n``
East        ``iss_*``                                                           M4
West        ``ring_*``, ``ahb_*``, ``hclk``, ``hresetn``, ``rst_q_n``,          M4
            ``scan_*``, ``test_mode``
==========  ==================================================================  =======

Pins stay out of the stretch of an edge in front of a register file and its 2 um keep-out. Standard cells keep 2 um from every register file inside the block, so nothing of yours is needed there.

Signals inside the block route on M2 to M7. M8 and M9 carry only the power grid: an M8 and M9 mesh of 1.6 um straps at a 21.6 um pitch, over M5 to M7 straps (M7 straps of each net 5.4 um apart) and M1 and M2 rails. The block's supply pins are its M9 straps (``VDD`` and ``VSS``). The block uses every layer of the stack up to M9, so the parent routes no signal over it and connects the chip grid to the M9 straps.

Clocks
------

``clk_mc`` (1111 ps) comes from the PHY side and enters at the middle of the south edge. ``clk_fe`` (2222 ps) and ``clk_q`` (4444 ps) are divided inside the block by two clock gates at the clock entry. Each rises with ``clk_mc`` and is high for one ``clk_mc`` high phase. ``hclk`` (4000 ps) is asynchronous to the other three.

The home agent and the ranking ring divide the same PLL clock. ``div_sync`` sets the phase of both divided clocks, and the block has no other way to align them. Drive ``div_sync`` from the PHY side on ``clk_mc`` for one cycle at the home agent's ``clk_q`` phase. An aligned pulse changes nothing. A misaligned pulse stretches one divided cycle and never shortens one, so ``clk_fe`` rises two ``clk_mc`` edges after the pulse and ``clk_q`` four edges after it. Resets do not move the phase. The interface specification gives the rule (section "Clocks and phase").

Balance your tree to the block's insertion delays, which were measured on the routed parasitics at the slow corner (``final-clock-report``, run ``rel13b_eco``):

==========  ======================  ==================  ==========
Clock       Insertion delay (ps)    Skew inside (ps)    Limit (ps)
==========  ======================  ==================  ==========
``clk_mc``  210 to 269              58                  350
``clk_fe``  199 to 257              58                  420
``clk_q``   230 to 260              31                  420
``hclk``    132 to 153              21                  none
==========  ======================  ==================  ==========

The divided clocks rise 54.2 ps (``clk_fe``) and 59.2 ps (``clk_q``) after their ``clk_mc`` edge in the simulation of the routed clock generation with its delays, which the check compares with STA's generated clocks (54.1 and 59.3 ps) and passes (``divided-clocks``, run ``rel13b_eco``). The paths among ``clk_mc``, ``clk_fe`` and ``clk_q`` are timed as synchronous, and the worst skew between launching and capturing registers of a crossing is 20 ps from ``clk_mc`` to ``clk_fe``, 24 ps from ``clk_fe`` to ``clk_mc``, 26 ps from ``clk_mc`` to ``clk_q`` and 42 ps from ``clk_q`` to ``clk_mc``, against a limit of 80 ps (``final-clock-report`` and ``crossing-report`` on the routed parasitics, run ``rel13b_eco``).

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and synchronized inside the block by two flops, so every assertion and release acts at a clock edge of its domain. Keep every clock running while a reset is asserted, and hold each reset low for at least 8 ``clk_q`` cycles (8 ``hclk`` cycles for ``hresetn``).

=============  ===========================================================
Reset          Clears
=============  ===========================================================
``rst_mc_n``   All ``clk_mc`` logic and the request path in both domains
``rst_fe_n``   The request path: front end, queues, windows, credits
``rst_q_n``    Rank engine, ring node, rank vector
``hresetn``    AHB interface, which then reloads from the shadows
=============  ===========================================================

The specification sets no order among the four resets. After ``rst_mc_n`` the block waits for a fresh copy of the configuration from the AHB registers, then for ``dfi_init_complete``, then runs its recovery sequence before the first activate, so program the registers before you expect traffic. ``req_ready`` rises only when the request path has left reset in both domains (interface specification, sections "Resets" and "Recovery after rst_mc_n").

DRAM set-up
-----------

Program MR0 for fixed BL16, because RD and WR drive BL* (CA5 of the first cycle) low. The interface specification gives the command encoding (section "DFI command interface").

Request port and credits
------------------------

The home agent sends requests at ``clk_fe`` beats on the north edge. Each bank grants 18 credits at ``WINDOW_DEPTH`` 2 (16 queue entries and 2 window entries). After a request-path reset the 32 banks return 576 credits at one per ``clk_fe`` beat, which takes 1.28 us, and the block takes requests from the first beat. Send a request only while ``req_ready`` is high and you hold a credit for its bank. The interface specification gives the protocol (sections "Request port", "Bank mapping" and "Credits").

Ranking ring
------------

The sixteen instances form one ring on ``clk_q`` on the west edge. Connect each ``ring_out_*`` to the next instance's ``ring_in_*``, and the last back to the first. A message takes one ``clk_q`` cycle per node.

Set ``RANK_CTRL.master`` in exactly one instance. To move the master, clear the bit in the old master first and then set it in the new one, each with ``CTRL.apply``. The exchange in progress may then fail, and the ranking in force stays for that quantum. While no instance is the master, the messages already in the ring keep circulating, and a circulating START makes every instance start its counts afresh at each lap, so set the new master without delay. If the new master is set first, the instances between the two masters can apply a ranking that the others do not. Any instance can be the master, because all sixteen apply a new ranking in one common cycle, 4096 ``clk_q`` cycles after the master sends COMMIT. Note that a node which leaves ``rst_q_n`` in the middle of a quantum forwards the hop count unchanged, so the nodes after it apply that quantum's ranking one cycle late. The messages and the timeout are in the interface specification (section "Ranking ring").

From release 1.1, ``RANK_CTRL.fr_fcfs`` turns the ranking of one instance off, so that its channel runs plain FR-FCFS. Write it, then ``CTRL.apply``. It takes effect in that instance as soon as its ``clk_q`` shadow holds it, with or without ring traffic, and its ring messages stay the same, so the other fifteen instances rank as before. Leave ``master`` where it is: a master with the bit set still runs the exchange for the others.

Registers
---------

The registers sit on AHB-Lite on ``hclk`` and are 32-bit words, accessed as words. Every access completes with OKAY. The map, fields and reset values are in the interface specification (section "AHB-Lite registers").

Port budgets and timing models
------------------------------

Port delays count from the mean clock arrival at the block's port registers, so the parent's insertion delay does not eat into them. Every output is driven straight from a register and every input goes straight into one.

==================  =========  ===============  ===========================
Interface           Period     Port delay       Left for the block
==================  =========  ===============  ===========================
DFI (south)         1111 ps    720 ps           391 ps
Request (north)     2222 ps    1000 ps          1222 ps
Issued tag (east)   1111 ps    500 ps           611 ps
Ring (west)         4444 ps    2400 ps          2044 ps
AHB-Lite (west)     4000 ps    1600 ps          2400 ps
==================  =========  ===============  ===========================

The worst port skew at the port registers in ``func`` mode at the slow corner is 27.3 ps on ``clk_fe`` against 111.1 ps, 17.4 ps on ``clk_mc`` against 55.6 ps, 14.4 ps on ``clk_q`` against 222.2 ps and 10.9 ps on ``hclk`` against 200 ps (sign-off of run ``rel13b_eco``). Every port has its buffer beside its pin (``runs/port_buffers.rst``), so the block's own wire does not reach the pin from deep inside it.

For each mode and corner you get a late model for setup and an early model for hold, and a standalone SDC. In OpenSTA you read the late model with ``read_liberty`` and the early one with ``read_liberty -min``, after your own libraries. The models' arcs start at the ``clk_mc`` and ``hclk`` pins and already hold the block's insertion delay and its on-chip variation: the late model carries the block's late derates and the early model its early derates (5% on cells and nets, 10% on the register files). To time them as the flat block is timed, you must:

* give each budget of the hand-off SDC at the top from your own register, adding the clock arrival of the budget's ``-reference_pin`` in the block to an input delay and taking it off an output delay,
* time the ``req_*`` ports against a virtual ``clk_fe`` of 2222 ps with an uncertainty of 66.7 ps and multicycles of 2 (setup) and 1 (hold) to and from ``clk_mc``, and the ``ring_*`` ports against a virtual ``clk_q`` of 4444 ps with 133.4 ps and multicycles of 4 and 3,
* keep the hand-off SDC's drivers on the inputs and the clock pins, for which the arcs are made, and its reset bounds (``set_max_delay -ignore_clock_latency``) and exceptions,
* derate your own cells and nets, the drivers included, and never the block's arcs, which would count the block's variation twice.

A design-wide ``set_timing_derate`` reaches the block's arcs too, so follow it with a derate of 1.0 on the block's library cell, which OpenSTA applies in its place:

.. code-block:: tcl

   read_liberty twinspot_sched_func_slow.lib
   read_liberty -min twinspot_sched_func_slow_early.lib
   set_timing_derate -early 0.95
   set_timing_derate -late 1.05
   set_timing_derate -early -cell_delay -cell_check 1.0 [get_lib_cells */twinspot_sched]
   set_timing_derate -late -cell_delay -cell_check 1.0 [get_lib_cells */twinspot_sched]

The Twinspot-SCHED hand-off views document gives the exact commands, the models' corrections and their checks. Timed this way with the project's derates, every port check of the models is within 2.05 ps of the flat block or pessimistic, at both corners of both modes (``make handoff-check``, run ``rel13b_eco``). The models of release 1.0.1 carried no derates and were up to 55 ps optimistic on a top that derated their arcs.

Power
-----

One instance takes 69.3 mW on the workload at the typical corner (run ``rel13b_eco``), with the register files at their Liberty figures, so the figure is an estimate. Sixteen instances therefore take about 1.1 W. The static IR drop inside the block is 2.07% on VDD and 1.80% on VSS against 3%, worst at queue RAM 7 (run ``rel13b_eco``), so the chip grid should keep its own drop at the M9 straps within the rest of your budget.

Sign-off
--------

The block is judged by the project's sign-off command, in the ``func`` and ``shift`` modes at the slow, typical and fast corners. Release 1.3 is run ``rel13b_eco``, which gives SIGNOFF PASS in a recording run and with ``--release`` (``runs/release_1.3.rst``). Setup is +22.1 ps (``func``, slow corner) and hold +3.3 ps (``shift``, fast corner, into a rank RAM), with no pin over its slew or capacitance limit. Every own check passes, and the clock skews within the domains are 58, 58, 31 and 21 ps. Balance the parent's tree to the mean insertion delays of the table.

The hold margin is small: +3.3 ps in ``shift`` at the fast corner, into a register file whose checks carry a 10% derate on a typical-only view, and +4.8 ps in ``func``, on a scan path in the front end. The block was timed alone with the hand-off SDC's clock drivers, so a parent whose clock reaches the pins with other edges, or whose wires couple into the block's, moves these figures by a few picoseconds. Time hold at the parent on the flat netlist with the block's SPEF as well as on the models, at the fast corner with that corner alone loaded.

The sign-off leaves out the following, so you need to cover them at chip level:

* DRC ran on 54 of 266 windows, the command's sample.
* LVS treats the register files as black boxes.
* The register files have typical views only. Timing derates their arcs and their setup and hold checks by 10%, and power and IR use their typical figures.
* Glitch power is not estimated.
