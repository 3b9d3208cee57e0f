==============================
Arda-DPIN Ports and Registers
==============================

1. Block ports
==============

The ports of ``dpin_adapter`` are listed below by interface and edge.

======================= ===== ====== ============ =============================================================
Port                    Dir   Width  Clock        Meaning
======================= ===== ====== ============ =============================================================
``core_clk``            in    1      clock        core clock, south edge
``core_rst_n``          in    1      async        core reset, asserted low
``scan_clk``            in    1      clock        scan shift clock, south edge
``scan_en``             in    1      static       scan shift enable
``test_mode``           in    1      static       selects ``scan_clk`` at the three root multiplexers
``scan_in``             in    20     ``scan_clk`` chain inputs
``scan_out``            out   20     ``scan_clk`` chain outputs, low until scan is stitched
``rx_clk``              in    1      clock        PHY clock, west edge
``rx_rst_n``            in    1      async        ``rx_clk`` domain reset, asserted low
``rx_valid``            in    1      ``rx_clk``   ``rx_data`` holds four half blocks
``rx_data``             in    264    ``rx_clk``   lane n in bits 66n+65 to 66n
``pkt_data``            out   128    core         beat, byte k in bits 8k+7 to 8k
``pkt_valid``           out   1      core         a beat is offered
``pkt_first``           out   1      core         first beat of a packet
``pkt_last``            out   1      core         last beat of a packet
``pkt_bytes``           out   4      core         valid bytes of the beat minus one
``pkt_ready``           in    1      core         the switch takes the beat
``cfg_rst_n``           in    1      async        ``cfg_clk`` domain reset, asserted low
``axi_awaddr``          in    12     ``cfg_clk``  write address
``axi_awvalid``         in    1      ``cfg_clk``
``axi_awready``         out   1      ``cfg_clk``
``axi_wdata``           in    32     ``cfg_clk``
``axi_wstrb``           in    4      ``cfg_clk``
``axi_wvalid``          in    1      ``cfg_clk``
``axi_wready``          out   1      ``cfg_clk``
``axi_bresp``           out   2      ``cfg_clk``  OKAY (0) or SLVERR (2)
``axi_bvalid``          out   1      ``cfg_clk``
``axi_bready``          in    1      ``cfg_clk``
``axi_araddr``          in    12     ``cfg_clk``  read address
``axi_arvalid``         in    1      ``cfg_clk``
``axi_arready``         out   1      ``cfg_clk``
``axi_rdata``           out   32     ``cfg_clk``
``axi_rresp``           out   2      ``cfg_clk``  OKAY (0) or SLVERR (2)
``axi_rvalid``          out   1      ``cfg_clk``
``axi_rready``          in    1      ``cfg_clk``
``cfg_phase``           out   1      core         high in a core cycle that ends on a ``cfg_clk`` rising edge, and in reset (below)
``status_irq``          out   1      core         any enabled sticky flag is set
``status_link_up``      out   1      core         all four lanes are in block lock
======================= ===== ====== ============ =============================================================

``cfg_phase`` is high in the core cycle after each ``core_clk`` edge at
which both ``core_rst_n`` and ``cfg_rst_n`` are asserted, although
``cfg_clk`` does not rise at the end of that cycle. The AXI port is closed
then, and the top's ``cfg_phase`` register is held low by its reset.

The PHY ports are on the west edge, the transport ports and ``pkt_ready``
on the east edge, the AXI ports, ``cfg_rst_n`` and the status ports on the
north edge, and the clock and test ports on the south edge.

2. Top-level ports
==================

``dpin_pair`` shares ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_en``
and ``test_mode`` between the copies. Every other block port appears once
for each copy with the prefix ``a0_`` (``u_adapter0``) or ``a1_``
(``u_adapter1``), for example ``a1_rx_clk`` and ``a0_pkt_data``. The top
adds ``scan_in[3:0]`` and ``scan_out[3:0]`` for the chains of its own
registers.

Each copy's transport port passes a two-entry valid/ready register slice at
the top, so the top's ``aN_pkt_*`` ports are ordinary valid/ready ports with
one more cycle of latency. No beat is lost or repeated when ``pkt_ready``
falls. ``aN_cfg_phase`` passes one register and is inverted, so it keeps its
meaning at the top's ports. ``aN_cfg_phase`` is low from the third
``core_clk`` edge after ``core_rst_n`` asserts until the top's reset ends. The AXI, PHY and status ports pass straight
to the copies.

