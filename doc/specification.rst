==========================================
Arda-DPIN DisplayPort IN Adapter Datasheet
==========================================

1. Design
=========

Arda-DPIN is the DisplayPort IN tunnel adapter of a USB4 host router. It
receives four deskewed 128b/132b lanes from the receive PHY at rates up to
UHBR20, recovers the multi-stream transport (MST) time slots, sorts their
bytes into display streams and sends each stream to the router's transport
switch as USB4 tunneled packets.

The adapter is one hard block, ``dpin_adapter``. The router places it twice,
and the project's top level ``dpin_pair`` holds those two copies with a
register slice on each copy's transport port. The process is ASAP7 and the
flow is OpenROAD-flow-scripts with the project's own Tcl hooks.

The parameter ``NUM_STREAMS`` sets the number of streams (2 to 4) and of
stream-buffer macro pairs. Throughput is 16 bytes per core cycle at every
value. Section 12 records the value chosen after the first synthesis.

2. Levels, clocks and modes
===========================

2.1 Levels
----------

The two levels are listed below.

================ =================================================================
Level            Contents
================ =================================================================
``dpin_adapter`` The hardened block and hand-off unit
``dpin_pair``    Two copies, ``u_adapter0`` (north, R0) and ``u_adapter1`` (south,
                 MX), one transport register slice per copy, the ``cfg_phase``
                 registers and the top's reset synchronizer
================ =================================================================

2.2 Clocks
----------

The block has four clocks.

============ ================= =============================================== =========
Clock        Frequency         Source                                          Mode
============ ================= =============================================== =========
``core_clk`` 1.06 GHz (943 ps) router PLL, pin at the middle of the south edge ``func``
``cfg_clk``  530 MHz (1886 ps) divide-by-2 of ``core_clk`` inside the block    ``func``
``rx_clk``   303 MHz (3300 ps) PHY, pin at the middle of the west edge         ``func``
``scan_clk`` 100 MHz (10 ns)   tester, pin on the south edge                   ``shift``
============ ================= =============================================== =========

``rx_clk`` runs at 303 MHz at UHBR20 and at 204.5 or 151.5 MHz at the lower
rates. It is asynchronous to ``core_clk``. ``cfg_clk`` is synchronous to
``core_clk`` and its paths to and from ``core_clk`` are timed. The top's SDC
names the clocks ``core_clk``, ``a0_rx_clk``, ``a1_rx_clk`` and ``scan_clk``.

2.3 Modes
---------

The mode ``func`` constrains ``rx_clk`` at its UHBR20 rate. In the mode
``shift`` the inputs ``test_mode`` and ``scan_en`` are 1. Three clock
multiplexers (core root, rx root and cfg root) then pass ``scan_clk``, and
every clock gate is opened by its test enable. Setup uncertainty is 3% of each
period (28 ps on ``core_clk``) and hold uncertainty is 8 ps.

3. Link formats
===============

The rules in this section are the project's reading of the VESA DisplayPort
Standard, version 2.1, chapter on the 128b/132b link layer (channel coding,
scrambling and the multi-stream transport packet). Where that reading and the
standard differ, the standard governs the PHY and this section governs the
adapter's tests.

3.1 Half blocks
---------------

Each lane delivers one 66-bit half block per ``rx_clk`` cycle in which
``rx_valid`` is high. Lane n occupies bits 66n+65 to 66n of ``rx_data``.
Bits 1 and 0 of a half block are its sync header, and bits 65 to 2 are its
64 payload bits. Payload byte j (j = 0 to 7, first in time) is bits 8j+9 to
8j+2, least significant bit first.

The sync header is decoded as follows.

=========== =========================================================
Header      Meaning
=========== =========================================================
``2'b01``   data half block, scrambled payload
``2'b10``   control half block, payload not scrambled
``2'b00``   invalid
``2'b11``   invalid
=========== =========================================================

Byte 0 of a control half block gives its type. Type ``8'hE1`` is a
scrambler reset (SR). Type ``8'h1E`` is link fill, sent while the source has
no data for any time slot. Other types are reserved and are treated as fill.

3.2 Block lock
--------------

Each lane front end holds a block-lock state. A lane out of lock enters lock
after 64 consecutive valid sync headers. A lane in lock counts invalid
headers in consecutive windows of 64 half blocks and leaves lock when a
window reaches 16 invalid headers. Any invalid header while out of lock
restarts the count of 64. The lock-loss counter increments once for each
lane that leaves lock, also when several lanes leave in the same cycle. A
lane's lock is cleared by ``rx_rst_n``, which is not counted as a lock loss.

