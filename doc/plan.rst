Twinspot-SCHED design plan
==========================

Twinspot-SCHED is the DRAM command scheduler of one DDR5-7200 subchannel. It takes 64-byte requests from the home agent on a credit-based port, queues them per bank, and issues one DDR5 command per ``clk_mc`` cycle on a 1:4 DFI command interface. Requests are ordered by source rank, then row hit, then age, following Thread Cluster Memory Scheduling (Kim, Papamichael, Mutlu and Harchol-Balter, IEEE Micro, sections "Grouping threads into two clusters" and "Bandwidth-sensitive cluster: Fairly sharing the memory"). The ranking is agreed among the sixteen schedulers of the chip over a ring. The block is implemented in ASAP7 at 900 MHz as one flat level with ten fakeregfile_64x64 macros.

The ports, registers and every rule that a testbench checks are in the interface specification (``doc/interface.rst``). This document gives the structure behind them, the clocking, the floorplan and the derivation of the main sizes and margins.

Data flow
---------

A request is sampled at a ``clk_fe`` edge, mapped to one of 32 banks and written into the queue RAM of its bank group. Each bank keeps its ``WINDOW_DEPTH`` oldest requests in flops (the window). Every bank offers the command for its best request, the picker takes one legal command per ``clk_mc`` cycle, and the command encoder drives it onto DFI and reports column commands on the issued-tag port. A column command returns the request's credit and counts toward its source's ranking statistics.

======  =============================================  ===========================
Cycle   Stage                                          Unit
======  =============================================  ===========================
0       Request sampled at a ``clk_fe`` edge           ``front_end``
2       Queue RAM written, tail pointer updated        ``front_end``, ``bank_queue``
3       Non-empty seen on ``clk_mc``, RAM read         ``bank_queue``
4       RAM data loaded into the window                ``bank_window``
5       Rank lookup, row compare, best entry           ``bank_window``
6       Candidate registered with its key              ``bank_window``
7       Pairwise matrix registered                     ``picker``
8       Pick, issue register                           ``picker``
9       DFI output register drives the command         ``command_encoder``
======  =============================================  ===========================

An idle-bank request therefore reaches DFI about nine ``clk_mc`` cycles after it is sampled, against the limit of 14. The testbench measures the figure (``idle_activate_latency``).

Units
-----

=====================  ===========  ===============================================================================
Unit                   Clock        Function
=====================  ===========  ===============================================================================
``clock_gen``          ``clk_mc``   Phase counter, the two divider clock gates, ``div_sync`` alignment, test bypass, reset synchronizers, ``req_phase`` and ``ring_phase``
``front_end``          ``clk_fe``   Input register, bank mapping, tail pointers, queue RAM write, pending credit counts and credit return, ``req_ready``
``bank_queue`` x8      both         Wrapper of one fakeregfile_64x64 (four banks of 16 entries), head pointers and read arbitration on ``clk_mc``
``bank_window`` x32    ``clk_mc``   ``WINDOW_DEPTH`` entries, older-than matrix, open-row compare, shared rank lookup, same-line hazard, best entry and its command
``bank_timing``        ``clk_mc``   Bank state and open rows, bank, bank-group and rank timers, registered "may issue" flags
``picker``             ``clk_mc``   Registered pairwise priority matrix, ready mask, one-cycle pick, issue register
``refresh``            ``clk_mc``   Same-bank refresh debt and priority, recovery sequence after ``rst_mc_n``
``command_encoder``    ``clk_mc``   DDR5 encoding onto four DFI phases, DFI output registers, issued-tag port
``rank_engine``        ``clk_q``    Event counts, drain into the rank RAMs, ranking computation, insertion shuffle, 384-bit rank vector
``rank_ram`` x2        ``clk_q``    Wrappers of fakeregfile_64x64, current and last quantum counts
``ring_node``          ``clk_q``    Ring messages: start, sums, totals, commit and the common apply cycle
``ahb_regs``           ``hclk``     AHB-Lite slave, configuration shadows on ``clk_mc`` and ``clk_q``, status snapshot
=====================  ===========  ===============================================================================

