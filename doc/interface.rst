Twinspot-SCHED interface
========================

Twinspot-SCHED takes 64-byte requests from the home agent, holds them per DRAM bank and issues DDR5 commands for one DDR5-7200 subchannel on a 1:4 DFI command interface. This document gives what you see at the ports and registers. Every number that a testbench needs is stated here once. The internal structure is in the design plan.

Clocks and phase
----------------

=============  =========  ==========================================================
Clock          Period     Source
=============  =========  ==========================================================
``clk_mc``     1.111 ns   Port, south edge
``clk_fe``     2.222 ns   ``clk_mc`` divided by 2 in the block
``clk_q``      4.444 ns   ``clk_mc`` divided by 4 in the block
``hclk``       4.0 ns     Port, west edge, asynchronous to the others
=============  =========  ==========================================================

The divided clocks are made by clock gates on ``clk_mc``. Every rising edge of ``clk_fe`` and ``clk_q`` coincides with a rising edge of ``clk_mc``, and each high phase lasts exactly one ``clk_mc`` high phase. A ``clk_q`` rising edge is always also a ``clk_fe`` rising edge.

``div_sync`` is sampled on ``clk_mc``. When it is sampled high at edge *n*, the block treats edge *n* as a ``clk_q`` rising edge from then on:

* If edge *n* already was a ``clk_q`` rising edge (aligned), nothing changes.
* Otherwise (misaligned), edge *n* itself keeps the old phase, neither divided clock rises at edge *n* + 1, ``clk_fe`` rises at edges *n* + 2 and *n* + 4, ``clk_q`` rises at edge *n* + 4, and both continue from there.

A realignment can therefore stretch a divided cycle but never shortens one. No reset moves the phase. While ``div_sync`` stays high the gates stay closed, so you should pulse it for one cycle. The chip pulses ``div_sync`` while the resets are asserted at power-on.

``req_phase`` toggles at every rising edge of ``clk_fe`` and ``ring_phase`` at every rising edge of ``clk_q``, so a neighbour can tell which ``clk_mc`` edges are divided-clock edges. ``req_phase`` is 0 while the request path is in reset and ``ring_phase`` is 0 while the ring node is in reset, so a neighbour should use their transitions, not their levels.

In shift mode (``test_mode`` high) both gates stay open, so ``clk_fe`` and ``clk_q`` equal ``clk_mc``.

Resets
------

Each clock domain has its own active-low reset. Each is asserted asynchronously at the port and is taken through a two-stage synchronizer into every domain that it clears, so both its assertion and its release act at a clock edge of that domain. All clocks run during reset. Hold a reset low for at least 8 ``clk_q`` cycles (or 8 ``hclk`` cycles for ``hresetn``).

=============  ============================================================================================================
Reset alone    Effect
=============  ============================================================================================================
``rst_fe_n``   Clears the request path: front end, queues, windows, pending credits and the age of every entry. ``req_ready`` falls. DRAM bank state, timers and refresh bookkeeping are kept, and a command that was already picked still appears on DFI and on the issued-tag port. After release, ``req_ready`` rises and the block returns the full credit count of every bank.
``rst_mc_n``   Clears all ``clk_mc`` logic and, with it, the request path as for ``rst_fe_n`` (``req_ready`` falls). After release the block waits for a fresh copy of the configuration, then for ``dfi_init_complete``, then runs the recovery sequence below before any activate. The phase of the divided clocks is not touched.
``rst_q_n``    Clears the rank engine and ring node. The rank of every source returns to its reset value and the windows pick it up within ``WINDOW_DEPTH`` ``clk_mc`` cycles. The node forwards ring messages again as soon as its reset ends, and joins the exchange at the next start message. After release it waits for a fresh copy of the ranking configuration.
``hresetn``    Clears the AHB-Lite interface. The ``clk_mc`` and ``clk_q`` shadows keep their values, and after release the AHB registers are reloaded from those shadows, so a read returns what the scheduler uses.
=============  ============================================================================================================

No port accepts a transfer while the logic behind it is in reset:

