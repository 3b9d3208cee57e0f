===================================
dpin_adapter sign-off, both modes
===================================

1. Runs
=======

Two full runs of ``signoff run signoff/dpin_adapter.toml`` were made. The
trial run judged full-2 from a copy of its results (``-D results=...``),
while full-3 was being built. The recorded run judges full-3 through
``make signoff-adapter`` and writes to ``build/signoff/dpin_adapter_full``.

2. Trial on full-2
==================

Full-2 was built from the RTL of commit 906d55f, which the bench and the
RTL check no longer match, so its ``gatesim`` and ``rtl`` failures say
nothing about the layout. The verdict and the failures that concern the
flow are below.

.. code-block:: text

   SIGNOFF FAIL dpin_adapter (not signed off): 22 passed; failed: gatesim, rtl, structure, ir, slack, electrical, record
   fail hold/func/FF: -0.004384 ns, g_stream[2].u_accumulator/line_data[14]$_SDFFE_PP0P_/QN to g_stream[2].u_stream_buffer/g_half[0].u_sram/u_macro/wdata_in[14]; 14 of 14076 endpoints miss
   fail hold/shift/SS: -0.10408 ns, u_rx_fifo/request_flag$_SDFFE_PP1P_/QN to u_rx_fifo/u_request_sync/u_stage1/D; 381 of 14116 endpoints miss
   fail output_hold/shift/SS: -0.000839 ns, u_axi_slave/axi_rdata[30]$_SDFFE_PP0P_/QN to axi_rdata[30]; 10 of 193 endpoints miss
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
   fail constant_output: 2 constant outputs not listed under [[allow]]: axi_bresp[0], axi_rresp[0]
   fail unread_input: 24 unread inputs not listed under [[allow]]: axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1], axi_wdata[12] and 19 more
   drop/VDD | 3.5061 % (at most 0.8), 24.5 mV at u_rx_fifo/g_lane[3].u_sram/u_macro (39.712, 16.08)
   run | runs/signoff.csv has no row for dpin_adapter: run once with --record, and commit it

The hold and port-buffer failures were faults of the flow and are corrected
in full-3 (``route_full.rst``). The unread inputs and constant outputs are
the AXI slave's by design: addresses are word aligned, no register field
lies above bit 11 of the write data, and the slave answers OKAY or SLVERR
only. They are listed under ``[[allow]]`` with those reasons. Clocks,
constraints, exceptions, crossings, equivalence, routing, DRC, LVS and
power passed.

3. Recorded run on full-3
=========================

Full-3 is built from commit 620c1c6. The run was made with the rows of
``signoff/pending`` still empty, so its verdict is FAIL. Every failure now
has a row there, with its figure.

.. code-block:: text

   SIGNOFF FAIL dpin_adapter (not signed off): 22 passed; failed: bench, gatesim, rtl, ir, slack, electrical, record
   fail clock/scan_clk: period_ns is null; the runs applied 10.0 ns
   fail final/test=workload: fails from seed2: BENCH ERROR at 104.673 ns: copy 0: IRQ after reset reads 00000100, expected 00000000
   registers | 1108 of 7242 registers' next states differ from the RTL
   fail drop/VDD: 4.0777 % (at most 0.8), 28.5 mV at g_stream[1].u_stream_buffer/g_half[0].u_sram/u_macro (120.28, 87.696)
   fail hold/shift/SS: -0.052103 ns, scan_in[13] to u_transport_port/skid_head[60]$_SDFFE_PP0P_/SI; 16 of 15780 endpoints miss
   fail output_hold/shift/SS: -0.013303 ns, u_axi_slave/axi_rdata[28]$_SDFFE_PP0P_/QN to axi_rdata[28]; 25 of 197 endpoints miss
   fail slew/func/SS: 54 pins over; worst u_rx_fifo/_2621_/A1 0.3481 ns (at most 0.32)
   run | runs/signoff.csv has no row for dpin_adapter: run once with --record, and commit it

The main figures are given below.

