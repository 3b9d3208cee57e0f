==================================
Run synth-1: cells by stream count
==================================

1. Purpose
==========

The first synthesis of the committed RTL sets ``NUM_STREAMS``. The block
should come nearest 50,000 placed cells, and the stream count is the only
size knob. Each count was synthesized with the flow's own settings (slow
corner, LVT, RVT and SLVT, empty adder map, ``-noabc``, hierarchy kept) and
counted from ``1_synth.odb``. The runs used ``make synth`` with
``FLOW_ARGS="DPIN_NUM_STREAMS=n"`` in the variants ``ns2`` and ``ns3``, and the
default of four streams in ``base``.

2. Cells by unit
================

The table gives standard cells and flip-flops per unit for four streams.
Per-stream units are summed over the streams.

======================================= ======= ====== ===========
Unit                                    Cells   Flops  Area (um2)
======================================= ======= ====== ===========
``g_stream[*].u_accumulator``           8,616   1,668  1,143.8
``u_packetizer``                        6,332   1,223    878.4
``u_slot_crossbar.g_stream[*].u_slice`` 5,265      12    584.1
``g_lane[*].u_lane_frontend``           4,464     700    652.4
``u_register_file``                     4,027     510    466.0
``u_slot_mapper``                       2,834     642    373.0
``u_transport_port``                    2,827     406    345.9
``u_rx_fifo``                           1,729     350    216.2
``u_packet_buffer``                     1,409     197    167.3
``u_stream_control``                      742     128     89.5
``u_slot_crossbar`` (stage 1)             526     164     77.1
``u_axi_slave``                           509      91     62.5
``g_stream[*].u_stream_buffer``           496      80     63.0
``u_clock_reset``                          67      23     12.5
top level (ties)                           17       0      0.0
Total                                   39,860   6,194  5,133.0
======================================= ======= ====== ===========

The 16 macros add 3,932.5 um2.

3. Stream count
===============

The totals for each stream count are given below. Placement adds the scan
swap (same count), port and repair buffers and tap cells.

============= ============ ====== ============ ============ ==========
NUM_STREAMS   Std cells    Flops  Cell area    Macro area   SLVT share
============= ============ ====== ============ ============ ==========
2             29,256       4,745  3,795.5 um2  2,996.2 um2  33.7%
3             34,607       5,473  4,474.3 um2  3,464.4 um2  32.4%
4             39,860       6,194  5,133.0 um2  3,932.5 um2  32.6%
============= ============ ====== ============ ============ ==========

Each stream costs about 5,300 cells. Four streams need about 10,000 more
cells, or 25%, from placement to reach 50,000, and three streams would need
45%. ``NUM_STREAMS`` therefore stays at 4, the package default, and the
placed count in ``runs.rst`` confirms it.

4. Open points
==============

The SLVT share is 32.6% at synthesis, just over the 32% cap. Repair and port
buffers of the first-named threshold (LVT) lower it during placement, so the
cap is judged on the placed block.
