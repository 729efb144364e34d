Port buffers beside their pins (trial f5)
=========================================

Finding
-------

While the clock-to-output tables of the hand-off models were read against
the flat routed block of run ``f3_eco`` (its models came out up to 45.4 ps
optimistic on outputs, ``doc/handoff.rst``), the worst output, ``scan_out[5]``,
showed where the difference comes from. Timed in OpenROAD on the routed
parasitics with the port budgets' 10 fF load:

.. code-block:: text

   Startpoint: u_window[31].u_bank_window.row[29]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_mc)
   Endpoint: scan_out[5] (output port)
        Cap     Slew    Delay     Time   Description
             41.967    0.000  203.967 ^ u_window[31].u_bank_window.row[29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     3.795   59.110   87.085  291.052 ^ u_window[31].u_bank_window.row[29]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    39.462  163.630   47.122  338.174 ^ scan_out_buffer_5/Y (BUFx3_ASAP7_75t_L)
            476.198  155.929  494.103 ^ scan_out[5] (out)

The port's buffer stood at (180.5, 98.6) um and its pin at (0.0, 3.6) um:
the block's own wire, 29.5 fF, ran from a BUFx3 to the west edge, with
156 ps of wire delay and a 476 ps transition at the pin. A scratch count on
``f3_eco``'s database, from each port to the first cell on its net:

.. code-block:: text

   ports with first cell over 20 um away: 35 of 374
   275.4 um  scan_out[5]          scan_out_buffer_5  BUFx3_ASAP7_75t_L
   256.6 um  scan_out[4]          scan_out_buffer_4  BUFx4_ASAP7_75t_R
   111.0 um  req_credit_bank[0]   output1166         BUFx2_ASAP7_75t_L
    98.5 um  iss_source[0]        output1148         BUFx2_ASAP7_75t_L
    72.9 um  ahb_hrdata[2]        output1111         BUFx2_ASAP7_75t_L

Cause: ``buffer_ports`` adds the port buffers before global placement, which
places each along its two-pin net wherever the wire length is the same, and
``flow/scan.tcl`` put each ``scan_out`` buffer at its chain's last flop.
Sign-off judges slew at cell pins and port budgets, and both passed; the
transition at the pin and the wire that the model leaves out are the top's
problem, so the block must not leave them.

Fix
---

``flow/port_buffers.tcl``, sourced by ``flow/scan.tcl`` after global
placement and the scan stitching, moves every buffer that a signal port
alone connects to beside its pin, inside the core. The placement repair that
follows buffers the long wire between the logic and the port buffer, and
detailed placement legalizes both.

Trial f5
--------

``make FLOW_VARIANT=f5 NUM_CORES=4`` with the stage targets
``orfs-do-3_3_place_gp`` to ``orfs-do-3_place.sdc``, from a copy of ``f3``'s
``3_2_place_iop.odb``:

.. code-block:: text

   [INFO FLW-0940] Moved 335 port buffers beside their pins, farthest 275.5 um (scan_out[5])
   [INFO RSZ-0034] Found 29 slew violations.
   [INFO RSZ-0038] Inserted 45 buffers in 24 nets.

against 13 slew violations and 23 buffers in ``f3``'s placement repair. After
detailed placement every port buffer stands within 4.1 um of its pin; the
two ports left farther are ``scan_en`` (69.8 um to a repair buffer of its
tree, 70.1 um in ``f3``) and ``clk_mc``, whose clock entry the tree step
builds.

Placement timing, scratch STA at the slow corner with the functional
constraints and placement parasitics, ideal clocks:

==================  ==========  ==========
Figure              f3          f5
==================  ==========  ==========
Setup WNS           -33.8 ps    -37.4 ps
Setup TNS           -131.3 ps   -146.6 ps
Worst output slack  +118.2 ps   +121.7 ps
==================  ==========  ==========

``f5``'s global placement ran on four threads against ``f3``'s twelve, and
whether the placer repeats across thread counts was not checked, so the
difference may also come from the placer. The release run ``rel1``
(commit f49d796) carries the fix; ``runs/release_1.0.rst`` has its routed
figures.

Routed result
-------------

The same scratch count on ``rel1_eco``'s routed database: every output's
driver stands within 3.9 um of its pin and every input's first cell within
4.1 um, except ``scan_en`` (69.8 um to a repair buffer of its tree, as in
``f3``) and the clock inputs (``hclk`` 15.7 um to its first tree buffer).
The hand-off models' output arcs came within 8.5 ps of the flat block at the
slow corner, from 45.4 ps on ``f3_eco`` (``doc/handoff.rst``), and detailed
routing of ``rel1`` took 7 iterations and 36 minutes against 23 and 65 in
``f3``; what share of that is the port buffers' and what the clock balance's
was not separated.