3. Transport port
=================

A beat moves at a rising edge of ``core_clk`` at which ``pkt_valid`` and
``pkt_ready`` are both high. While ``pkt_valid`` is high and the beat has not
moved, ``pkt_data``, ``pkt_first``, ``pkt_last`` and ``pkt_bytes`` hold.
``pkt_valid`` never falls before its beat moves, except through
``core_rst_n``. Packets are sent whole, one after another, and beats of two
packets never interleave. ``pkt_ready`` may change in any cycle.

``pkt_bytes`` is 15 in every beat but the last of a packet. In a last beat
the bytes of ``pkt_data`` above byte ``pkt_bytes`` carry no data. Their values
are not defined, but they hold with the rest of the beat until it moves.
While ``pkt_valid`` is low, ``pkt_data``, ``pkt_first``, ``pkt_last`` and
``pkt_bytes`` are not defined and may change in any cycle. The switch must
ignore them, and a check of the port must not depend on them.

4. AXI4-Lite port
=================

The port is an AXI4-Lite slave on ``cfg_clk``. Its rules are listed below.

* A write is accepted when ``axi_awvalid`` and ``axi_wvalid`` are both high.
  ``axi_awready`` and ``axi_wready`` then rise together for one cycle. The
  response follows in the next cycle and holds until ``axi_bready``. One
  write is outstanding at a time.
* A read is accepted when ``axi_arvalid`` is high and no read response is
  waiting. The data follows in the next cycle and holds until
  ``axi_rready``. One read is outstanding at a time.
* Address bits 1 and 0 are ignored. An address that is not in the register
  map gives SLVERR, and a read of it returns 0.
* A write with ``axi_wstrb`` other than ``4'b1111`` is refused with SLVERR
  and changes nothing.
* A write to ID, PARAMS, STATUS or ACTIVE is answered OKAY and changes
  nothing.
* A read and a write accepted at the same edge are independent. A read of
  the register that the write changes returns the value before the write.
* Every output changes only at a rising edge of ``cfg_clk``, except that the
  ready and valid outputs fall at once when ``cfg_rst_n`` asserts (section
  7.3 of the datasheet).

5. Registers
============

The register map is given below. Bits not named read 0 and ignore writes.
Fields of a stream that ``NUM_STREAMS`` leaves out read 0. A write to the
HOP, LEN or counter address of such a stream, a CTRL write that sets its
STREAM_EN bit, and a SHADOW write with VALID set that names it are refused
with SLVERR.
Any copy into the active bank, by ACT or by LOAD, clears both SWAP_ARMED and
LOAD_PENDING and sets SWAP_DONE.

============ ========== ====== ==========================================================
Address      Name       Access Fields
============ ========== ====== ==========================================================
``0x000``    ID         RO     ``32'h4450_0102``, fields in the table below
``0x004``    PARAMS     RO     [2:0] ``NUM_STREAMS``
``0x008``    CTRL       RW     [3:0] STREAM_EN, [8] INGRESS_ON (reset 1)
``0x00C``    STATUS     RO     [3:0] STOPPED, [7:4] LANE_LOCK, [8] LINK_UP, [9] MTP_LOCK,
                               [10] SWAP_ARMED, [11] LOAD_PENDING
``0x010``    SWAP       WO     [0] ARM, [1] DISARM, [2] LOAD; reads 0
``0x014``    IRQ        W1C    sticky flags: [0] LOCK_LOSS, [1] FIFO_DROP, [2] FRAMING,
                               [3] SWAP_DONE, [7:4] OVERFLOW, [11:8] STOP_DONE
