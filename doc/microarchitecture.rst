====================================
Arda-DPIN Unit Interfaces
====================================

1. Conventions
==============

This document gives the signals between the units of ``dpin_adapter``. The
datasheet gives the behaviour. Every signal is active high and, unless its
row says otherwise, belongs to ``core_clk`` and is driven from a flip-flop.
A pulse lasts one cycle. N is ``NUM_STREAMS``, and a per-stream signal is a
packed vector with stream s in bit s (or in field s for wider fields, such
as ``work_hop_id[11*s+10:11*s]``).

Every register outside the reset synchronizers has a synchronous reset
taken from ``clock_reset``. The reset inputs of the units are listed below.

================== =========== ============================================
Signal             Clock       Meaning
================== =========== ============================================
``rx_reset``       ``rx_clk``  synchronous reset of the ``rx_clk`` domain
``core_reset``     core        synchronous reset of the ``core_clk`` domain
``cfg_reset``      ``cfg_clk`` synchronous reset of the ``cfg_clk`` domain
``core_port_open`` core        port enable of section 7.3 of the datasheet
``cfg_port_open``  ``cfg_clk`` port enable of the AXI port
``cfg_ready``      core        ``cfg_port_open`` through two ``core_clk``
                               flip-flops; the core side takes no enable or
                               command from the ``cfg_clk`` registers while
                               it is low (datasheet section 7.2)
================== =========== ============================================

2. Clocks
=========

``clock_reset`` delivers the clocks below. The gated clocks come from ICG
cells behind the ``clock_gate`` wrapper.

=========================== =====================================================
Clock net                   Loads
=========================== =====================================================
``rx_clk_root``             lane front ends, FIFO write side and write clocks
``core_clk_ingress``        FIFO read side and read clocks, slot mapper, crossbar
                            stage 1, stream control, core registers of the
                            register file
``core_clk_stream[s]``      crossbar slice s, accumulator s, stream buffer s
                            (both macro clocks)
``core_clk_egress``         packetizer, packet buffer (both macro clocks),
                            transport port
``cfg_clk_root``            AXI slave, configuration registers, shadow bank
=========================== =====================================================

3. Lane front end to FIFO
=========================

Each ``lane_frontend`` drives these ``rx_clk`` signals.

=================== ===== ===========================================================
Signal              Width Meaning
=================== ===== ===========================================================
``lane_valid``      1     a half block is registered this cycle
``lane_locked``     1     the lane is in block lock
``lane_is_data``    1     the half block is a data half block (valid header 01)
``lane_payload``    64    descrambled payload (data) or raw payload (control)
``lane_lock_lost``  1     pulse: the lane left lock
=================== ===== ===========================================================

4. FIFO to slot mapper and registers
====================================

``rx_fifo`` reads a word at most every second core cycle, whenever it holds
one and is in the READ state. The read register feeds the slot mapper.

=================== ===== ===========================================================
Signal              Width Meaning
=================== ===== ===========================================================
``word_valid``      1     the read register holds a new word this cycle (edge 1)
``word_data``       256   lane n in bits 64n+63 to 64n
``link_lost``       1     level: FIFO flush in progress or not all lanes locked
``lanes_locked``    4     synchronized lock state of each lane
``lock_loss_event`` 1     pulse: a lane left lock (lanes that leave together pulse in turn)
``fifo_drop_event`` 1     pulse: a link word was dropped at a full FIFO
``mixed_event``     1     pulse: a link word with mixed half-block types was seen
=================== ===== ===========================================================

The three events cross as toggle flags through two-flip-flop synchronizers
and are edge-detected on the core side.

5. Slot mapper
==============

5.1 Outputs to crossbar stage 1 (edge 4)
----------------------------------------

=================== ===== ===========================================================
Signal              Width Meaning
=================== ===== ===========================================================
``map_valid``       1     a half word is present
``map_data``        128   slots 0 to 3 of the half, slot j in bits 32j+31 to 32j,
                          lane n's byte of the slot in bits 32j+8n+7 to 32j+8n
``map_mask``        4N    slots steered to stream s in field s
``map_break``       N     the first steered slots of stream s after a dropped MTP
=================== ===== ===========================================================

5.2 Stream and swap signals
---------------------------

=================== ===== ========= ===================================================
Signal              Width Direction Meaning
=================== ===== ========= ===================================================
``stream_run``      N     in        stream_control asks the mapper to steer stream s
``stream_steering`` N     out       the mapper steers stream s (set at an MTP header
                                    after ``stream_run`` rises, cleared at the next MTP
                                    boundary after it falls or at once on link loss)
``stream_room``     N     in        stream buffer s has at least 24 free lines
``shadow_bank``     192   in        ``cfg_clk`` shadow entries, entry i in bits 3i+2
                                    to 3i, as {valid, stream[1:0]}