* ``req_ready`` is low while either ``rst_fe_n`` or ``rst_mc_n`` holds the request path in reset.
* ``ring_out_valid`` is low, and ``ring_in_*`` is ignored, while the ring node is in reset.
* ``ahb_hreadyout`` is low while the AHB logic is in reset and until it has reloaded the shadows, which ends at most 22 ``hclk`` cycles after ``hresetn`` rises. This departs from AHB-Lite, whose slaves drive HREADYOUT high in reset, so that a transfer waits while the block alone is in reset. Because an AHB-Lite address phase only completes while ``ahb_hready`` is high, a transfer started in the first cycle after ``hresetn`` rises waits in its address phase and is then served.
* ``dfi_cs_n_p0`` to ``dfi_cs_n_p3`` are high and ``iss_valid`` is low while ``rst_mc_n`` holds the ``clk_mc`` logic in reset.

A transfer in progress when ``hresetn`` falls may or may not take effect. In each of the ``clk_mc`` and ``clk_q`` domains, an apply takes effect as one set or not at all. If ``hresetn`` and ``rst_mc_n`` (or ``rst_q_n``) overlap, or that reset falls while the registers reload after ``hresetn``, that domain comes back with either the last applied values or the reset values, as one set, and the registers read what it uses.

Recovery after ``rst_mc_n``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The DRAM state is unknown after ``rst_mc_n``, and a write, activate or refresh issued just before the reset may still be in progress. The block therefore does the following, in ``clk_mc`` cycles, before it issues any activate:

1. Wait until the configuration copy has arrived and ``dfi_init_complete`` is high.
2. Wait max(``t_wr_pre``, ``t_ras``, ``t_rtp``, ``t_rfcsb``) cycles. This count comes from the configuration alone, so it does not depend on the cleared timers.
3. Issue PREab, then wait ``t_rp``.
4. Issue REFsb to bank 0, 1, 2 and 3 in turn, each ``t_rfcsb`` after the previous one.

The refresh interval of each bank set restarts when its REFsb of step 4 issues. At power-on the same sequence runs, since ``rst_mc_n`` is asserted then.

Request port
------------

The request port is on ``clk_fe``, on the north edge. Inputs are sampled at the rising edge of ``clk_fe``, and outputs change only after it.

======================  =====  ====  ===========================================================
Port                    Dir    Bits  Meaning
======================  =====  ====  ===========================================================
``req_valid``           in     1     A request is present in this beat
``req_write``           in     1     1 for a write, 0 for a read
``req_source``          in     6     Source (core or thread) that sent the request, 0 to 63
``req_tag``             in     10    Tag, returned unchanged on the issued-tag port
``req_addr``            in     39    64-byte line address
``req_ready``           out    1     The request path is out of reset and accepts requests
``req_credit_valid``    out    1     One credit is returned in this beat
``req_credit_bank``     out    5     Bank of the returned credit
``req_phase``           out    1     Toggles at every ``clk_fe`` rising edge
======================  =====  ====  ===========================================================

Bank mapping
~~~~~~~~~~~~

The home agent computes the bank of a request with the same fixed mapping as the block.

====================  ==========================================================
Address bits          Use
====================  ==========================================================
``req_addr[2:0]``     Bank group BG[2:0]
``req_addr[8:3]``     Column C[9:4] (C[3:0] are 0 for BL16)
``req_addr[10:9]``    Bank address BA[1:0]
``req_addr[28:11]``   Row R[17:0]
``req_addr[38:29]``   Not used, since the upstream fabric selects the channel with them
====================  ==========================================================

The bank index is 4 × BG + BA, so bank *b* is in bank group *b* / 4. Two requests are to the same line when their bank, row and column are equal. Consecutive line addresses go to consecutive bank groups, so a streaming source spreads over all eight groups.

Credits
~~~~~~~

Each bank has 16 + ``WINDOW_DEPTH`` credits, which is the capacity of its queue and window. You may send a request to bank *b* only while you hold a credit for bank *b*, and sending it uses that credit. A request sent without a credit is a protocol error and the block's behaviour is then undefined.

The block returns a credit for bank *b* when the column command (RD or WR) of a request to bank *b* has issued. Returns wait in a pending count per bank and leave at most one per ``clk_fe`` beat, in round-robin order over the banks with a pending return, so their order across banks is free. A stretched ``clk_fe`` cycle after ``div_sync`` can hold two column commands, and the pending count then keeps the second return for a later beat.