=================================== ==========================
Figure                              Full-3
=================================== ==========================
setup slack, func, SS               +12.8 ps
hold slack, func, FF                +10.6 ps
hold slack, shift, SS               -52.1 ps
clock latency / skew / port skew    362 / 307 / 151 ps
clock pin slew, TT                  48.1 ps
power / IR drop                     115.5 mW / 4.08%
placed cells / cell area            54,896 / 7,446 um2
router markers, DRC, LVS            0, pass, pass
=================================== ==========================

The functional timing passes at every corner, and so do clocks,
constraints, exceptions, crossings, equivalence, structure, routing, DRC,
LVS, power, coverage, mutants and the goals (16 bytes per cycle in and
out). Of the failures, the shift-mode hold misses and the slew misses are
the layout's own and need an ECO on the routed database. The IR drop needs
a denser grid over the SRAMs, which changes the floorplan. The bench's
``scan_clk`` period belongs in ``designs/dpin_adapter.json``. The
``gatesim`` failure of the final netlist from one random start and the
``rtl`` difference were not explained. Equivalence of the final netlist
with the synthesized one passes, which places the ``rtl`` difference
before the back end.

4. Not run on full-3
====================

A run of full-3 with the pending rows in place was not made, and its
figures were not recorded.

5. Trial on full-5
==================

Run full-5 (commit 8e890d3) was judged in full with ``--out`` of its own.
Its verdict was FAIL with 23 checks passed. The slew misses and the
shift-mode output hold misses of full-3 were gone, so their pending rows
failed as empty. The drop fell from 4.08% to 1.55% (``power_grid.rst``).
The gate simulation failed from a new random start (seed 1), which led to
the joint-reset fault of ``gatesim_reset.rst``. The scan-input hold misses
stayed (``shift_hold.rst``).

6. Recorded runs on full-6
==========================

Full-6 is built from commit 9c9f801. Its first full run, with ``--record``,
ended as below. The row for the shift-mode hold was written during the run
and was not yet in ``signoff/pending`` when it started.

.. code-block:: text

   SIGNOFF FAIL dpin_adapter (not signed off): 25 passed; failed: slack; open: rtl, ir
   fail hold/shift/SS: -0.056394 ns (at least 0), scan_in[11] to u_packetizer/beat_data[13]$_SDFF_PP0_/SI; 16 of 15784 endpoints miss
   fail drop/VDD: 1.549 % (at most 0.8), 10.8 mV at g_stream[0].u_stream_buffer/g_half[0].u_sram/u_macro (75.298, 87.696)
   fail drop/VSS: 1.6207 % (at most 0.8), 11.3 mV at g_stream[0].u_stream_buffer/g_half[0].u_sram/u_macro (75.298, 87.696)

The gate simulation passes all 20 runs now, from three random starts and
from all ones. The figures are given below.

=================================== ================ ================
Figure                              Full-3           Full-6
=================================== ================ ================
setup slack, func, SS               +12.8 ps         +26.8 ps
hold slack, func, FF                +10.6 ps         +5.2 ps
hold slack, shift, SS               -52.1 ps         -56.4 ps
slew over the limit                 54 pins          none
clock latency / skew / port skew    362 / 307 / 151  348 / 306 / 145 ps
clock pin slew, TT                  48.1 ps          57.3 ps
power / IR drop                     115.5 mW / 4.08% 115.5 mW / 1.62%
placed cells / cell area            54,896 / 7,446   55,120 / 7,458 um2
router markers, DRC, LVS            0, pass, pass    0, pass, pass
gate simulation                     1 start failed   20 of 20 pass
line / branch coverage              99.5% / 98.8%    99.5% / 98.8%
mutants, all / control              93.3% / 85%      96.7% / 90%
=================================== ================ ================

A second full run of full-6 with every row in place, and ``--record``
again, gave the same figures and the verdict below. Its ``report.json`` is
the one that the top's ``levels`` check reads.

.. code-block:: text

   SIGNOFF OPEN dpin_adapter (not signed off): 25 passed; open: rtl, ir, slack