Pick loop
~~~~~~~~~

The picker's last stage is a one-cycle loop, because a command issued in one cycle must be seen by the legality check of the next. The loop is kept short by moving every comparison out of it:

* One stage earlier, each bank's best request is registered as its candidate with its command, rank, row-hit bit and age, and a 32 x 32 matrix of registered bits records which candidate beats which. The key is rank, then row hit, then age, then bank index, so the matrix is a strict total order. A bank that is masked in that cycle enters the matrix as having no candidate, so its stale candidate never takes a priority. The matrix lags the candidates by one cycle, so a changed candidate takes its place in the key one cycle late.
* In the loop stage a bank is ready when its candidate's command is legal under the registered timer flags and the live bank state. The command class is decided here from the current ready terms, not in the matrix. If any RD or WR is ready, the winner is the ready RD or WR that beats every other ready RD or WR in the matrix. Otherwise it is the ready ACT or PRE that beats every other ready ACT or PRE, and only when the offered refresh command is not legal.
* The winner loads the timers, updates the bank state and fills the issue register in the same cycle, so the next cycle's flags already include it.

The column class goes first because the data bus is the scarce resource. A column command can only be legal every ``t_ccd_s`` cycles, so an ACT or PRE that loses to one issues in the next cycle at the earliest. Without the class rule, a higher-ranked ACT took the column slot of a ready row hit about once in fifty columns, and the workload run measured 2.02 to 2.04 cycles per column against the target of 2.0.

A candidate is one cycle stale after a command that changes its bank's state, so that bank is masked for one cycle whatever the programmed timings are. A PREsb or REFsb masks all eight banks of its bank set. The refresh unit chooses its command and bank set one cycle ahead and registers them; the offered command, or a command of the recovery sequence, goes before every ACT and PRE in a cycle in which it is legal, so the REFsb of a set that is not urgent issues one cycle after it becomes legal at the earliest (see the interface specification, "Refresh"). A ready RD or WR goes before the refresh command, which then issues in the next cycle, because no column command can be ready then.

Windows and order
~~~~~~~~~~~~~~~~~

The queue RAM is a first-in first-out store per bank, and the window always takes the head of its bank's queue, so every queued request is younger than every request in the window. Within a window an older-than matrix, set as each entry is loaded, gives the arrival order. Between banks, age is a saturating count in steps of 16 ``clk_mc`` cycles, so the age order never inverts when a count wraps. Equal ages fall through to the bank index.

A younger entry is held back while an older entry of the same bank matches its row and column and one of the two is a write. Requests to one line therefore keep their order whenever a write is involved, even when the younger one belongs to a higher-ranked source.

Each window has one 64-way rank lookup, shared by its entries, and every entry keeps its rank in a register. A newly loaded entry takes the lookup first, and otherwise the lookup refreshes the lowest-index entry whose rank is not current, so a rank change reaches every entry within ``WINDOW_DEPTH`` ``clk_mc`` cycles.

Queues
~~~~~~

Each queue RAM holds the four banks of one bank group, 16 words each, addressed by bank address and slot. The front end writes a whole word on ``clk_fe``, so the write mask is tied to all ones. The head pointers and the read arbitration are on ``clk_mc``. The tail pointer of a bank is written at the same ``clk_fe`` edge as the word, and the read side compares it with the head pointer before it drives a read address, so the RAM samples the read address at the next ``clk_mc`` edge at the earliest. The read of an entry therefore always comes at least one ``clk_mc`` cycle after the edge that wrote it.

A bank holds at most 16 + ``WINDOW_DEPTH`` requests, 16 in the RAM and ``WINDOW_DEPTH`` in the window, which is the number of credits per bank.

Ranking
~~~~~~~

