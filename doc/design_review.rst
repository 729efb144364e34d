Design review
=============

The plan was reviewed before design work by readers who had no part in it and were given only the requirements and the plan. Each finding below was worked as a concrete case. The table gives the failing case, its severity, the fix that the design carries or the reason for none, and the test or run that shows the fix holds. Bench runs are named by their plusargs (``test=NAME``) in the testbench of ``tb/twinspot_sched_tb.sv``, and flow runs by their record in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - One source has row misses in two banks with equal keys. With a strict compare neither wins and both hang, and with a non-strict compare both win one slot.
     - serious
     - Bank index is the last key, so the pairwise matrix is a strict total order.
     - ``test=ordering`` (equal-key candidates in two banks both issue, one command per cycle); the pipeline model checks that exactly one ready bank wins.
   * - R2
     - A write and then a read to one line in one window, the read's source ranked higher, both ages saturated. The read can pass the write.
     - serious
     - An older-than matrix per window, set at load, orders entries within a bank and drives the same-line hazard check. The age count is used only between banks.
     - ``test=ordering`` (write then read of one line, read ranked higher, held past age saturation); the pipeline model.
   * - R3
     - RD to bank 0, then WR to bank 4 two cycles later meets tCCD_S, but the read and write bursts collide because there is no read-to-write timer. tCCD_L_WR and the same-bank refresh times were missing too.
     - serious
     - ``bank_timing`` carries read-to-write, write-to-read (S and L), tCCD_L_WR, tRFCsb and tREFSBRD.
     - The DDR5 protocol checker on every DFI command in every run; ``test=timing`` with a mixed stream and programmed timings; mutants.
   * - R4
     - Each node applied the new ranking as the second lap passed, 15 to 30 ``clk_q`` cycles apart, and quantum timers were local, so a node stayed out of step after ``rst_q_n``.
     - serious
     - The master's START sets every quantum boundary, and COMMIT carries a hop count so that all nodes apply the ranking at one common cycle. Policy parameters come from the master.
     - ``test=ring`` (sixteen nodes, rank flip visible in the issue order at the common cycle); ``test=reset_q`` (node rejoins at the next START).
   * - R5
     - A random-read stream needs PRE and ACT for most columns, so with one command per cycle it gets one column per three cycles.
     - minor
     - The workload of the throughput figure is stated in the test plan, with its row-hit share. The picker puts a ready column command before any ACT or PRE, which then issues in the next cycle, so row commands never take a data-bus slot.
     - ``test=workload`` prints ``cycles_per_column``.
   * - R6
     - With a 1 M cycle quantum the sixteen-node sums need 67 bits.
     - minor
     - Count fields saturate, and the plan states the longest quantum without saturation (32,767 ``clk_q`` cycles).
     - ``test=ring`` (saturated sums on the ring).
   * - R7
     - ``rst_mc_n`` alone restarted the phase counter, so the block's ``clk_fe`` rose on the wrong ``clk_mc`` edges.
     - serious
     - Only ``div_sync`` sets the phase; no reset touches the counter.
     - ``test=reset_mc`` and ``test=div_sync`` check ``req_phase`` and ``ring_phase`` against ``div_sync``.
   * - R8
     - ``rst_mc_n`` alone cleared head pointers and windows while tail pointers survived, so issued slots were issued again and window entries were lost with their credits.
     - serious
     - Either reset clears all request state in both domains, ``req_ready`` falls, and the credits are returned afresh.
     - ``test=reset_fe`` and ``test=reset_mc`` (mid-traffic, then a request on the first credit: no duplicate or lost tag, credits equal capacity).
   * - R9
     - A REFsb at *t* and ``rst_mc_n`` at *t* + 5: after release the timers were idle, an ACT came inside tRFCsb and the refresh debt was lost.
     - serious
     - After ``rst_mc_n`` the block waits out the longest operation in flight, issues PREab, waits tRP and refreshes every bank set before any activate.
     - ``test=reset_mc`` with a refresh in flight; the protocol checker keeps the DRAM state across the reset.
   * - R10
     - After ``rst_mc_n`` alone the shadows returned to defaults while the AHB registers kept the programmed timings; after ``hresetn`` alone an apply copied defaults into live shadows.
     - serious
     - A shadow domain requests a fresh copy when its reset ends and stays idle until it arrives. After ``hresetn`` the AHB registers reload from the shadows.
     - ``test=reset_mc``, ``test=reset_q`` and ``test=reset_h`` (programmed timings, readback and timings in force).
   * - R11
     - A misaligned ``div_sync`` stretches a ``clk_fe`` cycle to three ``clk_mc`` cycles, two column commands fall in one beat, and a credit is lost.
     - minor
     - A pending credit count per bank, drained one per beat.
     - ``test=div_sync`` (misaligned pulse during a column stream; credits equal capacity afterwards).
   * - R12
     - One 64-way rank lookup per entry brought the windows to about 48,000 cells, and the 384-bit vector took 8% of the track length.
     - serious
     - One lookup per bank, shared by its entries, with the rank kept in each entry; a change reaches every entry within ``WINDOW_DEPTH`` cycles.
     - First synthesis cell count by unit in ``runs/``; ``test=ring`` (rank change reaches every entry within the bound).
   * - R13
     - The size target counts placed cells, but the plan counted synthesized cells; macro hold buffers, scan hold buffers and the tree come on top.
     - serious
     - Sizes are stated in placed cells, and the queue RAMs' write masks are tied off.
     - Placed against synthesized cell count at the first placement, in ``runs/``.
   * - R14
     - The best stock-flow tree at this size is about 300 ps; gates at the root and leaves bring it to about 385 ps against 350 ps.
     - serious
     - No gate at the ``clk_mc`` root, clock wires estimated on M5, a trunk to mid-die, leaf gates only, and a trial tree on the first floorplan.
     - Trial clock tree measured by the project's insertion and skew script, in ``runs/``.
   * - R15
     - ``clk_mc`` to ``clk_q`` paths carry ``clk_q``'s 133 ps setup uncertainty, so the busy-bank sample (96 compares, a popcount and 150 um of wire) did not fit.
     - minor
     - The busy-bank sample is counted per slice on ``clk_mc`` ahead of the drain.
     - Placed timing at the slow corner, in ``runs/``.
   * - R16
     - The request port and the ring had neither their clock nor its phase at the boundary.
     - serious
     - ``req_phase`` and ``ring_phase`` toggle at every rising edge of their clocks.
     - ``test=div_sync``; port budgets in sign-off.
   * - R17
     - A same-bank precharge closes bank *b* in all eight groups, and a stale row-hit candidate in one of them issues a column to a closed bank.
     - serious
     - Every bank whose state a command changes is masked for the next cycle, including the eight banks of a PREsb or REFsb.
     - The pipeline model; ``test=refresh`` (PREsb beside row hits in the other groups).