``active_bank``     192   out       the active entries, in the same layout
``swap_arm``        1     in        pulse: arm a swap on ACT
``swap_disarm``     1     in        pulse: disarm
``swap_load``       1     in        pulse: load at the next MTP header
``swap_armed``      1     out       a swap is armed
``load_pending``    1     out       a load is pending
``swap_done_event`` 1     out       pulse: the active bank was loaded
``mtp_locked``      1     out       the mapper is in MTP lock
``framing_event``   1     out       pulse: an MTP header code was missing
``overflow_event``  N     out       pulse: stream s dropped an MTP
=================== ===== ========= ===================================================

6. Crossbar and accumulator
===========================

Crossbar stage 1 registers ``xbar_data`` (128 bits), ``xbar_mask`` (4N),
``xbar_rank`` (8N, two bits per slot) and ``xbar_break`` (N) at edge 5. These
are the broadcast to the stream slices. Stage 2 and the accumulator of
stream s use these signals from ``stream_control``.

=================== ===== ===========================================================
Signal              Width Meaning
=================== ===== ===========================================================
``acc_clear``       N     level: clear position, words and drop marks
``acc_flush``       N     level: write the partly filled line, if any
``acc_empty``       N     out: the accumulator holds no word and no line is pending
=================== ===== ===========================================================

The accumulator marks each of its 8 words with a drop bit. The bit is set
in the word that receives the first slot after a dropped MTP, which is the
slot of rank 0 in a cycle with ``xbar_break``, and is cleared in every other
word written. Each accumulator drives its stream buffer and the packetizer
with the signals below.

=================== ===== ===========================================================
Signal              Width Meaning
=================== ===== ===========================================================
``line_valid``      1     a line is written this cycle
``line_data``       128   word w of the line in bits 32w+31 to 32w
``line_words``      3     valid words in the line, 4 except for a flushed line
``line_break``      4     drop bit of word w in bit w, 0 beyond ``line_words``
=================== ===== ===========================================================

7. Stream buffer, packetizer and egress
=======================================

The stream buffer keeps the ``line_break`` mask of each of its 64 lines in
flip-flops, written with the line. The packetizer numbers the words of a
stream from 0 after ``acc_clear``, and word i is word i mod 4 of line
(i / 4) mod 64. For each stream it queries the window of its next packet,
and the stream buffer registers the answer. The flag of the packet is the OR
of the drop bits of its words.

=================== ===== ========= =====================================================
Signal              Width Direction Meaning
=================== ===== ========= =====================================================
``query_start``     6     in        line of the window's first word
``query_end``       6     in        line of the last word of a full-length window
``start_break``     4     out       mask of line ``query_start``, one cycle later
``end_break``       4     out       mask of line ``query_end``, one cycle later
``after_break``     16    out       bit k set if line ``query_start`` + k + 1 has a
                                    drop bit, one cycle later
=================== ===== ========= =====================================================

The last line read can still hold carried words, and its mask is queried
until they are sent. A line must therefore never be written while the ring
holds 63 unread lines. The room check bounds the ring at 60 lines, which is
40 at an MTP header plus at most 79 words from the accumulator, the two
pipeline stages and the MTP itself.

These signals pass between the egress units and ``stream_control``.

=================== ===== ========= =====================================================
Signal              Width Direction Meaning
=================== ===== ========= =====================================================
``work_hop_id``     11N   in        working HopID of each stream
``work_length``     9N    in        working payload length in bytes (4 to 256)
``stream_draining`` N     in        stream s may send a last short packet
``stream_empty``    N     out       buffer s, its carried words and its packet in
                                    progress are all empty
``packet_event``    N     out       pulse: a packet of stream s entered the packet buffer
``egress_busy``     1     out       the packet buffer or the transport port holds a beat
=================== ===== ========= =====================================================

8. Stream control
=================

``stream_control`` holds one state machine per stream, with the states
STOPPED, CLEAR, START, RUN, STOP, FLUSH and DRAIN. It reads the ``cfg_clk``
registers ``stream_enable`` (N), ``hop_id`` (11N) and ``payload_length``
(9N) on timed paths.

======== ============================================ ====================================
State    Action                                       Leaves when
======== ============================================ ====================================
STOPPED  gate closed                                  ``stream_enable`` is set
CLEAR    gate open, ``acc_clear`` high, working       4 cycles have passed
         registers loaded
START    ``stream_run`` high                          ``stream_steering`` is set
RUN      ``stream_run`` high                          ``stream_enable`` clears
STOP     ``stream_run`` low                           ``stream_steering`` is clear
FLUSH    waits 8 cycles for the pipeline, then        ``acc_empty`` is set
         ``acc_flush`` high
DRAIN    ``stream_draining`` high                     ``stream_empty`` is set
======== ============================================ ====================================

A stream that leaves DRAIN returns to STOPPED, and its STOP_DONE event
pulses. If ``stream_enable`` clears while in START the machine goes to STOP.

``region_request`` (6 bits: ingress, streams 0 to 3, egress) goes to
``clock_reset``, which registers it in the enable flip-flops beside the
gates and ORs in the core reset. A stream that ``NUM_STREAMS`` leaves out has
no gate.