3.3 Scrambler
-------------

Data half blocks are descrambled with the 23-bit register of DisplayPort
2.1 128b/132b, which is that of PCIe 3.0 128b/130b: polynomial x^23 + x^21 +
x^16 + x^8 + x^5 + x^2 + 1 in Galois form. The register state s[22:0]
produces one key bit per payload bit, in the order of the payload bits (byte
0 bit 0 first). For each bit the key is s[22], and the state then steps as
s[0] <= s[22], s[i] <= s[i-1] ^ s[22] for i = 2, 5, 8, 16 and 21, and s[i] <=
s[i-1] for every other i. The descrambled bit is the received bit XOR the
key, so each data half block advances the register by 64 steps.

The lane seeds and the first eight key bytes after a seed load (byte 0
first, bit 0 of each byte first) are given below.

==== ============== =============================
Lane Seed           Key bytes 0 to 7
==== ============== =============================
0    ``23'h1DBFBC`` ``6C BD 94 98 53 C6 D8 CE``
1    ``23'h0607BB`` ``F0 57 4C 91 4C A1 AC 56``
2    ``23'h1EC760`` ``8C 71 BC 91 EF 2F B4 32``
3    ``23'h18C0DB`` ``7C 26 F0 00 A3 8E 18 64``
==== ============== =============================

The register is loaded with its lane's seed by a scrambler reset half block,
by ``rx_rst_n`` and when the lane leaves lock. Control half blocks neither
use nor advance it. A half block with an invalid header neither uses nor
advances the register.

3.4 Link words
--------------

A link word is the 256 bits of one ``rx_clk`` cycle in which all four lanes
are in lock and carry data half blocks. Lane n's descrambled payload forms
bits 64n+63 to 64n of the word. Only link words are written to the FIFO.

A cycle in which every locked lane carries a control half block writes
nothing. This is how fill and scrambler resets are removed. A cycle in which
all lanes are in lock but some carry data and the others control or invalid
half blocks writes nothing and increments the framing-error counter.

3.5 Time slots and the MTP
--------------------------

A time slot is one byte from each lane, four bytes in all. Byte j of every
lane in one link word forms slot j of that word, so a link word holds eight
slots. A slot's bytes are ordered lane 0 to lane 3. A multi-stream transport
packet (MTP) is 64 consecutive slots, which is exactly eight link words.

Slot 0 of an MTP is its header. The header's lane 0 byte is the MTP header
code ``8'hC5``. Bit 0 of the lane 1 byte is the allocation change trigger
(ACT). The lane 2 and lane 3 bytes are reserved. Slots 1 to 63 carry stream
data, and the allocation table gives each slot's stream.

Every byte of a slot that is allocated to a running stream is payload of that
stream. A stream's byte sequence is the bytes of its slots in slot order,
MTP after MTP. Fill is removed as whole half blocks (section 3.4), so there
is no length byte in a stream's slots.

3.6 MTP lock
------------

The slot mapper looks for the header code in the lane 0 byte of slot 0 of
each link word it reads. While out of MTP lock it drops every slot. When the
code is found it enters MTP lock and takes that word as word 0 of an MTP.
In lock it expects the code in word 0 of every MTP. A missing code increments
the framing-error counter, drops that MTP and returns to the search, starting
with the next word.

The link is lost when MTP lock is lost, when the FIFO is flushed or when a
lane leaves block lock. ``status_link_up`` is high while all four lanes are
in block lock, after synchronization to ``core_clk``. A link loss also ends
MTP lock, and the search starts again with the next word that is read.

3.7 Transport packets
---------------------

Each packet is a 32-bit header followed by the payload. The header fields
are given below, with bit 31 sent first.

======== ====== ===================================================================
Bits     Field  Value
======== ====== ===================================================================
31 to 28 PDF    bit 28 is the discontinuity flag (section 5.4), bits 31 to 29 are 0
27       SuppID 0
26 to 16 HopID  the stream's working HopID
15 to 8  Length payload bytes, with 0 meaning 256
7 to 0   HEC    CRC-8 of bits 31 to 8
======== ====== ===================================================================

The layout follows the project's reading of the Universal Serial Bus 4
(USB4) Specification, chapter on the transport layer packet format. The HEC
is a CRC-8 of polynomial x^8 + x^2 + x + 1 over header bits 31 down to 8,
most significant bit first, with an initial value of 0 and no final XOR.

