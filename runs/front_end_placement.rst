Front-end placement in run rel1_eco
===================================

The front end has two halves with almost nothing in common. The request
path (input register, bank mapping, tail pointers and queue-write logic)
runs on ``clk_fe`` from the request pins on the north edge to the write
pins of the eight queue RAMs. The credit return (the pending count of each
of the 32 banks, the round-robin search over them, and the two slots that
collect column commands on ``clk_mc``) reads only the command encoder's
column-command register and drives only the ``req_credit_*`` ports. In the
release picture of run ``rel1_eco`` (``doc/images/placement.png``) the
request path lies along the queue RAM row, and the credit return forms
the red ``front_end`` block in the south-east corner.

What was run
------------

Everything below reads the release 1.0 database, run ``rel1_eco``
(``6_final.odb``), and changes nothing in it. You can repeat it from the
top of the repository:

.. code-block:: text

   mkdir -p build/front_end_cluster
   LAYOUT_ODB=build/flow/results/asap7/twinspot_sched/rel1_eco/6_final.odb \
     CELL_LIST=build/front_end_cluster/cells.txt \
     openroad -no_init -exit -threads 4 scripts/unit_map.tcl
   python3 scripts/unit_attribution.py build/front_end_cluster/cells.txt \
     build/front_end_cluster/unit_map.txt --summary build/front_end_cluster/unit_summary.txt
   LAYOUT_ODB=build/flow/results/asap7/twinspot_sched/rel1_eco/6_final.odb \
     CELL_LIST=build/front_end_cluster/cells.txt UNIT_MAP=build/front_end_cluster/unit_map.txt \
     OUT_DIR=build/front_end_cluster \
     openroad -no_init -exit -threads 4 scripts/front_end_cluster.tcl

The unit map came out identical to the one that ``make pictures`` drew the
release picture from. ``scripts/front_end_cluster.tcl`` splits the
``front_end`` cells of that map at the die centre, so the south-east
quarter is one part and the rest the other. For each part it counts cells,
flops and area by RTL register, follows every net through buffers and
inverters to the logic, port or macro pin at its far end, and traces the
logic cones of the part's registers back to the registers and ports that
feed them and forward to those they feed. Distances are Manhattan, between
pin centres. Routed lengths are the detailed-route lengths of the nets on
the way, summed. It writes ``report.txt`` and ``connections.txt`` under
``build/front_end_cluster/``.

The slacks quoted below are read from the timing table of the release
sign-off of ``rel1_eco`` (``func`` mode, slow corner). Nothing was timed
again.

Result
------

.. code-block:: text

   front_end_cluster: 1956 front-end cells in the south-east quarter, 1332 elsewhere
   Part cluster: 1956 cells, 251.9 um2, centre (158.4, 14.4) um
   Flops of part cluster by clock: clk_fe 198 clk_mc 12
     in  command_encoder   issue_col_bank      5    10     1.6    10.1  134.3-140.9, 16.6-17.4
     in  command_encoder   iss_valid           1    12     3.9    11.0  139.3-139.3, 20.1-20.1
     out port              req_credit_bank     5     5   110.7   115.4  163.4-172.7, 133.1-133.1

The south-east part contains exactly the credit return. 1,950 of its 1,956
cells have their centres within x 138 to 176 um and y 0 to 36 um. The
request path is the rest:

===========================  ===============================  ===============================
Item                         Credit return (south-east)       Request path (north)
===========================  ===============================  ===============================
Cells                        1,956                            1,332
Cell area                    251.9 um2                        185.0 um2
Centre of the cells          (158.4, 14.4) um                 (89.2, 125.6) um
Registers                    ``pending`` 160,                 ``tail_ptr`` 160,
                             ``search_mask`` 32,              ``request_addr`` 29,
                             ``event_*`` 12,                  ``request_tag`` 10,
                             ``req_credit_*`` 6               ``request_source`` 6, 3 others
Flops by clock               198 ``clk_fe``, 12 ``clk_mc``    208 ``clk_fe``
Other cells                  1,651 logic, 65 hold buffers,    846 logic, 188 hold buffers,
                             21 repair buffers, 9 scan        78 repair and port buffers,
                             enable buffers                   12 scan enable buffers
===========================  ===============================  ===============================

The register cones give every connection of the credit return with the
rest of the block. None of them reaches a queue RAM, a rank RAM or the
request path:

===========  ======================================  ===========  ============  =============
Direction    Far end                                 Far place    Distance      Routed wire
===========  ======================================  ===========  ============  =============
In           ``issue_col_bank``, 5 flops of the      x 134-141,   1.6-10.1 um
             command encoder                         y 17
In           ``iss_valid``, command encoder          (139, 20)    3.9-11.0 um
In           ``fe_edge``, clock generation           (140, 17)    0.7-6.4 um
In           ``mc_req_rst``, clock generation        (78, 41)     86-90 um
In           ``fe_req_rst``, clock generation        (150, 121)   102-134 um    up to 285 um
Out          ``req_credit_bank`` ports               y 133        111-115 um    113-118 um
Out          ``req_credit_valid`` port               (163, 133)   103 um        206 um
===========  ======================================  ===========  ============  =============

The ``fe_req_rst`` register stands by the request path, where it feeds 162
front-end registers against 198 in the credit return. The credit outputs
run from their flops at y 22 to 31 um to their port buffers on the north
edge.

Timing leaves a wide margin. In ``func`` mode at the slow corner the worst
setup slack of any endpoint in the credit return is 353 ps (from
``event_first_valid`` to ``pending``). The ``event_*`` slots have 667 ps
from ``iss_valid``, the ``mc_req_rst`` path 828 ps, and the six output
ports 856 ps (``req_credit_valid``) to 937 ps.

The request path has its own cones, and they fit the floorplan. It takes
the 47 ``req_*`` inputs at 2.4 to 38.6 um and drives the write pins of all
eight queue RAMs, from 3.3 um (``u_queue_g[2]``) to 143.9 um
(``u_queue_g[7]``, write data). It also drives the head pointer and fetch
logic of the queues and ``req_ready``.

Cause
-----

The credit return is connected to the rest of the block through nine
signals in and six out. Seven of the inputs (``issue_col_bank``,
``iss_valid`` and ``fe_edge``) come from registers near the south edge at
x 134 to 141 um, ``mc_req_rst`` comes from (78, 41) um, and only
``fe_req_rst`` comes from the north. The six
outputs go to north-edge pins, which the request port's budget of 1222 ps
leaves plenty of time for. No macro and no request-path register pulls on
it, so the placer puts its 1,956 cells beside the register it reads, in the
corner below the picker band. The plan's sentence that the front end sits
near the request pins holds for the request path alone.

No change is made for release 1.0.1. Every path of the credit return meets
setup by 353 ps or more, and its output ports by 856 ps or more.

Not checked
-----------

* Placement was not run again, so how strongly each of those nets pulls
  on the credit return during global placement was not measured. The
  cause above follows from the connections alone.
* The unit map gives 85% of the logic cells their unit by connectivity,
  so the border between the credit return and its neighbours is not exact.
  Some logic cells beside the ``event_*`` slots are given to
  ``bank_timing``, ``command_encoder`` or ``clock_gen``. The register cones
  do not depend on that map.
* Only ``rel1_eco`` was read. Runs ``f1``, ``f3`` and ``rel1`` were not.
* Hold slack was not read for these paths.