After ``req_ready`` rises, every bank's pending count starts at the full 16 + ``WINDOW_DEPTH``, so the initial credits leave through the same pending counts at one per beat (576 beats at ``WINDOW_DEPTH`` = 2, the implemented setting). The block accepts a request in every beat in which ``req_ready`` is high, so you can use the first credit as soon as it arrives, while the remaining initial credits are still being returned.

When ``req_ready`` falls, the block has cleared every queued request and its pending credits. You must then drop all credits that you hold, send nothing until ``req_ready`` is high again, and later resend every request that has not appeared on the issued-tag port. A request presented in a beat in which ``req_ready`` is low is ignored.

Issued-tag port
---------------

The issued-tag port is on ``clk_mc``, on the east edge. It reports each column command in the same ``clk_mc`` cycle in which the command is driven on DFI, so the channel data path can schedule the data burst.

=================  =====  ====  ====================================================
Port               Dir    Bits  Meaning
=================  =====  ====  ====================================================
``iss_valid``      out    1     A RD or WR command is on DFI in this cycle
``iss_write``      out    1     1 for WR, 0 for RD
``iss_tag``        out    10    Tag of the request
``iss_source``     out    6     Source of the request
=================  =====  ====  ====================================================

DFI command interface
---------------------

The DFI command interface is on ``clk_mc``, on the south edge, in 1:4 frequency ratio. Each ``clk_mc`` cycle carries four DRAM clock phases, p0 first. The block issues at most one command per ``clk_mc`` cycle and always starts it in phase p0. A two-cycle command (ACT, RD, WR) continues in p1. Phases that carry no command cycle have ``dfi_cs_n`` high and ``dfi_address`` 0.

==============================  =====  ====  ===============================================
Port                            Dir    Bits  Meaning
==============================  =====  ====  ===============================================
``dfi_address_p0`` to ``_p3``   out    14    DDR5 CA[13:0] in each phase
``dfi_cs_n_p0`` to ``_p3``      out    1     DDR5 CS_n in each phase, active low
``dfi_init_complete``           in     1     The PHY and DRAM are initialized
==============================  =====  ====  ===============================================

The encoding follows the command truth table of the JEDEC DDR5 SDRAM standard, section 4.1. CA bits not listed are 0. CS_n is low in p0 and high in p1.

=========  ===========  ===============================================================  =====================================================
Command    CA[4:0] p0   Other bits in p0                                                 p1 (two-cycle commands)
=========  ===========  ===============================================================  =====================================================
ACT        xxx00        CA[5:2] = R[3:0], CA[7:6] = BA, CA[10:8] = BG                    CA[12:0] = R[16:4], CA[13] = R[17]
RD         11101        CA[7:6] = BA, CA[10:8] = BG                                      CA[8:1] = C[10:3] (C[10] and C[3] are 0), CA[10] = 1 (no auto precharge)
WR         01101        CA[7:6] = BA, CA[10:8] = BG                                      CA[8:1] = C[10:3] (C[10] and C[3] are 0), CA[10] = 1 (no auto precharge), CA[11] = 1 (full write)
PREpb      11011        CA[7:6] = BA, CA[10:8] = BG                                      none
PREsb      01011        CA[7:6] = BA, CA[10] = 1                                         none
PREab      01011        CA[10] = 0                                                       none
REFsb      10011        CA[7:6] = BA, CA[10] = 1                                         none
=========  ===========  ===============================================================  =====================================================

CA[4:0] is written with CA[0] on the right, so ACT has CA[0] = 0 and CA[1] = 0, RD has CA[0] = 1, CA[1] = 0, CA[2] = 1, CA[3] = 1 and CA[4] = 1. PREsb precharges bank BA in all eight bank groups, and REFsb refreshes bank BA in all eight bank groups (a bank set). The block never issues REFab.

While ``dfi_init_complete`` is low, the block picks no command. If it falls during operation, the commands already picked (at most three) still appear on DFI in the next cycles, then commands stop until it rises again, and no state is lost.

DRAM timing rules
-----------------

All timing rules are counted in ``clk_mc`` cycles between the cycles in which the two commands appear on DFI. A rule "A to B is at least *t*" means that if A appears in cycle *c*, B may appear in cycle *c* + *t* at the earliest. Every figure comes from a configuration field. The reset values below are those of DDR5-7200 (CL 58, CWL 56, BL16) taken from the JEDEC DDR5 SDRAM standard, section 13 (speed bins and timing parameters), rounded up to whole ``clk_mc`` cycles. A testbench may program any values within the field widths, with every field at least 1 and ``t_ccd_s`` at least 2.

