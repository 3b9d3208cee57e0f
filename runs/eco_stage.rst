===========================================
Timing ECO on the routed block (run eco6)
===========================================

1. Stage
========

The stage ``eco`` runs between ``route`` and ``final``. The route stage
ends at ``5_3_fillcell.odb``, and the ECO writes ``5_route.odb`` and its
SDC, which the final stage reads as before. Each session has one corner
loaded, as after the tree. The sessions run in the order below.

=========================== ====== ====== ===================================
Session                     Mode   Corner Repair
=========================== ====== ====== ===================================
``5_4_eco_shift_slow``      shift  SS     hold
``5_5_eco_shift_fast``      shift  FF     hold
``5_6_eco_func_fast``       func   FF     hold
``5_7_eco_func_slow``       func   SS     hold, slew and capacitance, setup
``5_8_eco_route``           none   none   detailed route, fill
=========================== ====== ====== ===================================

A repair session (``eco.tcl``) extracts the database with the kit's rules,
as the final stage does, and reads the SDC a second time once the SPEF is
in. When nothing misses, it writes the database unchanged. Otherwise it
removes the fillers, locks every placed cell, repairs inside an incremental
global route, and legalizes with only new and resized cells free. Each net
whose pins or cells changed loses its wires, and the end of the incremental
global route gives it new guides. Hold is repaired with 10 ps in hand,
because the new nets are timed as pin loads until the final stage.

The route session (``eco_route.tcl``) counts the signal nets without wires.
If there are none, it does not route, and the database is only filled
again where a session took the fillers out. If any net was rebuilt, the
session destroys the wires of every signal net, keeps the guides of all of
them and the power nets' special wires, and runs ``detailed_route`` on the
whole block with the route stage's own options (``OR_SEED``, ``OR_K``,
``VIA_IN_PIN_*``, ``DISABLE_VIA_GEN``, ``REPAIR_PDN_VIA_LAYER``,
``DETAILED_ROUTE_END_ITERATION`` or ``DETAILED_ROUTE_ARGS``). It then runs
``check_antennas``, ``filler_placement`` with the platform's
``FILL_CELLS`` and ``global_connect``. The session stops on a signal net
without guides, on unrouted nets and on any marker in ``5_eco_drc.rpt``.

2. Earlier failures
===================

The first ECO script (full-5, *Shift-mode hold at the scan inputs*,
section 3) destroyed the wires of the 46 nets it had rebuilt and kept the
wires and guides of every other net. The router read the guides of all
nets, assigned tracks for the whole block, and reported 1,796,411
violations at the end of the first iteration. It then reported a
connectivity break on 8,294 nets and stopped with a segmentation fault.

The next version of ``eco_route.tcl`` cleared the guides of every net that
kept its wires, so that the router would take only the 53 rebuilt nets. It
did read only 356 guides, yet the first iteration showed 683,341
violations at 30%, with markers on M2 and M3 of nets that were not rebuilt
(``net6025``, ``net6253``). The run was stopped.

Both runs kept the routed wires of the untouched nets, and both reached
about the same count at 30% of the first iteration, against a few thousand
in a route from guides alone:

============================================= ======== =================
Run                                           Guides   Violations at 30%
============================================= ======== =================
full-6, first detailed route                  543,274  3,630
first ECO, all guides and kept wires (full-5) 546,268  699,181
guides cleared on kept nets (eco6)            356      683,341
every wire destroyed, all guides (eco6)       596,257  3,700
============================================= ======== =================

The markers therefore come from the kept wires as the router reads them
back, whether or not those nets have guides. The rule that the router finds
broken on them was not identified. Routing the rebuilt nets together with
the neighbours that report DRT-1231 was not tried, because it keeps the
same wires. The stage now routes every signal net again from its guides.

3. Results
==========

The stage was run on a copy of run full-6's routed database
(``5_3_fillcell.odb``) with the current SDCs, where ``scan_in`` has a
functional input delay of 0 and the AXI inputs a hold budget of -80 ps
(``make -o route eco VARIANT=eco6 NUM_CORES=4``). The copy's
``5_1_grt.sdc`` was written again from the current SDC, because the stock
final report reads it. Slack before repair is read on the extracted
database of each session. Slack after repair is read before the rebuilt
nets are routed.

The repair sessions gave the following slacks.

====================== =========== =========== ========== ===================
Session                Check       Before (ps) After (ps) Change
====================== =========== =========== ========== ===================
shift, SS              hold WNS    -56.4       +17.7      16 cells, 32 nets
shift, FF              hold WNS    +5.2        +5.2       none
func, FF               hold WNS    -57.4       +10.0      562 buffers, 1,124 nets
func, SS               setup WNS   +29.3       +29.3      none
func, SS               hold WNS    +35.3       +35.3      none
====================== =========== =========== ========== ===================