Each column command increments small per-source delta counters on ``clk_mc``. Each ``clk_q`` cycle drains one source in round robin with one read-modify-write of its word in the current-quantum RAM. The first visit after the RAMs swap writes instead of adding, so no clearing pass is needed. The busy-bank sample of the source that is drained next is counted per bank-group slice on ``clk_mc`` a few cycles ahead, because the drain order is known, so the long compare-and-count path does not cross into ``clk_q`` (review row R15).

The ring exchange and the ranking rule are given in the interface specification. The ranking computation runs after the totals arrive and must finish within the 4096 ``clk_q`` cycles between COMMIT and the common apply cycle. The new ranks are staged and applied at that cycle in one step.

Clocking
--------

``clk_mc`` enters at the middle of the south edge. Two clock gates at the entry make ``clk_fe`` and ``clk_q``, so every tree starts at the same point. ``clk_mc`` itself has no gate at its root, because its tree is the largest and its insertion budget of 350 ps leaves no room for one. The smaller divided trees absorb their gate's delay to match ``clk_mc`` at the crossings.

The tree step builds the register trees with the register file clock pins taken off, and each leaf clock gate is split by location into copies that drive their registers directly. Each register file clock pin then gets a buffer of its own that taps the tree at the leaf level or one level above, with a repeater beside the RAM where that brings it nearer its registers, and leaf drivers whose registers all arrive more than 60 ps before the latest sink of their clock are slowed by their Vt twin or a delay buffer (``flow/clock_balance.tcl``, ``runs/clock_balance.rst``). Timing is repaired against that tree. Before the repair, a split leaf gate whose clock pin the tree builder left unconnected is hung on the clock net of its nearest split sibling, and any other clock pin without a net stops the flow (``flow/clock_pins.tcl``). After the repair, the flow lists every register that sits on a clock net above the leaf buffers, with its clock arrival. Such a register is clocked early, so the skew and crossing checks judge it after routing, and the ECO moves the pins named in ``ECO_CLOCK_LEAF_PINS`` onto the nearest leaf net.

The phase counter is a two-bit count on ``clk_mc``. The ``clk_fe`` gate opens for every second ``clk_mc`` cycle and the ``clk_q`` gate for every fourth, so each divided clock rises exactly with ``clk_mc`` and its high phase is a whole ``clk_mc`` high phase. A gate's enable is latched while ``clk_mc`` is low, so it cannot produce a short pulse. In STA the divided clocks are generated clocks on the gate outputs, with edges {1 2 5} for ``clk_fe`` and {1 2 9} for ``clk_q``.

Only ``div_sync`` sets the phase. When it arrives misaligned, both enables are held low for the next edge and the counter is set so that ``clk_fe`` rises two edges later and ``clk_q`` four edges later. A realignment can therefore stretch a divided cycle (a ``clk_fe`` cycle to three ``clk_mc`` cycles, a ``clk_q`` cycle to up to seven) but never shortens one. The gates stay closed while ``div_sync`` is high, so a train of back-to-back pulses stretches the cycle further (a ``clk_fe`` cycle of four and a ``clk_q`` cycle of nine ``clk_mc`` cycles were seen in ``make divided-clocks``). The phase counter has no reset, so a reset of one block never moves its phase away from the home agent and the ring, which divide the same PLL clock. ``fe_edge`` and ``q_edge`` tell ``clk_mc`` logic which of its edges are divided-clock edges.

Paths among ``clk_mc``, ``clk_fe`` and ``clk_q`` are timed as synchronous, with no false path or clock group between them. ``hclk`` is asynchronous to the three. Its crossings use two-flop synchronizers, and configuration data is held stable while a synchronized handshake copies it into the ``clk_mc`` and ``clk_q`` shadows. In the other direction, a second handshake runs continuously and lets ``hclk`` sample each domain's status and, after ``hresetn``, its shadow. The ``clk_mc`` and ``clk_q`` sides hold the shadow and the held status until the snapshot request has closed, also through a reset of their domain. A domain reset therefore clears them at once only while no snapshot request is open, and otherwise as soon as the request closes, unless a fresh copy has arrived by then.