7. Top level, pair-3
====================

The top was built on views of full-6 (``pair_full.rst``) and judged in
full with ``--record``:

.. code-block:: text

   SIGNOFF FAIL dpin_pair (not signed off): 24 passed; failed: gatesim, ir, clocks, electrical, levels
   fail slew/func/SS: 1 pins over; worst a1_cfg_phase$_SDFF_PP0_/SE 0.3907 ns (at most 0.32)
   fail slew/func/TT: 123.47 ps (at most 60), a1_cfg_phase$_SDFF_PP0_/CLK; 2 of 547 pins over
   fail synth/test=workload: fails from seed2, seed3: %Error: packetizer.sv:398: Assertion failed
   fail drop/VDD: 4.0747 % (at most 1.7), 28.5 mV at u_adapter0 (112.14, 179.079)
   fail dpin_adapter: build/signoff/dpin_adapter_full/report.json says FAIL

Setup (+18.0 ps at SS) and hold (+16.7 ps at FF) pass in both modes on
the copies' Liberty views, as do crossings, equivalence, the RTL
comparison, routing, DRC and LVS. The drop was judged again with five
source points a bump (``pair_full.rst``), and the whole top was then run
again in full with ``--record`` after the block's second run:

.. code-block:: text

   SIGNOFF OPEN dpin_pair (not signed off): 25 passed; open: gatesim, clocks, electrical, levels
   fail dpin_adapter: build/signoff/dpin_adapter_full/report.json says OPEN [open: listed at the block's level]

Every remaining failure at both levels has its row in ``signoff/pending``.

8. Runs full-7 and pair-4
=========================

Full-7 is the block built from commit 98bcfe1's flow files with the grid,
budget, clock-tree, synthesis and ECO changes of that day, on 8 threads in
the working tree. Pair-4 is the top with the fences of ``pair_regions.rst``
on full-7's hand-off views. Both were judged in full:

.. code-block:: text

   SIGNOFF FAIL dpin_adapter (not signed off): 25 passed; failed: routing, drc, lvs, record
   fail gds/wires: 146 wires, vias or pins of the database are missing from the GDS
   fail rules/Min_Area/M2: 15654 in .../routing/violations.txt
   SIGNOFF FAIL dpin_pair (not signed off): 27 passed; failed: drc, levels, record

The route itself had ended with 0 markers. The ECO stage found nothing to
repair, and each of its sessions wrote back the database it had extracted.
OpenRCX rewrites the wires as it extracts them, so the router's patches
were lost (``eco_stage.rst``, section 4). The top's DRC faults all lie
inside the copies. Every other check passed at both levels, among them the
items that stood open after full-6 and pair-3, as listed below.

=================================== ================== ==================
Item                                full-6 / pair-3    full-7 / pair-4
=================================== ================== ==================
block IR drop, VDD / VSS            1.55% / 1.62%      1.03% (worst rail)
block RTL comparison                1,108 unmatched    pass
block shift hold, SS                -56.4 ps           +16.4 ps
block setup SS / hold FF            +26.8 / +5.2 ps    +75.5 / +5.2 ps
top slew, SE pin / clock pin TT     391 / 123.5 ps     pass / pass
top gate simulation                 0 of 20            20 of 20
top setup SS / hold FF              +18.0 / +16.7 ps   +24.9 / +21.9 ps
top IR drop                         0.93%              0.73%
=================================== ================== ==================

The block's worst hold (+5.2 ps) is an ``axi_rdata`` output in shift mode
at FF, under the 10 ps that shift endpoints must keep. The shift sessions
after the tree now repair to 30 ps. The record figures of both runs were
written to ``signoff.csv`` from their reports, and the next run was made
from a clean checkout (section 9).

9. Runs full-8 and pair-5
=========================

Full-8 and pair-5 were built by one ``make -k -j3 signoff`` in a clean
checkout of commit d57aec7 (``make_signoff.rst``). The block's sign-off ran
inside it, and the top's sign-off and flat timing were run by hand in the
same checkout afterwards, because make stops the top's sign-off when the
block's fails:

.. code-block:: text

   SIGNOFF FAIL dpin_adapter (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   fail cell_area_um2: 7841.2, recorded as 7523.3 (within 150)
   fail setup_slack_ns: 0.01085, recorded as 0.075463 (within 0.0189)
   SIGNOFF FAIL dpin_pair (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
   fail dpin_adapter: build/signoff/dpin_adapter_full/report.json says FAIL
   flat timing: pass (summary in build/flat_timing/summary.txt)

The main figures of both runs are listed below.

=================================== ================== ==================
Item                                full-8             pair-5
=================================== ================== ==================
setup, SS / hold, FF (func)         +10.9 / +20.3 ps   +43.5 / +23.5 ps
hold in shift, SS / FF              +37.8 / +20.3 ps   passes
IR drop, VDD / VSS                  0.94% / 1.03%      0.73% / 0.61%
routing, DRC, LVS                   0 markers, pass    0 markers, pass
gate simulation                     20 of 20           20 of 20
RTL comparison, equivalence         pass               pass
line / branch coverage              99.5% / 98.8%      99.5% / 98.8%
mutants, all / control              96.7% / 90%        93.3% / 100%
cells placed                        58,628             5,429
power in the workload               115.8 mW           233.3 mW
=================================== ================== ==================

Flat timing of the two passed in both modes at SS and FF with no
unconstrained endpoint: worst setup +10.8 ps and hold +20.3 ps, AXI input
hold +171.0 ps at SS and +67.9 ps at FF. ``signoff.csv`` now holds the
figures of these two reports. The release bars were not run.

10. Runs full-9 and pair-7, full-10 and pair-8
==============================================

Full-9 and pair-7 were built in the working tree (``hold_cells.rst``,
``pair_regions.rst`` section 5) and judged by a full run of each level.
Each failed only ``record``, whose figures were still those of full-8 and
pair-5, and the top also ``levels``, which reads the block's verdict. The
figures of both reports were then written to ``signoff.csv`` and committed
in 2044256. The one ``make signoff`` from a clean checkout of 2044256
built full-10 and pair-8 and ended as follows (``make_signoff.rst``).

.. code-block:: text

   SIGNOFF PASS dpin_adapter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpin_pair: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The main figures of both runs are listed below, with full-8 and pair-5
for comparison.

=================================== ================== ================== ================== ==================
Item                                full-8             full-10            pair-5             pair-8
=================================== ================== ================== ================== ==================
setup, SS / hold, FF (func)         +10.9 / +20.3 ps   +72.7 / +19.2 ps   +43.5 / +23.5 ps   +68.0 / +14.4 ps
hold in shift, SS / FF              +37.8 / +20.3 ps   +44.1 / +13.8 ps   passes             +37.6 / +14.4 ps
worst clock pin slew, TT            41.6 ps            43.4 ps            38.8 ps            33.8 ps
IR drop, VDD / VSS                  0.94% / 1.03%      0.94% / 1.03%      0.73% / 0.61%      0.73% / 0.61%
routing, DRC, LVS                   0 markers, pass    0 markers, pass    0 markers, pass    0 markers, pass
gate simulation                     20 of 20           20 of 20           20 of 20           20 of 20
mutants, all / control              96.7% / 90%        96.7% / 90%        93.3% / 100%       93.3% / 100%
cells placed                        58,628             55,778             5,429              5,153
cell area                           7,841 um2          7,550 um2          626 um2            597 um2
power in the workload               115.8 mW           115.7 mW           233.3 mW           233.1 mW
=================================== ================== ================== ================== ==================

Flat timing of full-10 and pair-8 passed in both modes at SS and FF with
no unconstrained endpoint: worst setup +68.0 ps, hold +14.0 ps (shift, FF)
and +14.4 ps (func, FF), AXI input hold +168.2 ps at SS and +61.1 ps at FF.