=============================================  ==========================  =================  ======
Rule                                           Scope                       Field              Reset
=============================================  ==========================  =================  ======
ACT to RD or WR                                same bank                   ``t_rcd``          15
PRE, PREsb or PREab to ACT or REFsb            each bank it closed         ``t_rp``           15
ACT to PRE, PREsb or PREab                     same bank                   ``t_ras``          29
ACT to ACT                                     same bank                   ``t_rc``           44
RD to PRE, PREsb or PREab                      same bank                   ``t_rtp``          7
WR to PRE, PREsb or PREab                      same bank                   ``t_wr_pre``       43
RD or WR to RD or WR                           any bank                    ``t_ccd_s``        2
RD to RD, WR to RD                             same bank group             ``t_ccd_l``        5
WR to WR                                       same bank group             ``t_ccd_l_wr``     18
ACT to ACT                                     any bank                    ``t_rrd_s``        2
ACT to ACT                                     same bank group             ``t_rrd_l``        5
Fifth ACT after four ACTs                      any bank                    ``t_faw``          10
WR to RD                                       any bank                    ``t_wtr_s``        19
WR to RD                                       same bank group             ``t_wtr_l``        25
RD to WR                                       any bank                    ``t_rtw``          4
REFsb to ACT                                   each bank of its bank set   ``t_rfcsb``        117
REFsb to REFsb                                 any bank set                ``t_rfcsb``        117
REFsb to ACT                                   any other bank              ``t_refsbrd``      27
=============================================  ==========================  =================  ======

The ``t_faw`` rule allows at most four ACT commands in any ``t_faw`` consecutive cycles. Where several rules bind one pair of commands, the largest applies.

Bank state rules hold as well: ACT goes only to a closed bank; RD and WR go only to an open bank whose open row is the request's row; PRE goes only to an open bank; REFsb goes only to a bank set whose eight banks are closed and have met ``t_rp``. PREsb and PREab may include closed banks.

Refresh
~~~~~~~

Each of the four bank sets (bank address BA in all eight groups) owes one REFsb per ``t_refi`` cycles. The interval of a set starts when its REFsb of the recovery sequence issues, so the four intervals are ``t_rfcsb`` apart. Each owed refresh adds one to the set's refresh debt, and a REFsb to the set removes one. A changed ``t_refi`` takes effect when the current interval of each set ends, so the interval in progress at the copy keeps its old length. ``t_refi`` must be at least 5 x ``t_rfcsb``, so that every interval leaves room for a REFsb that pays back debt.

The refresh command and its bank set are chosen one cycle ahead, by the rules below applied to the debts, bank states and timers of the cycle of the choice, and are offered in the next cycle, in which the command issues if it is still legal. A set that owes but is not urgent is chosen only in a cycle in which its REFsb is already legal. Its REFsb therefore issues one cycle after it becomes legal at the earliest, and an ACT or PRE of a request can take the cycle in which it became legal. An ACT to the chosen set in the cycle of the choice leaves the offer illegal in the next cycle, and the choice made in that next cycle passes to the next set that owes, is closed and has a legal REFsb, which is offered one cycle later. An urgent set is chosen whether or not its command is legal yet, so the PREsb or REFsb of the chosen urgent set is offered in every cycle and issues in the first cycle in which it is legal.

* While the debt of a set is at least 1 and the set's eight banks are closed, the set is chosen in each cycle in which its REFsb is legal, and the REFsb issues in the cycle after the choice if it is still legal then.
* Once the debt reaches ``refresh_urgent``, the set is urgent. The block then issues no new ACT, RD or WR to its eight banks, closes any open one with PREsb and then issues the REFsb, each offered from the cycle after its choice and issued in the first cycle in which it is legal. The other 24 banks continue.
* When several sets owe, the lowest-index urgent set is chosen. Otherwise the lowest-index set that is closed and whose REFsb is legal in the cycle of the choice is chosen.
* In a cycle in which the offered REFsb, or PREsb for refresh, is legal, it goes before every ACT and PRE of a request. A legal RD or WR goes before it, and the refresh command then issues in the next cycle, in which no column command can be legal because two column commands are at least ``t_ccd_s`` cycles apart.