In shift mode, ``test_mode`` holds both gates open, so every register except the AHB ones shifts on ``clk_mc`` at 100 MHz.

Resets
~~~~~~

Each clock domain has its own reset input. The raw reset goes to the data input of a two-flop synchronizer in each domain that it clears, and the functional registers use synchronous reset, because no ASAP7 scan flop has an asynchronous reset. Both the assertion and the release of a reset therefore act at a clock edge of the domain, and no raw reset reaches logic that feeds surviving state.

=============  ===============================  ===================================================
Reset          Synchronized into                Clears
=============  ===============================  ===================================================
``rst_mc_n``   ``clk_mc``, ``clk_fe``           All ``clk_mc`` logic, and the request path in both domains
``rst_fe_n``   ``clk_fe``, ``clk_mc``           The request path: front end, queue pointers, windows, pending credits
``rst_q_n``    ``clk_q``                        Rank engine, ring node, rank vector
``hresetn``    ``hclk``                         AHB interface, which then reloads from the shadows
=============  ===============================  ===================================================

Because the clocks are synchronous, the request-path resets in ``clk_mc`` and ``clk_fe`` release within a few ``clk_mc`` cycles of each other. ``req_ready`` rises only when both have released. The recovery sequence after ``rst_mc_n`` waits for the longest operation that a command issued before the reset can still have in progress (write recovery, tRAS, tRTP and tRFCsb), using a count from the configuration alone.

Floorplan
---------

The outline is a rectangle of 1.4:1 with its long edge south, sized from the first synthesis at 54% utilization, counting cells, taps and macros. Data flows from north to south, with the ranking engine on the west side.

* The eight queue RAMs stand in one row along the north edge, one per bank group from west to east, each with its pin edge facing its own bank group's logic. The front end sits just south of this row near the centre, close to the request pins.
* Below each queue RAM lies the column of its four bank windows, so every bank group forms a vertical slice.
* The picker, bank timing and refresh take a band across the south centre. The command encoder and the DFI output registers lie on the south edge, and the issue register is towards the south-east corner near the issued-tag pins.
* The two rank RAMs stand on the west edge at mid-height with their pins facing east. The rank engine, ring node and AHB registers lie between them and the first bank-group slice.
* The clock entry and the two divider gates are at the middle of the south edge.

As built in runs ``f1``, ``f3`` and ``rel1``, the macros, pins, picker band, bank timing, command encoder and rank engine stand where this plan puts them, but the placer does not form the bank-group slices: it packs the 32 bank windows in the north-east and centre, grouped by bank group, and the rank engine fills the west half (``doc/images/placement.png``). Nothing holds the windows in slices, because the trials of bank-group regions and fences did worse at global route and placement than the free placement (overflow, legalization failures, or several times the wire length), and padding the window flops brought no measurable gain (``runs/bank_slices_trial.rst``). The free placement routes with no overflow, and meets setup at the slow corner by 24.4 ps after extraction (run ``rel1_eco``; 21.1 ps in run ``f3``), so the slices stay the plan's intent and are not enforced.

The front end is built in two parts (run ``rel1_eco``, ``runs/front_end_placement.rst``). Its request path, with the input register, tail pointers and queue-write logic (1,332 cells), lies among the queue RAMs along the north edge, centred at (89, 126) um, close to the request pins. Its credit return, with the 32 pending counts, the round-robin search and the two column-command slots (1,956 cells, 210 flops), is the ``front_end`` block in the south-east corner of ``doc/images/placement.png``. The credit return connects to no macro and not to the request path. It reads the command encoder's column-command register (``issue_col_bank`` and ``iss_valid``) and ``fe_edge``, all within 11 um, and the two request-path resets, and it drives only the ``req_credit_*`` ports, 103 to 115 um away on the north edge. The placer therefore puts it beside the register it reads. Its worst setup slack at the slow corner is 353 ps, and 856 ps at its output ports, so it stays there and the front end's place in this plan applies to the request path alone.

