Release 1.1 functional ECO
==========================

These files made release 1.1, the ``RANK_CTRL.fr_fcfs`` bit, as a functional ECO on the routed database of release 1.0.1. They run at commit 5328439, where ``rtl/`` and ``tb/`` still hold release 1.0.1 and ``make signoff NUM_CORES=12`` rebuilds the base, applies the patches to a copy, places and routes the change and signs it off with ``signoff/twinspot_sched_eco.toml`` (kept here as ``eco/twinspot_sched_eco.toml``). The run record is ``runs/release_1.1.rst``.

From release 1.2 the change is part of ``rtl/``, ``tb/`` and ``design.json``, and the block is laid out again by the flow, so the make targets of the ECO are gone and nothing in the build or in CI reads this folder.