The debt of a set never exceeds ``refresh_urgent`` + 1 once the debt built while ``dfi_init_complete`` was low, or before a change of the refresh fields, has been paid back, at one REFsb per ``t_rfcsb`` at most. This is within the DDR5 postponement limit as long as ``refresh_urgent`` is at most 3.

The intervals keep running while ``dfi_init_complete`` is low, and the debt of each set counts up to 63 and then saturates. Refreshes owed beyond 63 are lost. After ``dfi_init_complete`` rises, the sets are paid back lowest index first, one REFsb per ``t_rfcsb`` at most, while every set keeps owing one more per ``t_refi``. A set of higher index can therefore pass 63, and lose owed refreshes, after a hold well under 63 intervals, the sooner the closer ``t_refi`` is to 5 x ``t_rfcsb``. The block gives no hold length that is safe at every legal setting. Such holds are far longer than the postponement that DDR5 allows.

Scheduling order
----------------

The block issues one command per ``clk_mc`` cycle at most. Each bank offers the command for its best request, and the picker chooses among the banks whose command is legal in that cycle. If any RD or WR is legal, the picker issues the legal RD or WR that comes first by the key below. Otherwise it issues the legal ACT or PRE that comes first by the key, unless the refresh command offered in that cycle is legal (see Refresh). Two column commands are at least ``t_ccd_s`` cycles apart (2 or more), so no column command can be legal in the next cycle. This keeps every data-bus slot for a column command, and a column command delays an ACT or PRE by one cycle at most. The key is compared in this order:

1. Higher source rank first (see Ranking).
2. Row hit first. A request is a row hit when its bank is open on its row.
3. Older first. Within a bank, age is the order of arrival. Between banks, age is counted in steps of 16 ``clk_mc`` cycles in the window, saturating at 15 steps, so two requests within one step compare equal.
4. Lower bank index first.

The command for a request is ACT if its bank is closed, RD or WR if the bank is open on its row, and PRE if the bank is open on another row. A bank is not offered in the cycle after a command that changed its state (ACT, PRE, PREsb, REFsb, RD or WR to it), so its offer is always made from its current state.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=================================================  =======================================================================
Case                                               Outcome
=================================================  =======================================================================
Two requests to the same line, one or both writes  Their column commands issue in arrival order, whatever their ranks.
Two reads of the same line                         The order is free.
Requests to one bank, different lines              Issued by the key above, so a younger row hit can pass an older miss.
Requests to different banks                        Issued by the key above among the banks whose command is legal. An offer that has just changed takes its place in the key one cycle late.
Credit returns for different banks                 Round robin over banks with pending returns. The order is free.
Two requests with the same tag                     Both are served. The block does not check tags.
A request and a due refresh of its bank set        In a cycle in which the refresh command is offered and legal, it goes before the request's ACT or PRE. The request's ACT or PRE can take the cycle in which the refresh command first becomes legal, as stated under Refresh.
=================================================  =======================================================================

A request that has entered the block is never dropped, except by ``rst_fe_n`` or ``rst_mc_n``. A source of low rank may wait while higher-ranked sources keep its bank busy, and the block gives no bound on that wait other than the rank shuffle.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The port accepts one request per ``clk_fe`` beat, and DDR5 allows one column command per two ``clk_mc`` cycles (``t_ccd_s``), so a sustained load can reach one column access every two ``clk_mc`` cycles. The targets, measured by the testbench, are:

* ``cycles_per_column`` at most 2.0, over the sustained workload that the test plan states.
* ``idle_activate_latency`` at most 14 ``clk_mc`` cycles, from the ``clk_fe`` edge at which the request is sampled to the ``clk_mc`` cycle in which its ACT is on DFI, for a request to a closed, idle bank with reset timings met.

Ranking
-------

Every source has a 6-bit rank and a higher rank wins. The ranking rule below gives each source a rank unique among the 64 sources. After ``rst_q_n``, source *s* has rank 63 − *s*. While ``RANK_CTRL.fr_fcfs`` is in effect every source has rank 0 instead (see FR-FCFS fallback).

Counts
~~~~~~

During a quantum the block counts, per source:

================  ====  ========================================================================================
Field             Bits  Count
================  ====  ========================================================================================
``requests``      20    Column commands issued for the source
``row_hits``      20    Column commands issued for the source without an ACT of their own (the row was open)
``busy_banks``    24    Sum over samples of the number of bank windows that hold a request of the source
================  ====  ========================================================================================