=============  =========================================================
Edge           Pins
=============  =========================================================
North          ``req_*``, ``rst_fe_n``
South          ``dfi_*``, ``clk_mc``, ``div_sync``, ``rst_mc_n``
East           ``iss_*``
West           ``ring_*``, ``ahb_*``, ``hclk``, ``hresetn``, ``rst_q_n``, scan
=============  =========================================================

Signals route on M1 to M7. M8 and M9 carry only the power grid, and the block's supply pins are its M9 straps. The grid has M1 and M2 rails, straps on M5 to M7 and a mesh on M8 and M9, with a macro grid over every RAM.

Test
----

Every functional register is a scan register. Chains are stitched by location after placement: seven on ``clk_mc`` (with ``clk_fe`` and ``clk_q`` bypassed onto it by ``test_mode``) and one on ``hclk``. A lockup latch is placed wherever a chain passes between clock trees, and no chain ends on a synchronizer's first stage. The scan ports are declared in the RTL, with the outputs tied low until stitching. After global placement the flow builds the ``scan_en`` tree by location (at most 24 loads a leaf buffer) and then stitches the chains. It then moves every port's buffer, ``scan_out`` included, beside its pin, so that the block's outputs leave from a buffer at the edge and its inputs end in one there (``runs/port_buffers.rst``).

Sign-off
--------

The block is signed off by the ``signoff`` command with ``signoff/twinspot_sched.toml``, in the ``func`` and ``shift`` modes at the slow and fast corners, and only SIGNOFF PASS counts. The project's own checks cover the targets that the command does not measure. Each prints its progress, fails when it cannot run, and was seen to fail on the bad input named in the table.

==========================  ============================================================  ============================================
Check (make target)         What it judges                                                Bad input it fails on
==========================  ============================================================  ============================================
``four-state``              RTL from X in Icarus: no control output unknown in the        ``tests/cases/clock_gen_phase_no_reset.sv``
                            1000 ``clk_mc`` cycles after reset
``divided-clocks``          Acceptance test 2: ``clk_fe`` and ``clk_q`` in simulation     ``tests/cases/func_fe_edges_1_3_5.sdc``,
                            after reset and ``div_sync`` pulses, against STA's            ``tests/cases/clock_gate_no_latch.sv``,
                            generated clocks, in the RTL and in the routed clock          ``tests/cases/routed_fe_enable_inverted.tcl``,
                            generation with its SDF                                       ``tests/cases/routed_q_gate_on_fe_enable.tcl``
``final-scan-sim``          A pattern shifted through every chain of the routed netlist   A database with one chain cut
                                                                                          (``runs/scan_stitching.rst``)
``final-clock-report``      Insertion delay and skew in each domain and at the            Trial tree ``cts4``
                            crossings, on the routed parasitics                           (``runs/clock_tree_split_gates.rst``)
``slvt-share``              SLVT at most 25% of cells                                     ``tests/cases/slvt_fault.tcl``
``utilization``             Outline 1.4:1, long edge south, 54% at the floorplan, and     ``tests/cases/utilization_fault.tcl``
                            the outline's derivation
``crossing-report``         Acceptance test 1: exceptions among ``clk_mc``, ``clk_fe``    ``tests/cases/crossing_false_path.sdc``,
                            and ``clk_q`` against the constraints and the RTL, and the    ``tests/cases/crossing_multicycle.sdc``
                            skew at the registers of every crossing
``check-floorplan``         Placed design against the floorplan and scan plan (in CI)     ``tests/cases/floorplan_fault.tcl``
``handoff-check``           Hand-off views: abstract against the ports and pin plan,      ``tests/cases/abstract_fault.py``,
                            timing models against the flat routed block, constraints      ``tests/cases/model_clock_driver.py``,
                            against the sign-off slacks                                   ``tests/cases/handoff_no_uncertainty.sdc``
