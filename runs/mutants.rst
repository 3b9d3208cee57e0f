============================
Arda-DPIN Mutant Run Record
============================

1. Runs
=======

The mutant check of the sign-off tool was run on both levels, first with
the bench as committed and then with the two bench changes of section 3.
Each run wrote to an output folder of its own. ::

  signoff run signoff/dpin_adapter.toml --only mutants --out OUT
  signoff run signoff/dpin_pair.toml --only mutants --out OUT

Only the bench changed between the runs, so both runs drew the same 50
mutants at each level with the same numbers. The block draw puts every
mutant into both copies. The scores are given below.

================ ============ ============ ============== ==============
Level            All, before  All, after   Control before Control after
================ ============ ============ ============== ==============
``dpin_adapter`` 28 of 30     29 of 30     17 of 20       18 of 20
``dpin_pair``    28 of 30     28 of 30     20 of 20       20 of 20
================ ============ ============ ============== ==============

Both levels pass the bars (85% of all, 70% of control) before and after.
The block moves from 93.3% and 85% to 96.7% and 90%. The top stays at
93.3% and 100%. Its control mutant 105 hung in ``saturation`` before and
fails in ``ready_toggle`` after, which counts the same. The mutant of the
cfg root multiplexer select (block 20 in an older draw) is already caught
by the ``scan_clk`` access in ``saturation``.

2. Survivors
============

The survivors of the first runs are listed below with the tool's text,
the behaviour at the ports and the bench change.

===== ============================= ===================================== ============================== ======== =========
ID    Mutation                      Port behaviour                        Bench change                   Before   After
===== ============================= ===================================== ============================== ======== =========
B19   ``cfg_strobe`` inverted       every command from a ``cfg_clk``      ``status_irq`` timed after a   survived caught
                                    register acts one core cycle early,   W1C of IRQ and after an
                                    so ``status_irq`` falls one cycle     IRQ_EN write
                                    early after a W1C
B21   ``descriptor_last[10]`` reset ``pkt_last`` and ``pkt_bytes``        none, no idle value is         survived survived
      to 2 instead of 0             while ``pkt_valid`` is low before     specified
                                    the 11th packet after a core reset
B96   descriptor write enabled in   one stale descriptor, only when the   none, as B21                   survived survived
      reset                         egress registers see a single reset
                                    edge, seen as in B21 at most
B101  ``fetch_read`` stuck at 1     bytes past ``pkt_bytes`` in a short   none, those bytes are not      survived survived
                                    last beat made of carried words, and  specified
                                    ``pkt_data`` while ``pkt_valid`` is
                                    low
B108  working registers load in     a HOP or LEN write that lands within  HOP written right behind the   survived caught
      CLEAR instead of on leaving   three core cycles after the stream    enable with the ingress gate
      STOPPED                       leaves STOPPED reaches the stream     closed, for each stream
T23   ``break_mask`` reset of       none                                  none                           survived survived
      stream 0 of copy 1 writes
      line l xor 16
T29   as T23, stream 2, line l      none                                  none                           survived survived
      xor 2
===== ============================= ===================================== ============================== ======== =========