Second review
-------------

A second reading of the plan against the requirements found the cases below. Each was worked through the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - ``rst_mc_n`` alone clears the queued requests, but nothing at the request port tells the home agent, which keeps its credits and waits for tags that never issue.
     - serious
     - ``req_ready`` falls while either reset holds the request path. The home agent then drops its credits and resends every request that has not been reported on the issued-tag port.
     - ``test=reset_mc`` (``req_ready`` falls; resent requests all issue; credits equal capacity).
   * - S2
     - After a reset the block returned every credit before it accepted a request, and the port has no other ready signal, so a request sent on an early credit was dropped.
     - serious
     - The block accepts requests whenever ``req_ready`` is high, and the initial credits leave through the pending counts while traffic runs.
     - ``test=credits`` and every reset run send a request on the first credit returned.
   * - S3
     - Row-hit reads rotating over the eight groups at bank index 0 keep one bank of set 0 within tRTP at all times, so its PREsb for refresh is never legal and refresh is postponed without limit.
     - serious
     - Once a set's refresh debt reaches ``refresh_urgent``, new ACT, RD and WR to its eight banks are masked until its REFsb has issued.
     - ``test=refresh`` (that stream; the checker bounds the refresh debt).
   * - S4
     - A write issues just before ``rst_mc_n``; after release the PREab comes before write recovery has ended. An ACT (tRAS) or REFsb (tRFCsb) just before the reset is cut short the same way.
     - serious
     - Before PREab the recovery sequence waits max(``t_wr_pre``, ``t_ras``, ``t_rtp``, ``t_rfcsb``), a count from the configuration that does not depend on the cleared timers.
     - ``test=reset_mc`` (write, activate and refresh just before the reset; the checker is not reset).
   * - S5
     - A reset asserted close to a clock edge reaches the D logic of a candidate's valid flop directly and can settle differently in the issue register and the bank state.
     - serious
     - Both assertion and release of every reset are synchronized into each domain that it clears, and every functional register uses synchronous reset.
     - ``crossings`` in sign-off (the raw resets reach only synchronizers); the reset runs assert resets away from clock edges.
   * - S6
     - The DFI budget of 720 ps leaves 358 ps from the ``clk_mc`` edge at the port, and insertion delay of about 300 ps leaves too little for the output path.
     - not applicable as stated
     - The port budgets count from the mean clock arrival at the port registers (the PHY's capture tree is balanced to it), so insertion delay does not reduce them. What remains is that the DFI registers sit near the mean arrival of ``clk_mc`` and that the tree meets 350 ps.
     - Trial clock tree measured by the insertion and skew script, and the ``clocks`` check of sign-off.

Release 1.1 review
------------------

The plan's change for release 1.1, the FR-FCFS fallback bit made as a functional ECO on release 1.0.1's routed database, was reviewed before the change was written. The run that closes each finding is recorded in ``runs/release_1.1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R18
     - The bit took effect only at a common apply cycle. With the ring broken no apply cycle comes, so the fallback never takes effect. After ``rst_q_n`` alone the node kept its reset ranking for up to two quanta while the bit read 1.
     - serious
     - The rank registers are forced from the ``clk_q`` edge at which the shadow takes the bit, without the ring, and again when the fresh copy arrives after ``rst_q_n``. The interface specification states the bound (16 ``clk_q`` cycles).
     - ``test=fr_fcfs``: ``ring_in_valid`` cut at the master; ``rst_q_n`` and ``hresetn`` each pulsed alone with the bit set and a quantum of 1,000 cycles.
   * - R19
     - Gating only the load at the apply cycle left the shuffle and the latency group running, so the first shuffle step after the switch lifted latency-group sources above the others again.
     - serious
     - The forcing sits between the rank derivation and the rank registers, so it holds on every ``clk_q`` cycle, shuffle steps included.
     - ``test=fr_fcfs`` with a shuffle interval of 1 and a non-empty latency group, checked through the issue order (the bench does not reach inside the block).
   * - R20
     - Forcing 64 six-bit ranks costs about 400 gates and a buffer tree, which might not fit among the rank engine's cells with every existing cell fixed.
     - serious
     - The patch is sized against the free sites around the rank registers before the RTL is frozen again (``eco/patch_size.tcl``). The timing ECO may size cells and add buffers but moves no existing cell.
     - The patch-size report, sign-off timing of both modes on the ECO database, and ``[frozen]``.
   * - R21
     - Two new scan registers change chain lengths, and the plan asked both for the nearest chain and for chains within one register of each other.
     - serious
     - Each new register goes into the shortest chain of its clock set, beside the register of its own clock tree that adds the least wire. The chain table is a hand-off view.
     - The scan-shift simulation through every chain of the ECO database, and the chain table written from the same chain file.
   * - R22
     - ``[frozen]`` placement counts a removed cell, so removing fillers for the new cells fails it unless excepted, and the rebuilt start database must be the released one.
     - minor
     - The fillers removed for new cells are listed as exceptions with their reason. ``make eco-base`` compares the rebuilt GDS with release 1.0.1's checksum.
     - ``[frozen]`` in the release 1.1 sign-off run, and the checksum line of ``make eco-base``.