==========================  ============================================================  ============================================

Each check that has a bad input of its own is also a fault of the sign-off configuration, so that every sign-off run shows that the check still catches it. The faults that read the routed database are planted only for a release. ``final-scan-sim``, ``final-clock-report`` and ``check-floorplan`` have no fault there yet, because their bad inputs were databases that are not kept or a placed database that the ECO variant does not have.

The block is one flat level, so flat timing across a hierarchy does not apply. The command's timing already reads the whole block flat.

``make signoff`` rebuilds the design from a clean flow folder to GDS, then runs the command and the own checks (``make checks``).

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

A BL16 burst on the 32-bit subchannel carries 64 bytes in 8 DRAM clocks, which is two ``clk_mc`` cycles, and tCCD_S is 8 DRAM clocks. One column access every two ``clk_mc`` cycles therefore fills the data bus: 64 bytes / 2.222 ns = 28.8 GB/s. The request port accepts one request per ``clk_fe`` beat, which is the same rate. One command per ``clk_mc`` cycle leaves every second cycle for an ACT, PRE or REFsb, so a workload with more than one row miss in two requests cannot reach the rate (review row R5). The testbench's workload states its row-hit share.

Credits
~~~~~~~

Each bank holds 16 queued requests and ``WINDOW_DEPTH`` window entries, so it has 16 + ``WINDOW_DEPTH`` credits. After a request-path reset the 32 banks return 32 x (16 + ``WINDOW_DEPTH``) credits at one per ``clk_fe`` beat, 576 beats (1.28 us) at the implemented ``WINDOW_DEPTH`` of 2. The block accepts requests from the first beat, so the home agent is not held for that time.

Outline
~~~~~~~

The outline follows from the synthesized netlist with scan flops swapped in, at the floorplan. ``flow/floorplan.tcl`` sums the cell and register-file area, estimates the taps from the core's width and rows, sizes the core for 54% at 1.4:1 and rounds it to whole sites and rows. The outline was derived so from the release 1.2 netlist (run ``rel13_size``, the floorplan stage with ``DIE_AREA`` and ``CORE_AREA`` left empty) and is fixed in ``flow/config.mk`` from then on:

================================  =============================
Item                              Run ``rel13_size``
================================  =============================
Standard cells, scan flops in     10,723.4 um2
Tap cells, estimated (4,600)      134.1 um2
Macros (10 x fakeregfile_64x64)   2,340.8 um2
Sum                               13,198.3 um2
Core at 54%                       24,441.3 um2
Core at 1.4:1                     184.981 x 132.129 um
Core on whole sites and rows      185.004 x 132.300 um
Die, with 1.080 um margins        187.164 x 134.460 um
================================  =============================

The core width is rounded up to the 0.054 um site and the height to the 0.270 um row. The die is 187.164 x 134.460 um (25,166 um2, 1.392:1). The flow's own floorplan stage adds buffers and places the real taps, and the floorplan database of run ``rel13`` stands at 54.0% (``make check-floorplan``).

Count fields
~~~~~~~~~~~~

Sixteen nodes issue at most 32 column commands per ``clk_q`` cycle together, so a 20-bit ``requests`` sum cannot saturate within 32,767 ``clk_q`` cycles (145.6 us). ``busy_banks`` grows by at most 16 x 32 per 64 ``clk_q`` cycles, so its 24 bits last 2^24 / 8 = 2.1 million cycles. A 1-million-cycle quantum would need 67 bits for the sums (review row R6), so the fields saturate instead, and the heaviest sources then compare equal.

Timing budgets
~~~~~~~~~~~~~~