In ``row_hits``, the column command of the request for which the ACT issued is the miss, and every other column command is a hit. ``busy_banks`` is sampled once per source every 64 ``clk_q`` cycles. Every field saturates at its maximum, in each node and in the ring sums. Sixteen nodes can issue at most 32 column commands per ``clk_q`` cycle between them, so the ``requests`` sum cannot saturate for a quantum of up to 32,767 ``clk_q`` cycles (about 145 us). A longer quantum can saturate the heaviest sources, which then compare equal on that field.

The 64-bit count word of a source holds ``requests`` in bits 63:44, ``row_hits`` in bits 43:24 and ``busy_banks`` in bits 23:0. A column command issued in the last 66 ``clk_q`` cycles before START reaches the node may be counted in either quantum, and is counted once, because the counts are moved over one source per ``clk_q`` cycle.

Ranking rule
~~~~~~~~~~~~

At each quantum boundary every node receives the same totals (the sums over the sixteen nodes of the last quantum's counts) and the master's cluster threshold θ (in 64ths), and computes:

1. The intensity order: source *s* precedes *t* if ``requests`` is lower, or equal with *s* < *t*.
2. The latency cluster: source *s* belongs to it if 64 × (sum of ``requests`` of *s* and every source that precedes it) ≤ θ × (sum of ``requests`` of all sources). It is a prefix of the intensity order, of length *L*.
3. Latency cluster ranks: the source at intensity position *i* (0 first) gets rank 63 − *i*.
4. For the other *n* = 64 − *L* sources (the bandwidth cluster): *b(s)* is the number of cluster members *t* with lower ``busy_banks``, or equal with *t* > *s*. *r(s)* is the number of members *t* with lower locality, or equal with *t* > *s*, where locality is LOG(``row_hits``) − LOG(``requests``). LOG(0) is 0, and for *x* > 0 LOG(*x*) is 8 × (*p* + 1) + *m*, with *p* the position of the leading one of *x* and *m* the three bits below it (zeros where *x* has fewer bits).
5. Niceness is *b(s)* − *r(s)*. The niceness position *k(s)* counts the members that are nicer, or equally nice with a lower source index.
6. Insertion shuffle: a step counter *j* starts at 0 when the ranking is applied and advances by one every ``shuffle_interval`` ``clk_q`` cycles, wrapping at *n* (0 disables the shuffle). The position of member *s* is 0 if *k(s)* = *j*, *k(s)* + 1 if *k(s)* < *j*, and *k(s)* otherwise. Its rank is 63 − *L* − position. A ranking shuffles with the ``shuffle_interval`` of the PARAM of its own quantum, at the master as at every other node, and the ``QUANTUM`` fields of a node that is not the master are not used.

So the least nice source spends *n* − 1 of every *n* shuffle steps at the bottom, and each member is lifted to the top of the cluster once per round.

FR-FCFS fallback
~~~~~~~~~~~~~~~~

``RANK_CTRL.fr_fcfs`` turns the ranking off, so that a channel whose ranking misbehaves can run plain FR-FCFS: row hit first, then oldest, then lower bank index, within the timing rules. With the bit at 0 the ranking orders the requests as described under Scheduling order.

==========================  ===========================================================================================================
Event                       Effect on the ranks in force
==========================  ===========================================================================================================
Shadow takes 1              Every rank is 0 from the ``clk_q`` edge at which the ``clk_q`` shadow takes the bit, without waiting for the
                            ring. A broken or silent ring does not delay it.
Shadow holds 1              Every rank is 0 on every ``clk_q`` cycle, shuffle steps and applied rankings included. The latency cluster,
                            the bandwidth cluster and the shuffle have no effect.
Shadow takes 0              The ranking last applied at a common apply cycle, with its current shuffle step, is in force from that
                            ``clk_q`` edge. After ``rst_q_n`` that is the reset ranking until the node's next common apply cycle.
``rst_q_n``                 The shadow is reset to 0, so the reset ranking is in force until the fresh copy arrives. With ``hclk`` at
                            4.0 ns and no AHB transfer held, the copy arrives within 16 ``clk_q`` cycles of the first ``clk_q`` edge
                            at which ``rst_q_n`` is high, and every rank is 0 again from that edge.
``hresetn`` alone           The ranks in force do not change. ``RANK_CTRL`` reloads ``fr_fcfs`` from the shadow with the other fields,
                            so it reads 1 again once ``hresetn`` has ended and the reload is done.
==========================  ===========================================================================================================

The windows take the new ranks as they take any rank change, within ``WINDOW_DEPTH`` ``clk_mc`` cycles of the ``clk_q`` edge. Event counting, both rank RAMs, the ranking computation and every ring message are the same with the bit set and clear, so the other nodes of the ring rank as before. Requests in flight keep their order within a bank, and a switch in either direction loses, duplicates or reorders no request of one source to one line and breaks no DDR5 timing rule.

Ranking ring
------------

Sixteen schedulers form a ring on ``clk_q`` on the west edge. ``ring_out_*`` of one node drives ``ring_in_*`` of the next. Each node forwards each message one ``clk_q`` cycle after it arrives, changed as stated below, so a message takes one cycle per node. All ring outputs are registered.

=======================  =====  ====  =================================================
Port                     Dir    Bits  Meaning
=======================  =====  ====  =================================================
``ring_in_valid``        in     1     A message is present
``ring_in_kind``         in     2     Message kind
``ring_in_data``         in     64    Message payload
``ring_out_valid``       out    1     A message is present
``ring_out_kind``        out    2     Message kind
``ring_out_data``        out    64    Message payload
``ring_phase``           out    1     Toggles at every ``clk_q`` rising edge
=======================  =====  ====  =================================================

============  =======  ===================================================================================================
Message       Kind     Payload
============  =======  ===================================================================================================
START         0        bits 63:60 = 1, bits 3:0 = hop count
PARAM         0        bits 63:60 = 2, bits 53:48 = θ, bits 47:32 = ``shuffle_interval``, bits 15:0 = ``quantum``
COMMIT        0        bits 63:60 = 3, bits 3:0 = hop count
SUM           1        Count word of one source (sources 0 to 63 in order)
TOTAL         2        Count word of one source (sources 0 to 63 in order)
============  =======  ===================================================================================================

One node is the master (``RANK_CTRL.master``). A quantum runs as follows:

1. Every ``quantum`` ``clk_q`` cycles the master sends START with hop count 1. Each other node forwards it with the hop count increased by one. When START passes, a node's current counts become its last-quantum counts and counting starts afresh.
2. In the 64 cycles after START the master sends 64 SUM messages carrying its own last-quantum counts. Each other node adds its own count word for that source, field by field with saturation, and forwards the sum.
3. When the 64 sums have come back, the master sends PARAM and then 64 TOTAL messages with the sums. Each other node records them and forwards them unchanged. The master does not forward messages that have gone round once.
4. When the last TOTAL has come back, the master sends COMMIT with hop count 1, which the others forward like START. A node that received COMMIT with hop count *h* applies the new ranking exactly 4096 − *h* + 1 ``clk_q`` cycles after COMMIT arrived at it, so all sixteen apply it in one common cycle, 4096 cycles after the master sent COMMIT. The shuffle counter restarts at that cycle.
5. If the TOTAL messages have not come back within ``ring_timeout`` cycles of START (a TOTAL back exactly ``ring_timeout`` cycles after START is in time), the master sends no COMMIT, and every node keeps its current ranking for another quantum.

The ranking computation takes about 3,350 ``clk_q`` cycles after COMMIT, and a new COMMIT restarts it. ``quantum`` must exceed the time from START to COMMIT by at least 4,096 ``clk_q`` cycles (at least 4,256 in a ring of sixteen), because a node's own START cancels a ranking that it has not yet applied. A ``quantum`` of 0 means 65,536.

A node that leaves reset forwards every message unchanged until it has seen a START, and takes part from that START on. Note that such a node also forwards the hop count unchanged, so the nodes after it apply that quantum's ranking one cycle late. A node that has not received the PARAM and all 64 TOTAL messages of a quantum ignores its COMMIT. A master leaving reset forwards messages like any other node until its fresh copy of the configuration arrives (within 16 ``clk_q`` cycles).

AHB-Lite registers
------------------

The registers are on ``hclk``, on the west edge. The slave supports 32-bit single transfers (``ahb_hsize`` = 2, aligned). Other sizes are treated as 32-bit. ``ahb_hresp`` is always OKAY (0). Reads of unused addresses return 0 and writes to them are ignored. Wait states are inserted as stated, so an AHB master must use ``ahb_hready``.

=======  ================  ====  ===========================================================================================
Offset   Name              Type  Fields
=======  ================  ====  ===========================================================================================
0x000    ``ID``            RO    0x5453_0001
0x004    ``CTRL``          RW    bit 0 ``apply`` (write 1 to copy every register to the shadows; reads 1 until both copies are done)
0x008    ``STATUS``        RO    bit 0 ``mc_ready`` (the ``clk_mc`` shadow is valid and recovery is done), bit 1 ``q_ready``, bits 31:16 quanta applied (wraps, cleared by ``rst_q_n``, kept through ``hresetn``)
0x010    ``TIMING0``       RW    5:0 ``t_rcd``, 13:8 ``t_rp``, 22:16 ``t_ras``, 30:24 ``t_rc``
0x014    ``TIMING1``       RW    4:0 ``t_rtp``, 14:8 ``t_wr_pre``, 19:16 ``t_ccd_s``, 23:20 ``t_ccd_l``, 29:24 ``t_ccd_l_wr``
0x018    ``TIMING2``       RW    3:0 ``t_rrd_s``, 7:4 ``t_rrd_l``, 13:8 ``t_faw``, 21:16 ``t_wtr_s``, 29:24 ``t_wtr_l``
0x01C    ``TIMING3``       RW    4:0 ``t_rtw``, 15:8 ``t_rfcsb``, 21:16 ``t_refsbrd``
0x020    ``REFRESH``       RW    13:0 ``t_refi``, 18:16 ``refresh_urgent``
0x030    ``RANK_CTRL``     RW    0 ``master``, 1 ``fr_fcfs``, 13:8 ``cluster_threshold`` (θ), 31:16 ``ring_timeout``
0x034    ``QUANTUM``       RW    15:0 ``quantum``, 31:16 ``shuffle_interval``
=======  ================  ====  ===========================================================================================

The bit ranges give the width of each field, and bits outside the fields read as 0 and ignore writes. The reset values are those in the DRAM timing table, ``t_refi`` = 3,510 (3.9 us), ``refresh_urgent`` = 2, ``RANK_CTRL`` = 0x0200_0400 and ``QUANTUM`` = 0x0400_8000.

Writes change only the AHB registers. Writing 1 to ``CTRL.apply`` copies them, as one set, into the ``clk_mc`` and ``clk_q`` shadows that the scheduler uses. While an apply is in progress, a write to any register is held with wait states until the copy is done. The ``clk_mc`` shadow is copied between two commands, so a timing rule that changes applies to pairs of commands whose second command comes after the copy. In the ``clk_q`` shadow, ``master``, ``fr_fcfs`` and ``ring_timeout`` take effect at once and ``quantum`` at the master's next START. θ and ``shuffle_interval`` go out with the next PARAM that the master sends, which is that of the quantum in progress if the copy reaches the master before it, and PARAM carries the master's ``quantum`` as it stands then.

When ``rst_mc_n`` or ``rst_q_n`` ends, that domain requests a fresh copy of the AHB registers and stays idle until it arrives, so its shadow always equals what software last wrote. ``STATUS`` shows when each domain is ready.

Scan
----

========================  =====  ====  ==============================================================
Port                      Dir    Bits  Meaning
========================  =====  ====  ==============================================================
``scan_en``               in     1     Shift enable
``test_mode``             in     1     Opens the divider gates, so every register but the AHB ones shifts on ``clk_mc``
``scan_in``               in     8     Chain inputs; chain 7 is on ``hclk``, chains 0 to 6 on ``clk_mc``
``scan_out``              out    8     Chain outputs; 0 in the RTL, driven once chains are stitched
========================  =====  ====  ==============================================================

In functional use ``scan_en`` and ``test_mode`` must be 0. Shift runs at up to 100 MHz on ``clk_mc`` and ``hclk``.

Revision
--------

Release 1.2 is the RTL of commit e80cda9. It contains ``RANK_CTRL.fr_fcfs`` of release 1.1, and the encoding of RD and WR, the refresh debt, the picker and the configuration snapshot as described above, and it is laid out again as a whole. The ports, registers and rules above describe release 1.2. A later change to the RTL, and to this document with it, needs a reason from a report, a review or a failing test, and comes with the test that shows it.