On ``pkt_data`` byte k of a beat is bits 8k+7 to 8k, and byte 0 is first in
time. The header's bits 31 to 24 are byte 0 of the first beat, so the first
beat carries the header and payload bytes 0 to 11. Every later beat carries
the next 16 payload bytes, and the last beat may be short. ``pkt_bytes`` is
the number of valid bytes in the beat minus one. A payload of length L
therefore takes ceil((L + 4) / 16) beats, and the default of 252 bytes
takes exactly 16.

4. Data path
============

4.1 Units
---------

The data path runs west to east through the units below. Every SRAM, clock
gate, clock multiplexer and synchronizer sits behind a wrapper. Every SRAM
write mask is tied high, since whole words are always written.

====================== ==================== ==========================================================
Unit                   Clock                Function
====================== ==================== ==========================================================
``lane_frontend`` (x4) ``rx_clk``           input register, sync header check, block lock, descrambler
``rx_fifo``            ``rx_clk``, ingress  four ``fakeregfile_64x64`` (one per lane, 256-bit words),
                                            Gray pointers, flush handshake, drop on full
``slot_mapper``        ingress              half-word split, MTP lock, allocation lookup, per-stream
                                            slot masks, room check, active bank and swap
``slot_crossbar``      ingress, stream      stage 1 ranks each stream's slots at the ingress east
                                            edge; stage 2 (one slice per stream) rotates them to
                                            the accumulator position
``stream_accumulator`` stream               32-byte circular accumulator, writes 16-byte lines
``stream_buffer``      stream               two ``fakeregfile_64x64`` as 64 lines of 16 bytes
``packetizer``         egress               round-robin over streams, header, HEC, realignment
``packet_buffer``      egress               four ``fakeregfile_128x64`` as 256 lines, descriptor FIFO
``transport_port``     egress               output register and two-entry skid buffer
``stream_control``     ingress              per-stream start, stop and drain state machines
``axi_slave``          ``cfg_clk``          AXI4-Lite slave
``register_file``      ``cfg_clk``, ingress configuration, shadow bank, counters, sticky flags
``clock_reset``        all                  divider, root multiplexers, six regional gates with
                                            their enable registers, reset synchronizers
====================== ==================== ==========================================================

4.2 Rates
---------

A link word carries 32 bytes, so UHBR20 delivers 32 bytes per ``rx_clk``
cycle (80.0 Gb/s with sync headers, 77.6 Gb/s of payload). The FIFO is read
one word every two core cycles, which is 16 bytes per core cycle or
135.7 Gb/s. The read side therefore has 1.7 times the UHBR20 write rate and
never stalls the PHY. With ``rx_clk`` at exactly twice the core period the
two rates are equal, and the read side must not miss a single read
opportunity while the FIFO holds a word.

An MTP whose 63 data slots all belong to one stream gives 252 payload bytes
in 16 core cycles. With the default payload of 252 bytes that is one packet
of 16 beats in the same 16 cycles, so the packetizer, the packet buffer and
the transport port each carry one beat per cycle without a gap between
packets.

4.3 Pipeline and latency
------------------------

Latency is counted in core cycles, from the clock edge at which a FIFO
macro samples the read address of a link word to the clock edge at which a
slot's bytes are written into their stream's accumulator registers. The
stages are listed below with the edge that ends each one.

==== ============================================================== =======
Edge Register loaded                                                Region
==== ============================================================== =======
0    FIFO macro samples read address and enable                     ingress
1    read register holds the 256-bit word                           ingress
2    first half (slots 0 to 3) with slot index and header flag      ingress
3    allocation entry of each of the four slots                     ingress
4    per-stream slot masks, after run, room and drop rules          ingress
5    crossbar stage 1 (data, masks, ranks) at the ingress east edge ingress
6    crossbar stage 2 writes the accumulator                        stream
==== ============================================================== =======

The second half of a word (slots 4 to 7) follows one cycle behind the
first, so the worst slot position reaches its accumulator 7 cycles after the
read. One register stage may be added on the broadcast from stage 1 to the
stream slices if placement needs it, which makes 8. The limit is 9. The
project's latency script measures the worst slot position in simulation.

4.4 Crossbar
------------

Every allocated slot carries four bytes, so a stream receives 0, 4, 8, 12 or
16 bytes in a cycle and its accumulator position is always a multiple of
4 bytes. Stage 1 computes, for each stream, a 4-bit slot mask and the rank of
each of its slots among that stream's slots in the cycle. It registers them
with the 128-bit half word. Stage 2 of stream s places slot j at word
position (p + rank) mod 8 of the 32-byte accumulator, where p is the stream's
write position in 4-byte words, and advances p by the number of slots.

