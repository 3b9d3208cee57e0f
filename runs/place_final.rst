================================
Run place-5: placed dpin_adapter
================================

1. Change
=========

Place-5 is the first full run of ``make place`` with the fixes of place-4
(``place_gate.rst``): no channel blockages, supplies connected on the clock
cells, the synthesis SDC handed on past the scan swap, and pairs held 14 um
from the west and east edges. It ran on 8 threads with ``NUM_STREAMS`` at 4.

2. Result
=========

Detailed placement was legal and ``check_place`` passed every rule. The
place gate failed only on the 16 first SI pins, which the SDC leaves
unconstrained:

.. code-block:: text

   total displacement       9132.3 u
   max displacement            5.4 u
   [INFO FLW-0012] Placement violations .
   check_setup: Warning: There are 16 unconstrained endpoints.
   place gate: FAIL check_setup reports 17 lines
   check_place: placed utilization 53.2%
   check_place: starting utilization 52.4% (9066 um2 synthesized)
   check_place: pass

The placed block is summarized below.

=================================== ===============================
Figure                              Value
=================================== ===============================
core                                186.35 x 92.88 um (2.01:1)
placed cells, without taps          36,655 (4,730 taps and end caps)
scan flops                          6,140 in 16 chains
cell area                           5,281 um2
utilization, cells and macros       53.2% (52.4% at the start)
SLVT share of placed cells          26.5%
global placement routing overflow   1.75% of tiles (estimate)
setup WNS / TNS, slow corner        +164.8 ps / 0 ps
hold WNS, fast corner, ideal clocks -12.6 ps
=================================== ===============================

The chains fall into the domains and regions below.

====== ====== ======================== =========
Chains Domain Region                   Flops
====== ====== ======================== =========
0-1    rx     ingress                  369, 370
2-5    core   stream 0 to 3            436 to 439
6-9    core   egress                   456, 457
10-13  core   ingress                  358, 359
14-15  cfg    register block           195, 195
====== ====== ======================== =========

3. Timing
=========

Setup is reported at the slow corner with the source SDC, the scan flops and
clock gates in place, 5% derates and the SDC's uncertainty, on placement
parasitics and ideal clocks. The worst paths all run from crossbar stage 1 to
the accumulators, 13 or 14 cells deep:

.. code-block:: text

     slack  depth  startpoint                                   endpoint
     164.8     13  u_slot_crossbar/xbar_mask[6]$_SDFF_PP0_/QN   g_stream[1].u_accumulator/line_data[57]$_SDFFE_PP0P_/D
     164.9     14  u_slot_crossbar/xbar_mask[14]$_SDFF_PP0_/QN  g_stream[3].u_accumulator/line_data[125]$_SDFFE_PP0P_/D
     165.5      4  u_register_file/status_link_up$_SDFF_PP0_/QN status_link_up

This meets the goal of -47 ps with 212 ps to spare, before the clock tree
adds its skew. The hold misses (worst 12.6 ps) are on the data inputs of the
register-file macros, such as ``g_stream[1].u_accumulator/line_data[26]`` to
``g_stream[1].u_stream_buffer/g_half[0].u_sram/u_macro``, whose typical view
carries the 10% derate. They are left to hold repair after the tree, for
which the 10 um pin channels are kept.

4. Not checked
==============

The stage stops at placement, so routing overflow, DRC count and IR drop are
not measured. The V6 and V8 cut pitches in ``pdn.tcl`` follow the known deck
rules but were not run through the DRC deck. Timing-driven global placement
still logs ``worst slack -9.42e-10`` (942 ps) in its own session, which the
placed report with the same SDC does not show. The cause was not found.
