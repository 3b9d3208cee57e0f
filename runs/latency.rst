==================================
Arda-DPIN Slot Latency Run Record
==================================

1. Measurement
==============

``scripts/latency.sh`` builds ``tests/latency/tb_latency.sv`` with
``dpin_adapter`` in Verilator 5.046 (``--binary --timing``, two jobs) under
``build/latency`` and runs it. The bench brings the link up with 100 fill
half blocks and a scrambler reset, using ``lane_scrambler`` of the reference
model. Over AXI it writes SHADOW entries 1 to 63 as valid on stream 0,
requests LOAD and writes CTRL with STREAM_EN[0] and INGRESS_ON. It then
sends 32 MTPs (256 link words) with ``pkt_ready`` held high.

Latency is counted as in section 4.3 of the datasheet. The two edges are
taken as follows.

============ ===================================================================
Edge         Probe
============ ===================================================================
FIFO read    rising edge of ``rclk`` of ``u_rx_fifo.g_lane[0].u_sram.u_macro``
             with ``ren_in`` high, which is where the macro samples ``raddr_in``
Accumulator  rising edge of the stream 0 clock of ``g_stream[0].u_accumulator``
             with a bit of ``acc_write`` high, which is where ``word_store``
             loads that word of ``acc_data``
============ ===================================================================

Each data slot carries its word number and slot index, so every
accumulator write is matched to the read of its own word. The word at a read
is named by the macro contents at ``raddr_in``. A write that matches no read,
a distance that is not a whole number of cycles, a slot position that never
arrives or fewer than 100 measured words fails the run. The limit is 9 core
cycles by default and is set with ``--limit N`` or a settings file
(``--settings FILE``).

2. Result
=========

The run passed. Every slot position shows one fixed latency, given below in
core cycles.

==== ====== ======= =======
Slot Writes Minimum Maximum
==== ====== ======= =======
0    224    6       6
1    256    6       6
2    256    6       6
3    256    6       6
4    256    7       7
5    256    7       7
6    256    7       7
7    256    7       7
==== ====== ======= =======

Slot 0 has 32 fewer writes because slot 0 of every MTP is the header. The
worst latency is 7 cycles, as section 4.3 predicts for slots 4 to 7 without
the optional broadcast register. ::

  latency: 256 words sent, 256 FIFO reads, 256 words reached accumulator 0
  LATENCY PASS worst 7 cycles, limit 9
  latency: PASS worst 7 cycles, limit 9

3. Failing input
================

``tests/cases/latency_limit_5.conf`` sets the limit to 5. The run fails
with exit status 1. ::

  scripts/latency.sh --settings tests/cases/latency_limit_5.conf

  latency: FAIL worst 7 cycles exceeds the limit of 5

The script also fails, by name, when ``verilator`` is missing or older than
5.046, when a source or kit model is missing, and when the build or the
simulation fails or exceeds its time-out.

4. Notes
========

Verilator starts every register at 0, so an early draft of the bench
counted one macro read at 2.36 ns, before the synchronous core reset had
reached the FIFO. Reads are now counted only while ``core_reset`` is low.
This two-state effect says nothing about the four-state behaviour, which
``scripts/reset_xcheck.sh`` covers.

Only stream 0 and a table with all 63 data slots on it were measured, with
``rx_clk`` at 3.3 ns. Mixed tables and other streams were not run, but the
crossbar rank and the stream slice do not change the number of stages.