4.5 Accumulator and stream buffer
---------------------------------

The accumulator holds 8 words of 4 bytes as two lines. Whenever the write
position crosses the end of a line, that line of 16 bytes is written to the
stream buffer in the next cycle. At most one line completes in a cycle,
because a stream receives at most 4 words in a cycle. When a stopping stream
is flushed (section 6.2), a partly filled line is written with its word
count, and it is always the stream's last line before the stream stops.

The stream buffer is a ring of 64 lines. It reports to the slot mapper that
it has room while at least 24 lines are free, which covers one MTP (16 lines
at most), the accumulator and the pipeline.

4.6 Packetizer
--------------

Each stream carves its buffered words into packets ahead of the arbiter. A
full payload is carved as soon as its words are in the buffer, and a
draining stream carves its remaining words once no word is on its way. Each
carved packet's discontinuity flag is found from the drop marks of its lines
in the next cycle, and the packet then waits in a queue of three per stream.
A stream is eligible while its queue holds a packet. The packetizer serves
eligible streams in round-robin order, and starts a packet only when the
packet buffer has room for all its beats. A stream can be served in
consecutive cycles, so one stream alone fills the port with one-beat packets
(payloads of 4 to 12 bytes). It reads the stream buffer one line per cycle. A payload of 252 bytes is 63 words, so consecutive payloads
of one stream start at word 0, 3, 2 and 1 of a line in turn. The packetizer
keeps each stream's payload offset and up to three carried words, and
realigns every beat with a four-position word shifter.

A draining stream's last packet carries the remaining words and may be
shorter than the payload length. Payload lengths are multiples of 4 bytes
from 4 to 256.

4.7 Packet buffer and transport port
------------------------------------

The packet buffer is store and forward. It holds 256 lines of 16 bytes, and
a descriptor FIFO in flip-flops holds each complete packet's beat count and
last-beat byte count. A packet is offered on the transport port only after
its last beat has been written. With ``pkt_ready`` high the buffer drains
one beat per cycle with no gap between packets.

The transport port is an ordinary valid/ready source. A beat moves at a
clock edge where ``pkt_valid`` and ``pkt_ready`` are both high, and the beat
and its flags do not change while ``pkt_valid`` is high and ``pkt_ready`` is
low. An output register and a two-entry skid buffer keep ``pkt_ready`` away
from everything but flip-flops.

5. Configuration and errors
===========================

5.1 Allocation table
--------------------

The allocation table has 64 entries, one per slot. Each entry is a valid
bit and a stream number. Entry 0 is held but never used, because slot 0 is
the MTP header. The shadow bank is in ``cfg_clk`` flip-flops and is written
over AXI. The active bank is in ``core_clk`` flip-flops in the slot mapper
and is read over AXI on timed paths.

5.2 Table swap
--------------

Software writes the shadow bank and then arms a swap. The slot mapper copies
the shadow bank into the active bank at the first MTP header after arming
that carries ACT, and the new table applies from slot 1 of that MTP. The arm
then clears and the sticky flag SWAP_DONE is set. Software can disarm a swap
whose ACT does not come.

Software can also request a load. The slot mapper then copies the shadow
bank at the next MTP header whether or not it carries ACT. This recovers the
table after a core reset, when the source has no reason to send ACT. DISARM
clears SWAP_ARMED only. A pending LOAD stays until the next MTP header or
``core_rst_n``. While a
swap is armed or a load is pending, a write to the shadow bank is refused
with SLVERR and changes nothing.

5.3 Framing errors
------------------

A framing error is a missing MTP header code (section 3.6) or a link word
with mixed data and control half blocks (section 3.4). Each increments the
framing-error counter and sets the sticky flag FRAMING.

5.4 Stream overflow
-------------------

The PHY cannot be stalled. When ``pkt_ready`` is held low the packet buffer
fills, then the stream buffers. At each MTP header the slot mapper checks
each running stream's room flag. A stream without room drops all its slots of
that MTP, its overflow counter increments by one and its sticky OVERFLOW flag
is set. The next MTP is checked again.

Every packet of the stream whose payload contains the first byte after a
dropped MTP carries the discontinuity flag (PDF bit 28). If that byte would
start a packet, that packet carries the flag, and a packet that holds
several such bytes carries it once. The rule holds for any number of drops
whose packets have not yet been formed.

5.5 FIFO overflow
-----------------