==================  =========  ===============  ================================================
Interface           Period     Port delay       Left for the block, before 3% uncertainty
==================  =========  ===============  ================================================
DFI (south)         1111 ps    720 ps           391 ps
Request (north)     2222 ps    1000 ps          1222 ps
Issued tag (east)   1111 ps    500 ps           611 ps
Ring (west)         4444 ps    2400 ps          2044 ps
AHB-Lite (west)     4000 ps    1600 ps          2400 ps
==================  =========  ===============  ================================================

Port delays count from the mean clock arrival at the port registers, so clock insertion delay does not eat into these budgets, but the port registers must sit near the mean arrival. Every output of these interfaces is driven straight from a register and every input goes straight into one.

Repair margins
~~~~~~~~~~~~~~

The flow repairs timing on estimated wires, and sign-off times the extracted ones, so each repair aims past the limit by the spread between the two. Run ``f1`` measured that spread at the slow corner (``runs/parasitic_correlation.rst``). On nets of 10 um and more, extraction gave 0 to 11% more capacitance and up to 12% more resistance than the platform's per-layer figures, so the flow scales those figures by the measured medians before every estimate (``flow/layer_rc.tcl``). With the factors, the 100 worst endpoints still lost up to 29.8 ps of setup slack, the slew of pins near the limit rose by up to 13.6%, and long nets gained up to 20% of capacitance.

=============  ===========  ===================================================
Margin         Setting      Spread it covers (run ``f1``, scaled estimate)
=============  ===========  ===================================================
Setup          30 ps        worst endpoint loss 29.8 ps, pick loop 17.9 ps (p90)
Hold           15 ps        not measured; run ``f1`` left 3.5 ps at 12 ps
Slew           15%          worst ratio 1.136 on pins over 256 ps
Capacitance    20%          p90 ratio 1.20 on nets over 100 um
=============  ===========  ===================================================

Request path rules
------------------

The request messages (request, credit, issue, bank state change, same-bank refresh) and the window-to-pick pipeline were model-checked in Murphi before the window and picker were finished (``make model``, outside CI). Both models are at the smallest size at which requests collide: two banks forming one bank set, window depth 2, and two requests or two sources. ``model/README.rst`` gives their state counts and run times and what each leaves out. Both find no error with the rules below, and with any one rule removed the model reports the failure named with it (``make -C model faults``).

1. Reset order. The request-path reset takes effect on the ``clk_mc`` side no later than on the ``clk_fe`` side, and ends there no later. ``fe_req_rst`` is therefore ``mc_req_rst`` registered at a ``clk_fe`` edge. Without this, a cleared tail pointer against a live head pointer makes a window fetch a stale slot, and an early ``clk_fe`` release lets queue writes overrun a queue whose reader is still in reset.
2. Picked command kept. A command already in the issue register is still driven when ``rst_fe_n`` is asserted alone, and it waits while ``dfi_init_complete`` is low. Only ``rst_mc_n`` clears it, and the recovery sequence then restores the DRAM state. Dropping it would leave the scheduler's bank state different from the DRAM's.
3. Queue write after credit return. A credit returned at a column command frees a window slot, not a queue slot. The window refills the freed slot from the queue before the queue write that the returned credit allows. Without this, a request is written over the queue head. An assertion in ``bank_queue`` checks that no write reaches a full queue.
4. Pairwise matrix. The matrix is a strict total order over all 32 banks in every cycle. An empty candidate loses to every valid one, and two empty candidates are ordered by bank index. The matrix ranks the previous cycle's candidates, while the command always comes from the current candidate register, so priority lags by one cycle but legality never does.
5. Timer flags. The winner updates the timer flags in its pick cycle. Updating them one cycle later lets two column commands issue closer than ``t_ccd_s``.
6. Stale candidates. A bank is masked for one cycle after any command that changes its state, and the ready check also uses the live open or closed state. Without both, a candidate registered before an ACT issues a second ACT.
7. Bank-set commands. A PREsb is issued only while its bank set is urgent, and an urgent set takes no ACT, RD or WR until its REFsb. This alone keeps stale row hits in the other seven banks off the DRAM (review row R17).
8. Rank lookup. Every entry carries a rank-current bit, cleared at each ``clk_q`` edge. The shared lookup serves a newly loaded entry first, otherwise the lowest-index entry whose bit is clear. A round-robin pointer misses the ``WINDOW_DEPTH`` bound when a load arrives just after a rank change. The bound holds because a freed slot refills two ``clk_mc`` cycles later at the earliest.

