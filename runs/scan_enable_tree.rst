scan_en buffer tree
===================

Run ``f1a`` was the first start of the full pass (commit e789b78), with
``scan_en`` left free in the flow's reading of the functional SDC so that the
flow would buffer it and repair hold on the scan paths. Until then the SDC held
``scan_en`` at 0 in the flow too, and run ``r1`` had reached global route with
``scan_en`` driving 10,888 pins on one unbuffered net.

In ``f1a`` the port buffer took the whole net, and the first repair inside
timing-driven global placement stopped making progress:

::

  [INFO RSZ-0027] Inserted 167 BUFx2_ASAP7_75t_L input buffers.
  [INFO GPL-0101]    Iter: 277, overflow: 0.633, keep resizer changes at: 1, HPWL: 319927802
  Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
          0 |     +0.0% |       0 |       0 |             0 |     65874

It stood at that line for 18 minutes on one thread. A stack trace of the
process showed ``rsz::RepairDesign::repairNet`` rebuilding the parasitics of
one net through ``stt::SteinerTreeBuilder::makeSteinerTree`` and
``pdr::primDijkstra``, which is quadratic in the pin count, after every buffer
that it placed on the 10,704-load net. The run was stopped.

Fix
---

The scan flops' SE pins now stay open from the swap at the floorplan until
global placement has placed every flop. ``flow/scan.tcl`` then builds the
``scan_en`` tree by location, before it stitches the chains: sinks are halved
along the longer side until each group has at most 24 loads within 30 um of
half-perimeter, each group gets a BUFx4 at its centroid, and the buffers are
grouped again by 16 until at most 16 remain on the port. The leaf clock gates'
test enables join the tree in place of their tie cells, which are removed.

=====================================  ==============  ================
Figure                                 Run ``f1a``     Tree (tested on
                                                       ``f1a``'s places)
=====================================  ==============  ================
Loads on the largest ``scan_en`` net   10,704 + 182    24
Buffers in the tree                    1 (port)        570 in 3 levels
Time to build                          stalled         8 s
=====================================  ==============  ================

The repair after the tree, in ``3_4_place_resized``, then sees nets of at most
24 pins and sizes the buffers for slew and capacitance. The tree was built on
``3_2_place_iop.odb`` of run ``f1a`` to measure it; the full pass ``f1``
builds it in the flow.
