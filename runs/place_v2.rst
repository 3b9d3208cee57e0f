====================================================
Run place-v2: the block placed on the RTL of 1caed9d
====================================================

1. Change
=========

Place-v2 is the first placement of the RTL with exact drop marking (a
per-line mask array in each stream buffer) and 20 scan chains. It used
``make place VARIANT=v2 NUM_CORES=4`` on commit 1caed9d with the committed
flow, and ``make check-place timing image`` on the result. The first
attempt stopped in the scan stitch, which found that the ``core_clk``
domain needs 15 chains of at most 600 once each region has chains of its
own, against the 12 then allowed:

.. code-block:: text

   [ERROR FLW-0913] core needs 15 chains of at most 600 flops, 12 are allowed

The ports were widened to 20 chains (2 ``rx_clk``, 2 ``cfg_clk``, 16
``core_clk``) and the run repeated.

2. Result
=========

The place gate and ``check_place`` passed. The figures are below, setup at
the slow corner and hold at the fast corner, on placement parasitics with
ideal clocks.

=================================== ================================
Figure                              Value
=================================== ================================
placed cells, without taps          47,555 (4,946 taps and end caps)
core                                199.80 x 99.63 um (19,906 um2)
synthesized area                    6,394 um2 of cells, 3,933 um2 of macros
placed cell area                    6,630 um2
utilization                         53.1% placed, 52.3% at the start
SLVT share of placed cells          27.6% (13,114 cells)
scan chains                         20, of 195 to 465 flip-flops
setup WNS / TNS                     +145.6 ps / 0 ps
hold WNS, ideal clocks              -8.9 ps
=================================== ================================

The worst setup paths run from the core reset pipeline to the packetizer's
carry and beat registers, nine cells deep:

.. code-block:: text

     slack  depth  startpoint                                                endpoint
     145.6      9  u_clock_reset/u_core_reset_sync/reset_pipe[1]$_DFF_P_/QN  u_packetizer/align_carry[73]$_SDFF_PP0_/D
     147.4      9  u_clock_reset/u_core_reset_sync/reset_pipe[1]$_DFF_P_/QN  u_packetizer/beat_data[8]$_SDFF_PP0_/D

The placed block is shown in ``placed.png``. Routing, the clock tree and
hold repair were not run in this variant.