The models also confirm review row R2 (without the same-line hazard check they fail), the credit count, that each tag issues at most once, the recovery after ``rst_mc_n`` with a row left open, and that some command can always issue while work is pending. They leave out more than one bank set, timers other than ``t_rcd``, ``t_rp``, ``t_ccd_s`` and ``t_rfcsb``, the age count between banks, ``div_sync``, the ring and AHB, and any bound on how long a low-ranked request waits. With the pick of release 1.2 they no longer reach a tie between two ready candidates of one class, so they do not show review row R1 (the bank-index tie-break), which the earlier pick did. Each counterexample that the models produced is a case of the testbench.

RTL freeze
----------

The RTL is frozen at commit 5930e33, whose RTL files are unchanged since commit 1d27831. At that point the bench passes all twelve runs, coverage is 99.7% of lines and 99.0% of branches, and the mutant runs catch 27 of 30 and 15 of 20 (sign-off ``--only lock,design,bench,coverage,mutants`` on a clean clone of commit 5930e33). The outline derived above is fixed with it. A later RTL change needs a reason from a report, a review or a failing test, and comes with the test that shows it. Bench checks added after the freeze catch 30 of 30 and 18 of 20 mutants on the same RTL, and the two that survive cannot be seen at the ports (Twinspot-SCHED testbench and test plan, section "Mutants of the sign-off").

Run ``f1`` missed setup at the slow corner by 23.7 ps on the pick loop, and its worst paths started at ``init_complete``, ``mc_ready`` and the three rank flags of ``bank_timing``. Through ``pick_enable`` the first two gated every bank's ready term at the head of the loop, and each rank flag reached the ready terms of all 32 banks through a two-level buffer tree. A change that gates the win terms and ``issue_valid`` with ``pick_enable`` instead, and keeps one copy of each rank flag per bank group, was made and proven equivalent to the frozen RTL, and it passes the bench, coverage and mutants. At global route it gave no gain, because the flow repairs every path to its margin and the loop's worst path then starts at the candidates and the bank group flags. The loop is therefore set by its structure (ready terms, the 32-way win check and the select) rather than by one enable at its head, and the change is kept as a patch and not applied. The run record "Pick loop after the RTL freeze" gives the figures.

Size
----

The plan expected about 61,000 placed cells at ``WINDOW_DEPTH`` 2 and aimed at 50,000. The first synthesis gave 71,073 flat cells at depth 2 and 85,183 at depth 3, so one window entry per bank costs about 14,100 cells, and depth 2 is the setting nearest 50,000 (``runs/first_synthesis.rst``). The CI flow run ``p2`` placed 70,154 cells at depth 2, without taps and macros (``runs/placement_p2.rst``).

===================  =============================  ==============================
Part                 Cells at depth 2 (synthesis)   Estimate of the plan
===================  =============================  ==============================
Bank windows (32)    36,872                         about 24,000
Rank engine          16,473                         8,000 with ring and AHB
Picker               13,270                         13,000
Bank timing          9,701                          6,000 with refresh and encoder
Front end            3,438                          3,000 with queue control
===================  =============================  ==============================

The hierarchical figures include each unit's buffers before flattening, so they add up to more than the flat count. The block is therefore planned at about 70,000 placed cells, not 50,000. The windows carry a 64-way rank lookup per bank, the rank engine holds the staged and live rank vectors with the insertion shuffle, and bank timing holds the per-bank, per-group and rank-wide timers for every DDR5 rule that the interface names. Nothing was cut or added to move the count.