The shift-mode miss at SS is the one sign-off found on full-6 (-56.394 ps,
``scan_in[11]`` to ``u_packetizer/beat_data[13]$_SDFF_PP0_/SI``). The
functional setup miss behind the scan-input hold buffers (-78.6 ps in the
earlier eco6 run) is gone with the new ``scan_in`` budget. The functional
hold misses at FF come from the new SDC (307 endpoints). The worst are AXI
inputs against the -80 ps budget and PHY inputs timed against the
``rx_clk`` pin:

.. code-block:: text

   axi_wdata[10] to u_axi_slave/reg_write_data[10]$_SDFFE_PP0P_/D   -57.4 ps
   rx_data[258] to g_lane[3].u_lane_frontend/in_payload[58]$_SDFF_PP0_/D   -40.4 ps

The route session found 56,980 signal nets, 1,161 of them rebuilt, and
routed them all. The router converged like the block's first route, as
shown below.

================================ ===================== =====================
Figure                           full-6 route          eco6 ECO route
================================ ===================== =====================
threads                          8                     4
violations after iteration 0     21,197                21,330
iterations to 0 violations       7                     8
final violations                 0                     0
wire length                      339,177 um            344,217 um
vias                             593,815               599,158
fillers placed                   68,772                68,473
================================ ===================== =====================

``design_is_routed`` passed, ``check_antennas`` found 0 net and 0 pin
violations, and ``check_placement`` passed after fill:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   eco route: 0 DRC markers
   [INFO DPL-0001] Placed 68473 filler instances.

The final stage and GDS ran on the result (``make -o route final gds
VARIANT=eco6 NUM_CORES=4``). Functional slack after extraction is given
below, against full-6, whose final report read the SDC of its own commit.

============= ============ ============
Check         full-6 (ps)  eco6 (ps)
============= ============ ============
SS setup WNS  +29.3        +30.2
SS hold WNS   +35.3        +36.0
FF setup WNS  +210.8       +214.8
FF hold WNS   +5.2         +10.0
============= ============ ============

No slew, capacitance or fanout limit is broken at either corner.

Sign-off's slack and routing checks were run on the eco6 results
(``signoff run signoff/dpin_adapter.toml --only slack,routing -D
results=...``). Every timing item passed in both modes at all three
corners, and the routing check found no open, short or rule violation
among 57,024 signal nets. The worst slacks over all late checks (setup,
output setup, recovery) and all early checks (hold, output hold) are
listed below.

====== ====== =============== ==============
Mode   Corner Late (ps)       Early (ps)
====== ====== =============== ==============
func   SS     +30.2           +36.0
func   TT     +182.3          +22.4
func   FF     +221.8          +10.0
shift  SS     +789.3          +19.2
shift  TT     +836.7          +15.6
shift  FF     +859.0          +6.2
====== ====== =============== ==============

The shift-mode hold of the scan inputs now reads +25.2 ps at SS
(``scan_in[8]``) and +15.6 ps at TT. The only failed item is the pending
row for ``hold/shift/*``, which now matches nothing:

.. code-block:: text

   fail pending/hold/shift/*: nothing fails under the pending row dpin_adapter:slack:hold/shift/*: remove the row
   PASS  routing      6 of 6 items passed, 253 s

The steps took the times below on four threads.

================================ ==========
Step                             Minutes
================================ ==========
four repair sessions             4.7
pin access                       4.9
detailed route                   37.9
``check_antennas``               0.5
reading, fill and writing        0.2
final stage and GDS              6.4
sign-off, slack and routing      4.3
================================ ==========

The stage was run once more on the routed result of eco6, copied in as
``5_3_fillcell.odb`` of a scratch variant. Every session found nothing to
repair, with the slacks that sign-off reports (hold +19.2 ps in shift mode
at SS, +6.2 ps at FF, +10.0 ps in functional mode at FF). The route session
found no rebuilt net and did not route, and ``filler_placement`` placed no
cell. The stage took 4.8 minutes.

4. Extraction damages the wires
===============================

The first full run with the stage, full-7, found nothing to repair in any
session, and its sign-off then failed routing, DRC and LVS: 15,654 M2 area
faults, 11,318 V1 enclosure faults and 146 shapes of the database missing
from the GDS, on a route that had ended with 0 markers. Each session had
written back the database it had extracted. OpenRCX rewrites the wires as
it extracts them, merging segments and dropping the router's patches. A
DEF written after ``extract_parasitics`` on full-7's routed database holds
565 patches and 144,440 segments, against 93,396 and 1,172,391 before.

The same damage explains why every earlier attempt that kept the routed
wires of untouched nets drew hundreds of thousands of markers, and why the
full reroute worked. A session that repairs nothing now passes its input
on as a file copy. A session that repairs marks the block, and the route
session then routes every signal net again, whether or not a net was
rebuilt. The sessions after a repair still extract the merged wires, which
changes their resistance and capacitance little, but their figures are not
those of a fresh route.

5. Unchecked
============

Only the slack and routing checks of sign-off were run. The DRC, LVS and
antenna decks, and the rest of the full run, were not run on eco6. The
incremental route of the rebuilt nets with their DRT-1231 neighbours was
not tried.