``0x018``    IRQ_EN     RW     the same bits as IRQ, reset 0
``0x020``    CNT_LOCK   RW0    [15:0] lock-loss count
``0x024``    CNT_DROP   RW0    [15:0] FIFO-drop count
``0x028``    CNT_FRAME  RW0    [15:0] framing-error count
``0x040+8s`` HOP[s]     RW     [10:0] HopID, reset 0
``0x044+8s`` LEN[s]     RW     [8:0] payload length in bytes, reset 252
``0x060+4s`` CNT_OVF[s] RW0    [15:0] MTPs dropped by stream s
``0x070+4s`` CNT_PKT[s] RW0    [31:0] packets of stream s written to the packet buffer
``0x100+4i`` SHADOW[i]  RW     [2] VALID, [1:0] STREAM, reset 0 (i = 0 to 63)
``0x200+4i`` ACTIVE[i]  RO     [2] VALID, [1:0] STREAM (i = 0 to 63)
============ ========== ====== ==========================================================

RW0 marks a counter. CNT_PKT saturates at ``32'hFFFF_FFFF`` and the other
counters at ``16'hFFFF``, and any write clears them. At the full rate of one
stream (about 38 million packets a second at the reset LEN of 252 bytes),
CNT_PKT saturates after about 110 s. A write to LEN whose bits 8:0 are not a multiple of 4 from 4 to
256 is refused with SLVERR. A write to SHADOW while SWAP_ARMED or LOAD_PENDING is
set is refused with SLVERR. ``status_irq`` is high while any bit of IRQ is set
together with its bit in IRQ_EN.

ID identifies the block and its revision as follows.

========= ========= =========================================================
Bits      Value     Meaning
========= ========= =========================================================
[31:16]   ``4450``  block code, ASCII "DP"
[15:8]    ``01``    major revision
[7:0]     ``02``    minor revision, ``00`` in release 1.0 and ``01`` in 1.1
========= ========= =========================================================

Release 1.1 differs from this description in its ID, which reads
``32'h4450_0101``, and in the registers that it leaves frozen while the
ingress gate is closed (datasheet, section 6.3): ``status_irq``,
``status_link_up``, STATUS.LANE_LOCK, LINK_UP, MTP_LOCK and the swap state,
and in its counters and sticky flags, which saw the rx events and FIFO drops
of a closed period by their parity when the gate opened.
Release 1.0 also reads ``32'h4450_0100`` in ID, and its CNT_PKT[s] holds 16
bits ([15:0]), saturates at ``16'hFFFF`` and reads 0 in bits 31 to 16. The
ports are the same in all three releases.

The registers on ``cfg_clk`` are CTRL, IRQ_EN, HOP, LEN and SHADOW. The
registers on ``core_clk`` are STATUS, IRQ, the counters, ACTIVE, and the
swap state behind SWAP. STATUS.LANE_LOCK and LINK_UP, ``status_irq`` and
``status_link_up`` are on the ungated ``core_clk`` and follow while the
ingress gate is closed, while STATUS.MTP_LOCK reads 0 then. A SWAP command
opens the ingress gate, which stays open while a swap is armed or a load is
pending. A ``core_clk`` register is read over a timed path,
and a write to it reaches it in the core cycle that ends on the next
``cfg_clk`` rising edge.

A read returns the value that the register holds in the core cycle ending at
the acceptance edge. A ``core_clk`` register that changes at that same edge
is read with its old value in silicon, because ``cfg_clk`` is derived from
``core_clk`` and the read data register is timed for hold against it. A
simulation without delays returns the new value, because it updates the
``core_clk`` registers before the ``cfg_clk`` edge of the same instant. A
check that can run without delays must therefore accept either value for
such a read, and software must not depend on which one it gets.

6. Simultaneous events
======================

Where two requests meet on one register or resource, the outcome is fixed
as follows.

===================================================== =================================================
Requests in the same core cycle                       Outcome
===================================================== =================================================
counter event and a write to the counter              the counter clears and the event is lost
sticky flag event and a W1C of that bit               the flag stays set
ARM together with DISARM in one write                 DISARM wins and nothing is armed
LOAD together with ARM in one write                   both are recorded, and the next header loads
ARM while a swap is armed                             no change
DISARM in the cycle of the swap                       the swap takes effect and the arm is clear
DISARM while a load is pending                        SWAP_ARMED clears, the load stays pending
an MTP header with ACT while armed and a load pending one copy is made and both clear
SHADOW write accepted while the swap occurs           refused with SLVERR, since the arm was set
stream enable set during a drain                      acted on when the drain ends
two streams eligible in the packetizer                round-robin from the stream after the last served
===================================================== =================================================