B stands for the block draw and T for the top draw. The tool gave the
first-run survivors as follows. ::

  note: survivor 19 (all): rtl/clock_reset.sv:113: u_clock_reset.cfg_strobe inverted
  note: survivor 21 (all): bit 1 of a constant inverted in 'memwr_v2', in the logic of u_packet_buffer.descriptor_last (Yosys's $memwr_v2, pin DATA, bit 1 of 5)
  note: survivor 96 (control): rtl/packet_buffer.sv:80: bit 0 of a constant inverted in 'for (int i = 0; i < DESCRIPTORS; i++) begin', in the logic of u_packet_buffer.descriptor_last
  note: survivor 101 (control): rtl/packetizer.sv:512: u_packetizer.fetch_read stuck at 1
  note: survivor 108 (control): rtl/stream_control.sv:184: 'state[s] == STOPPED' inverted in 'state[s] == STOPPED && state_next[s] == CLEAR', in the logic of u_stream_control.work_hop_id
  note: survivor 23 (all): bit 4 of a constant inverted in 'memwr_v2', in the logic of u_adapter1.g_stream[0].u_stream_buffer.break_mask (Yosys's $memwr_v2, pin ADDR, bit 4 of 6)
  note: survivor 29 (all): bit 1 of a constant inverted in 'memwr_v2', in the logic of u_adapter1.g_stream[2].u_stream_buffer.break_mask (Yosys's $memwr_v2, pin ADDR, bit 1 of 6)

3. Bench changes
================

Both changes are in the ``streams`` run, which now takes 4.0 s instead of
3.2 s. The ten runs take 24.4 s together and pass on the unchanged RTL.
The new AXI tasks drive the pins themselves, so that the bench knows each
acceptance edge and can place two writes two ``cfg_clk`` cycles apart. The
channel servers leave at least three ``cfg_clk`` cycles between writes.

For B19, a W1C of IRQ must reach the register in the core cycle that ends
on the next ``cfg_clk`` rising edge (Arda-DPIN Ports and Registers,
section 5), while IRQ_EN is a ``cfg_clk`` register that changes at the
acceptance edge. ``status_irq`` follows both through the same path, so its
fall after the W1C must come exactly two core cycles after its fall after
an IRQ_EN write of 0. The unmutated design gives 1 and 3 cycles, the
mutant 1 and 2. ::

  BENCH ERROR at 14259.103 ns: copy 0: status_irq fell 2 core cycles after a W1C and 1 after an IRQ_EN write, expected 2 more

For B108, the datasheet (section 6.1) copies HopID and length into the
working registers when the enable bit is set. With every stream stopped
and INGRESS_ON clear the ingress gate is closed, and the state machine
starts only once the enable has reopened it. A CTRL write and a HOP write
accepted two ``cfg_clk`` cycles apart then land while the stream is in
CLEAR. For each stream in turn, the packets that follow must carry the
HopID from before the HOP write, and at least one packet must arrive. ::

  BENCH ERROR at 13957.343 ns: copy 0: packet with unknown HopID 960 (header 03c02888)

4. Remaining survivors
======================

Each remaining survivor was run through all ten runs with a copy of the
bench that records every output port of both copies at each core negedge,
and the record was compared with that of the unmutated design. The copy
was not kept. The last full sign-off runs of full-6 and pair-3 left the
same five survivors. The block's draw numbers them 21, 97 and 102 there,
and the top's 23 and 29.

=========== =================================================== ===========================================
ID          Ports that differ                                   Why no port check can fail on it
=========== =================================================== ===========================================
B21 (21)    ``pkt_last`` and ``pkt_bytes`` while ``pkt_valid``  the values are not defined while
            is low, 155 samples                                 ``pkt_valid`` is low
B96 (97)    none in the ten runs, at most as B21                as B21
B101 (102)  ``pkt_data`` while ``pkt_valid`` is low and above   neither is defined, and every byte up to
            ``pkt_bytes`` in a short last beat, 20,840 samples  ``pkt_bytes`` is unchanged
T23, T29    none                                                the reset value of a drop mask is never read
=========== =================================================== ===========================================

B21 and B96 change the reset value of one packet buffer descriptor. While
idle, the packet buffer shows the descriptor at its read pointer, which is
written before it is ever offered, so the change reaches the port only as
``pkt_last`` and ``pkt_bytes`` with ``pkt_valid`` low. B96 acts only in the
first cycle of a core reset, and a reset that reaches the egress registers
for two cycles hides it entirely.

B101 loads the packetizer's align register on every cycle. A stream buffer
macro holds its last read line, so the extra loads repeat the line of the
stream's last read, and only the unused words of a short last beat, which
come from carried words alone, change.

Arda-DPIN Ports and Registers (section 3) now states that the transport
outputs are not defined while ``pkt_valid`` is low, and that the bytes above
``pkt_bytes`` carry no data. The three block mutants change nothing else, so
every sample they produce is one that the unmutated design may also legally
produce. A port check that failed on them would reject a design that meets
the interface. They stay as survivors.

T23 and T29 change no port sample in any run, and they cannot. A line's
drop mask reaches a packet flag only if the line lies in the window of a
packet, and a stream is eligible only once every word of that window has
been written since its last clear or reset. Each line write rewrites its
mask, so a mask left from before the clear is never read. The reset of the
masks is therefore redundant. The proof did not finish within its minute,
and only a longer proof or the removal of the reset from the RTL would
settle them.

5. Reads at a coinciding edge
=============================

A read of a ``core_clk`` register accepted at the ``cfg_clk`` edge where
the register changes returns the old value in silicon. In the zero-delay
simulation, ``cfg_clk`` is generated from a ``core_clk`` flip-flop, so the
``cfg_clk`` registers sample after the ``core_clk`` registers of the same
edge have changed, and the read returns the new value. A check of B19
built on such a read was tried first and dropped, because it returned the
new value with and without the mutant.

Arda-DPIN Ports and Registers (section 5) now allows either value for such
a read. The ``streams`` run reads CNT_PKT[0] at the edge where a clear
lands, and fails on any value other than the count before the clear or 0,
and on a read accepted at any other edge. In the zero-delay simulation
both copies read 0. The check was seen to fail on a copy of the RTL whose
read multiplexer inverts bit 0 of CNT_PKT while its clear is pending, and
that copy was not kept. ::

  BENCH ERROR at 14272.305 ns: copy 0: CNT_PKT[0] read at its clear edge returned 00000001, expected 0000004a or 0

Which value silicon returns is not checked, since that needs a simulation
with delays.