The FIFO holds 64 words. A link word that arrives when the FIFO is full is
dropped, the FIFO-drop counter increments and the sticky flag FIFO_DROP is
set. This cannot happen at the stated rates. Words that arrive while the
ingress gate is closed are lost without a count (section 6.3).

6. Streams
==========

6.1 Start
---------

Each stream has a state machine in ``stream_control``. A stream at rest is
stopped and its regional clock gate is closed. When software sets its enable
bit, the gate opens, the stream's accumulator, buffer pointers and packetizer
state are cleared for 4 cycles, and its HopID and payload length are copied
into ``core_clk`` working registers. The slot mapper then steers the stream's
slots from the next MTP header on. The working registers are cleared only by
``core_rst_n``.

6.2 Stop
--------

A stream stops when its enable bit is cleared. The slot mapper stops
steering it at the end of the MTP in progress, or at once if the link is
lost. The MTP ends when its eighth word has passed the mapper, so a stop
ends also when no word follows, with ``rx_valid`` low or with fill alone. A
stop made between two MTPs takes effect at once. If the PHY pauses inside
an MTP with the lanes in lock, the stop waits for the MTP's remaining words.
After
the pipeline has emptied, the accumulator writes out its remainder, the
packetizer sends the remaining full packets and a last short packet, and the
stream is stopped once its buffer and carried words are empty and its last
packet is in the packet buffer. The gate then closes and the STOPPED status
bit is set. The sticky flag STOP_DONE of the stream is also set.

An enable bit is acted on only in the stopped state. Setting it again during
a drain takes effect when the drain ends.

6.3 Regional clock gates
------------------------

The six regional gates are enabled as follows. Each enable is a ``core_clk``
flip-flop beside its gate.

======== ===========================================================================================================
Gate     Open while
======== ===========================================================================================================
ingress  INGRESS_ON is set, any stream enable bit is set, any stream is not stopped, a SWAP command is on its way to
         the core side, a swap is armed, a load is pending, or ``core_rst_n`` is in effect
stream s stream s is not stopped, or ``core_rst_n`` is in effect
egress   any stream is not stopped, the packet buffer or transport port holds a beat, or ``core_rst_n`` is in effect
======== ===========================================================================================================

``cfg_rst_n`` and ``rx_rst_n`` do not open any gate. The counters and
sticky flags are ingress registers. While the ingress gate is closed they
hold their values and ignore clears. Events from the ``rx_clk`` side that
arrive while it is closed are not counted and set no flag.

The status outputs, the lane-lock synchronizers behind STATUS.LANE_LOCK and
LINK_UP, and the flip-flop that records a closed ingress gate run on the
ungated ``core_clk``, so ``status_irq``, ``status_link_up``, LANE_LOCK and
LINK_UP follow while the gate is closed. STATUS.MTP_LOCK reads 0 then,
because no word is read.

While the ingress gate is closed the FIFO keeps the first 64 words written
and drops the rest. Those words are stale when the gate opens, so the first
ingress edge after a closing starts a FIFO flush (section 7.4). The link is
then lost for the flush, MTP lock ends, and the search starts again with the
first word written after it.

7. Resets
=========

7.1 Reset synchronizers
-----------------------

Each reset input (``core_rst_n``, ``cfg_rst_n``, ``rx_rst_n``) enters a
synchronizer of its domain, whose two flip-flops are cleared asynchronously
and released synchronously. Its output then passes two ordinary flip-flops of
the same domain, and their output is the domain's synchronous reset. Both
assertion and release of that reset are therefore synchronous, so a reset
that begins near a clock edge cannot leave a register half cleared while
another domain samples it. A pulse shorter than a clock period is stretched
by the first two flip-flops, which hold it until the clock releases them.

The core and ``cfg_clk`` synchronizers also hold a port-enable flip-flop,
which is cleared asynchronously by the reset input and set one cycle after
the domain's synchronous reset ends. It masks the domain's handshake outputs (section 7.3). All other registers
have synchronous resets, so that scan can replace them.

7.2 Each reset alone
--------------------

The effect of each reset alone is given below.

============== ========================================================= ===========================================
Reset          Effect                                                    Ports during reset
============== ========================================================= ===========================================
``rx_rst_n``   front ends lose lock and reset their descramblers; the    ``rx_data`` and ``rx_valid`` ignored
               FIFO is flushed (section 7.4); the core side sees a
               link loss
``core_rst_n`` data path, active bank, stream states, working registers, ``pkt_valid`` low
               counters and sticky flags cleared; ``cfg_clk`` registers
               kept; the FIFO is flushed; all six gates open
