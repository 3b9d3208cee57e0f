=====================
dpin_adapter flow runs
=====================

1. Runs
=======

Every run below used flow files that were not yet committed. Timing is at
the slow corner for setup and the fast corner for hold, on placement
parasitics with ideal clocks. Routing has not been run, so there is no DRC
count. Overflow is the global placer's routing estimate.

========= ============= ================ ========= ====== ======== ========= ===== ========== ======
Run       Commit        Stage reached    WNS (ps)  TNS    Hold     Overflow  DRC   Area (um2) Cells
========= ============= ================ ========= ====== ======== ========= ===== ========== ======
synth-1   uncommitted   1_synth          n/a       n/a    n/a      n/a       n/a   5,133      39,860
place-1   uncommitted   3_1 (GPL-0301)   n/a       n/a    n/a      n/a       n/a   n/a        n/a
place-2   uncommitted   3_1 (GPL-0301)   n/a       n/a    n/a      n/a       n/a   n/a        n/a
place-3   uncommitted   3_5 (DPL-0033)   n/a       n/a    n/a      n/a       n/a   n/a        n/a
place-4   uncommitted   3_5, gate failed +102.2    0      n/a      n/a       n/a   5,293      41,547
place-5   uncommitted   3_5, gate failed +164.8    0      -12.6    1.75%     n/a   5,281      36,655
========= ============= ================ ========= ====== ======== ========= ===== ========== ======

Cells of synth-1 are all standard cells of the netlist. Cells of place-4
include taps and end caps, and those of place-5 exclude them (4,730).

2. Records
==========

The runs that decided something are described in these records:

* ``synth_streams.rst``: cells by unit and by stream count (synth-1).
* ``place_regions.rst``: why the flow places no unit regions (place-1 to 3).
* ``place_gate.rst``: the place gate's first findings and their fixes (place-3 and place-4).
* ``place_final.rst``: the placed block, its timing and what is not checked (place-5).
* ``check_place_cases.rst``: the two bad cases that ``check_place`` must reject.

The layout of place-5 is in ``placed.png``.
