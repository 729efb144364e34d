Clock balance after the tree (trials f4 and f4b)
================================================

Run ``f3_eco`` passed sign-off but failed one item of the project's own clock
report: the spread of late arrivals in ``clk_mc`` at the slow corner was
95 ps on the routed parasitics, against the specification's 80 ps. The ECO's
clock skew step could only mend it on the routed database, where its
rerouting pass is not proven (``runs/eco_f3.rst``). This record covers the
fix at the cause, in the clock tree stage (``flow/clock_balance.tcl``, sourced
by ``flow/cts_post.tcl`` before timing repair).

Cause, read on run f3's tree
----------------------------

The own clock report (``scripts/clock_report.tcl``) on ``f3``'s ``4_cts.odb``,
with placement parasitics and clock wires on M5, shows the same two ends as
the routed database:

.. code-block:: text

   FAIL  clk_mc skew  102 ps, limit 80 ps
   PASS  clk_mc insertion  7997 sinks, 204 to 306 ps, mean 257 ps, limit 350 ps

* Late end: the register file clocks. ``cts_post.tcl`` gives each register
  file clock pin a copy of the nearest leaf buffer, on that buffer's input
  net. The copy drives two clock pins of 25 fF each, against a leaf buffer's
  dozen flops, and arrived 10 to 35 ps after the latest flop (queue RAM 0's
  ``rclk`` at 305.9 ps).
* Early end: the three flops of the split leaf gate ``_130272__split_3``
  (203.8 ps), 22 ps before the next sink.

Experiments on ``f3``'s ``4_cts.odb`` (scratch scripts, all copies moved at
once, arrival of each copy's register file pins):

========================================  =========================================
Change to the copies                      Effect
========================================  =========================================
Moved along the line from the leaf        within 10 ps either way; the wire to the
buffer to the pin (1/4 to all the way)    pins is not the cause
Sized up (BUFx16f, BUFx24)                up to 3 ps earlier or 8 ps later (more
                                          input load on the shared net)
Input one level up, copy beside the       9 to 45 ps earlier on clk_mc (tap C);
leaf buffer                               but the clk_fe tree is shallow, and its
                                          longer upper net delayed the
                                          ``tail_ptr`` flops by 22 ps
Input one level up, copy beside the       most copies 20 to 40 ps earlier, no
upper driver                              other sink moved (tap B); queue RAM 0
                                          still 297 ps, 88 um from that driver
========================================  =========================================

The fix
-------

``balance_register_file_copies`` tries four taps for every copy, all copies
on one tap at a time, each on one estimate of the parasitics:

* A: as made (input on the leaf buffer's input net, beside the leaf buffer);
* B: input on the upper net (the leaf buffer driver's input), beside that
  driver;
* C: input on the upper net, beside the leaf buffer (only within 30 um of the
  driver);
* D: B with a repeater of the same cell beside the register file, so that the
  long wire drives one input instead of 50 fF: two stages from the upper net,
  as its registers have.

A copy takes the tap inside the window of its clock's registers (the latest
register and ``CTS_SKEW_AIM`` below it) nearest their mean, or else the tap
nearest the window. ``slow_early_drivers`` then takes every leaf driver whose
sinks all arrive more than ``CTS_SKEW_AIM`` (60 ps) before the clock's latest
sink, and slows it by its Vt twin of the same outline (three rounds), then by
a ``BUFx2_ASAP7_75t_R`` beside it (two rounds). A change that would make its
sinks the latest is undone. ``detailed_placement`` then legalizes the moved
and new cells, and timing repair runs against the balanced tree.

Trials
------

Both trials start from a copy of ``f3``'s placement (``3_place.odb``, which the
clean flow repeats: the same copies were made, 44.6 um for queue RAM 0) and
run ``make FLOW_VARIANT=<trial> orfs-do-cts``.

``f4`` (``NUM_CORES=8``), first rule: each copy on the tap nearest its
registers' mean, taps A to C. Queue RAM 0 stayed at 308.4 ps (tap B), and the
slowing step matched everything else to it:

.. code-block:: text

   [INFO FLW-0963] clk_mc spread on placement parasitics: 100.9 ps before, 60.1 ps after (aim 60 ps), 248.3 to 308.4 ps; 577 Vt swaps, 27 delay buffers

That moved half the ``clk_mc`` tree for one register file, so the rule was
changed to the window, and tap D was added.

``f4b`` (``NUM_CORES=6``), the committed code (commit 7fe619a). Thirteen copies
took tap D, three tap B, four stayed on tap A:

.. code-block:: text

   [INFO FLW-0960] clkbuf_regfile_0 of clk_mc: tap D (A 314.2, B 308.4, D 286.4 ps; window 218.9 to 278.9 ps, register mean 260.9 ps)
   [INFO FLW-0961] clk_mc: slowed _130272__split_3 from ICGx2_ASAP7_75t_SL to ICGx2_ASAP7_75t_L
   [INFO FLW-0961] clk_mc: slowed _130272__split_3 from ICGx2_ASAP7_75t_L to ICGx2_ASAP7_75t_R
   [INFO FLW-0962] clk_mc: delay buffer clkdelay__130272__split_3 (BUFx2_ASAP7_75t_R) before 3 sinks of _130272__split_3_clock
   [INFO FLW-0963] clk_mc spread on placement parasitics: 79.0 ps before, 56.3 ps after (aim 60 ps), 230.1 to 286.4 ps; 2 Vt swaps, 1 delay buffers
   [INFO FLW-0963] clk_fe spread on placement parasitics: 51.8 ps before, 51.8 ps after (aim 60 ps), 227.5 to 279.3 ps; 0 Vt swaps, 0 delay buffers
   [INFO FLW-0963] clk_q spread on placement parasitics: 53.6 ps before, 53.6 ps after (aim 60 ps), 240.9 to 294.5 ps; 0 Vt swaps, 0 delay buffers
   [INFO FLW-0963] hclk spread on placement parasitics: 24.9 ps before, 24.9 ps after (aim 60 ps), 138.0 to 162.9 ps; 0 Vt swaps, 0 delay buffers

The own clock report on each trial's ``4_cts.odb`` (placement parasitics), against
``f3``'s:

=====================  ==============  ==============  ==============
Item                   f3              f4              f4b
=====================  ==============  ==============  ==============
clk_mc skew            102 ps (FAIL)   53 ps           55 ps
clk_mc insertion       204 to 306 ps   244 to 297 ps   226 to 281 ps
clk_fe skew            76 ps           50 ps           50 ps
clk_q skew             55 ps           55 ps           53 ps
hclk skew              24 ps           24 ps           24 ps
Crossing skew, worst   36 ps           30 ps           29 ps
Hold buffers (repair)  4,726           4,580           4,537
Stage time             8 min 14 s      14 min 15 s     12 min 53 s
                       (12 threads)    (8 threads)     (6 threads)
=====================  ==============  ==============  ==============

The balance takes about four minutes of the stage: five estimates of the
parasitics for the taps and one for each round of the slowing step.

The routed result of the fix is the release run ``rel1``: a clean checkout
of commit f49d796, which adds the port buffer placement of
``runs/port_buffers.rst`` to this commit's flow, built with ``make signoff
FLOW_VARIANT=rel1 NUM_CORES=12 RELEASE=1 RECORD=1``. Its figures are in
``runs/release_1.0.rst``.