``cfg_rst_n``  ``cfg_clk`` registers to defaults, so every enable bit    every ``axi_*ready`` and ``axi_*valid`` low
               clears and running streams stop and drain with their
               working HopID and length; the shadow bank clears; the
               active bank is kept
============== ========================================================= ===========================================

The divider is reset only while both ``core_rst_n`` and ``cfg_rst_n`` are
asserted, so either reset alone leaves ``cfg_clk`` running. In reset it
holds ``cfg_clk`` high. When both resets are released between two
``core_clk`` rising edges, ``cfg_clk`` falls at the first of the edges that
follow and rises at the second. ``cfg_phase`` is high in the core cycle
after each ``core_clk`` edge at which both ``core_rst_n`` and ``cfg_rst_n``
are asserted, although ``cfg_clk`` does not rise at the end of that cycle.
The AXI port is closed then, and the top's ``cfg_phase`` register is held
low by its reset.

Because ``cfg_clk`` is stopped while both resets are asserted, the
``cfg_clk`` registers are cleared only by its first edges after the release,
and until then they may hold values from before the reset or from power-up.
The core side therefore takes none of them while the ``cfg_clk`` port enable
is low. It sees every enable bit as 0, the ingress as on, and no command
(a clear, ARM, DISARM or LOAD), and it follows the registers again two
``core_clk`` cycles after the port enable rises. After both resets no stream
starts, so no STOP_DONE flag is set.

7.3 Ports in reset
------------------

No port accepts or offers a transfer while the logic behind it is in reset.
``pkt_valid``, every AXI ready and every AXI valid are the AND of their
register and the domain's port-enable flip-flop. The port enable clears as
soon as the reset input asserts, without a clock edge, so the outputs go low
even while ``cfg_clk`` is stopped because both resets are asserted. It sets
again only after ``cfg_clk`` (or ``core_clk``) has clocked the synchronous
reset into the registers behind the port, so the first handshake after a
reset sees registers that are already cleared. An access presented in the
first cycle after the port enable rises is accepted normally.

7.4 FIFO flush
--------------

No reset clears a FIFO pointer. Instead a reset on either side starts a
flush, and the pointers are cleared only inside it. The first ingress edge
after the ingress gate has closed also starts one (section 6.3).

The core side is in one of three states: READ, FLUSH and RESUME. The
``rx_clk`` side has a request flag and a flush flag. The handshake is as
follows.

1. ``rx_rst_n`` sets the request flag and the flush flag. ``core_rst_n``
   puts the core side in FLUSH. The core side also enters FLUSH when it sees
   the request flag.
2. In FLUSH the core side stops reading and clears the read pointer. Its
   FLUSH state crosses to the ``rx_clk`` side.
3. The ``rx_clk`` side, on seeing FLUSH, clears the request flag, sets the
   flush flag, stops writing and clears the write pointer. The flush flag
   crosses to the core side.
4. The core side, on seeing the flush flag, enters RESUME. The ``rx_clk``
   side, on seeing that FLUSH has ended, clears its flush flag and may write
   again from address 0.
5. The core side, on seeing the flush flag cleared, returns to READ and
   reads from address 0.

A reset pulse of one cycle is held by the flags and states above until the
flush completes. If ``rx_clk`` stops during ``rx_rst_n`` the core side stays
in FLUSH until ``rx_clk`` runs again. Both pointers cross as Gray codes
through two-flip-flop synchronizers. Words lost to a flush are not counted
as FIFO drops.

8. Clocking
===========

8.1 Structure
-------------

``core_clk`` enters at the middle of the south edge, passes the core root
multiplexer and runs as a planned trunk to the block centre and then along a
west-east spine at mid-height. The six regional gates sit at their regions'
centroids on that spine. Each gate's enable flip-flop is placed beside the
gate, and the enable flip-flops and the core reset synchronizer hang on short
ungated branches balanced to the leaf latency. The divider sits on an early
trunk tap in the clock root region, and ``cfg_clk`` is generated on a buffer after its
register. The divider is part of the clock network and is left out of the
skew group.

The SRAM clock pins are joined to their region's register tree. The FIFO's
write clock is on ``rx_clk`` and its read clock on the ingress gate. Both
clocks of a stream buffer are on its stream's gate, and both clocks of the
packet buffer are on the egress gate. ``rx_clk`` enters at the middle of the
west edge and has a local tree in the ingress region.

8.2 Budgets
-----------

The insertion budget is 150 ps of trunk, 40 ps in the gate and 130 ps of
local tree, or 320 ps, against the target of 350 ps for every ``core_clk``
and ``rx_clk`` flip-flop and SRAM clock pin. ``cfg_clk`` leaves are balanced
to the ``core_clk`` leaves within 80 ps, which keeps its insertion near
350 ps against its target of 420 ps. Skew is held within 80 ps in each
domain and across regions. An enable flip-flop launches about 170 ps after
its gate's clock arrives and has over 500 ps of slack.

8.3 Crossings
-------------

The ``rx_clk`` to ``core_clk`` crossings are the Gray pointers, the flush
handshake, the lock status and the toggle flags of the lock-loss, FIFO-drop
and framing events. Each is a two-flip-flop synchronizer and is bounded by a
maximum delay of one ``core_clk`` period. ``cfg_clk`` to ``core_clk`` paths
are timed. A command from a ``cfg_clk`` register (a clear, a swap command)
lasts one ``cfg_clk`` cycle and is taken by the core side only in the core
cycle that ends on a ``cfg_clk`` rising edge, so it acts once.

9. Floorplan
============

The outline is a 2:1 rectangle set by the first synthesis at 52%
utilization, and it is recomputed from the frozen netlist. Signals route on
M1 to M7, and M8 and M9 carry power. The regions run in data-flow order from
west to east.

=============== ============================ ===============================================================
Region          Place                        Contents
=============== ============================ ===============================================================
Ingress         west 30%                     lane front ends beside their pins, FIFO macros as two facing
                                             pairs, FIFO read side, slot mapper, crossbar stage 1 at the
                                             east boundary, stream control, counters
Stream 0 to 3   middle 45%, as quadrants     each stream's two macros as a facing pair flush with the north
                (0 and 1 north, 2 and 3      or south edge, stage 2 and accumulator in the mid-height band
                south)
Register block  north edge between streams   AXI slave and register file beside the AXI pins
                0 and 1
Clock root      south edge between streams   ``core_clk`` and ``scan_clk`` pins, root multiplexers, divider,
                2 and 3                      reset synchronizers
Egress          east 25%                     packetizer, packet buffer as two facing pairs, transport port
                                             at the east pins
=============== ============================ ===============================================================

Macros sit flush with the core edge or at least 14 um from it, in R0 or MY
only, with halos that leave room for about five hold buffers per input on
their pin edge. Signals may cross the macros on M5 to M7. The grid uses M1
and M2 rails, M5 and M6 straps every 5.4 um, M7 and M9 straps every 10.8
um and M8 straps every 5.4 um, with the block's supply pins on M9 (18 for
VDD, 19 for VSS). Each macro has M5 straps of its own every 2.7 um and two
M7 pairs near its edges, joined down to M6 and up to M8. Away from the
macros M7 keeps nine tracks in ten for signals, and M8 and M9 carry power
only. The block's static IR drop
is held to 1.3% per rail and the top's to 1.2%, which add up to the 2.5% of
the specification. The first split, 0.8% and 1.7%, was set before any IR
run and moved after runs full-5 and pair-3.

At the top the two copies are stacked with a 15 um channel between them.
``u_adapter1`` is mirrored, so both copies' ``core_clk`` pins face the
channel. The top's ``core_clk`` enters on the west edge at the channel and
runs along it to a point midway between the two pins. The supply bumps
stand at a 21.6 um pitch in a checkerboard of VDD and VSS, each 16 um pad
over an M9 strap of its own net, and give the top a static drop of 0.93%
(run pair-3).

10. Test
========

Scan replaces every flip-flop but those of the reset synchronizers (their
port-enable flip-flops included) and the divider with ``SDFHx*`` cells. Each
copy has 20 chains (2 ``rx_clk``, 2 ``cfg_clk`` and 16 ``core_clk``), each
within one clock domain and one region and of at most 600 flip-flops, and
the top's own registers form chains of their own. The ``core_clk`` domain
holds about 6,100 flip-flops (about 710 in each stream region, 1,440 in the
ingress and 1,860 in the egress), so the 12 chains first planned cannot
hold them once each region has chains of its own of at most 600. No chain ends on a synchronizer's first stage. The scan
ports are declared in the RTL with their outputs tied low until scan is
stitched. A scan shift simulation flushes every chain.

11. Targets
===========

The block is held to the targets below. The sign-off configuration holds the
ones that the sign-off tool measures, and the project's own scripts measure
the rest.

================================== ===================================================
Target                             Value
================================== ===================================================
Setup                              ``core_clk`` at SS, 0.63 V, 100 C, with 5% OCV
Hold                               SS and FF, with 5% OCV
Insertion delay                    350 ps for ``core_clk`` and ``rx_clk`` flip-flops
                                   and SRAM clock pins, 420 ps for ``cfg_clk``
Skew                               80 ps within each domain, across regions included
Clock gating                       at least 85% of ``core_clk`` flip-flops behind a
                                   regional gate
Slot latency                       at most 9 core cycles (section 4.3)
Threshold-voltage mix              SLVT at most 32% of cells, LVT unrestricted
Starting utilization               52%
Static IR drop                     2.5% per rail, 1.3% in the block and 1.2% at the top
================================== ===================================================

12. Size
========

The first synthesis sets ``NUM_STREAMS``. It gave 29,256 standard cells
for 2 streams, 34,607 for 3 and 39,860 for 4, and the placed block with 4
streams holds 36,655 cells (run place-5). ``NUM_STREAMS`` is therefore 4,
the value nearest the 50,000 placed cells of the estimate. The count by unit
is in the run record of the first synthesis.

13. Power
=========

A stream that software leaves disabled is stopped, and its regional clock
gate stays closed (section 6.3). The registers of its region and its two
stream buffer macros then receive no clock. This serves the host's idle
display power budget when fewer than four streams are in use.

The block's power at TT is given below for sustained traffic at UHBR20 with
``pkt_ready`` held high, with all four streams running and with stream 0
alone running. Both cases use the same time-slot table, so the link carries
the same data, and the slots of stopped streams are discarded. The figures
come from OpenSTA on the routed netlist with its parasitics, with the
activity of a zero-delay simulation of that netlist in the testbench over
2,000 core cycles (run full-10, commit 2044256).

=============== ================================ ========== ==========
Streams running Gates open                       Total (mW) Macros (mW)
=============== ================================ ========== ==========
4               all six                          105.8      85.3
1               ingress, stream 0, egress        65.5       51.0
=============== ================================ ========== ==========

Stopping three streams saves 40.3 mW (38%), or 13.4 mW for each stream,
and 34.3 mW of the saving is in the stream buffer macros. The macro figures
come from the kit's register-file Liberty, which charges every clock edge
the same energy, so they are estimates.

14. Releases
============

This datasheet describes release 1.2. The releases are listed below, and
each one's register changes are given in the Interface document, section 5.

======= ==================================================== ===============
Release Change                                               Pins
======= ==================================================== ===============
1.0     first release                                        as in section 2
1.1     CNT_PKT[s] widened to 32 bits, ID ``32'h4450_0101``  unchanged
1.2     the function mended in the five points below, ID     unchanged
        ``32'h4450_0102``
======= ==================================================== ===============

Release 1.2 changes the function of 1.1 as follows.

1. The descrambler steps the Galois register of DisplayPort 2.1 (section
   3.3). The shift register of 1.0 and 1.1 gave another key from the same
   seeds, so a standard source never reached MTP lock.
2. The status outputs, LANE_LOCK and LINK_UP follow, and SWAP commands are
   kept, while the ingress gate is closed, and the FIFO is flushed when the
   gate opens (section 6.3). rx events and words that arrive while the gate
   is closed are no longer counted.
3. A stream that stops after a drop keeps its pending discontinuity flag
   until its last MTP has been steered (section 5.4).
4. A stop ends at the end of the MTP in progress, also when no word follows
   (section 6.2).
5. One stream can start a packet in every cycle (section 4.6), so short
   packets of one stream reach the port rate.

Release 1.2 is a new layout of the patched RTL at both levels, on the flow,
floorplan and constraints of 1.0. The layout, timing and power figures of
sections 8 to 13 are those of the 1.0 runs that they name. The figures of
the 1.2 runs are in the README and the run records.

Release 1.1 is built as an ECO on the routed database of 1.0. The
16-bit CNT_PKT of 1.0 saturated too early to be of use. At UHBR20 one
stream carries about 77.6 Gb/s, which is about 38 million packets a second
at the reset LEN of 252 bytes, so 65,535 packets pass in about 1.7 ms, a
tenth of a 60 Hz frame. Software that sampled the counter once a frame read
``16'hFFFF`` every time. The 32-bit counter of 1.1 saturates after about
110 s at that rate. Software can tell the releases apart by the low byte of
ID, which is the minor revision (``8'h00`` in 1.0, ``8'h01`` in 1.1 and
``8'h02`` in 1.2).
