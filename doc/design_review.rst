=====================================
Arda-DPIN Architecture Review Record
=====================================

1. Review
=========

The architecture plan of the adapter was reviewed before design work began,
by reviewers who had no part in writing it. A first review raised thirteen
findings (DR-1 to DR-13) and a second review six further cases (R2-1 to
R2-6). A third review read the landed runs and raised ten more (R3-1 to
R3-10). Each case below has a decision, and the decisions that set behaviour
now stand in the datasheet or in Arda-DPIN Ports and Registers. Each
decision names the testbench run or flow check that covers it. Testbench
runs are named by their ``+test=`` argument.

2. First review
===============

The findings of the first review and their decisions are listed below.

===== ======== ======================================== ======================================== ===========================
ID    Severity Case                                     Decision                                 Covered by
===== ======== ======================================== ======================================== ===========================
DR-1  high     Both FIFO pointers stand at 37 and       No reset clears a pointer. A reset       ``reset_rx`` and
               ``rx_rst_n`` clears the write pointer    starts a flush, each side clears its own ``reset_core``, with
               while the flush request is still         pointer inside it, and reads resume only one-cycle pulses and
               crossing. The read side sees a non-empty after both acknowledgements return. A    ``rx_clk`` stopped during
               FIFO and reads stale words out of MTP    one-cycle pulse is held until the flush  ``rx_rst_n``
               phase. A short ``core_rst_n`` pulse, or  ends (datasheet 7.4).
               an ``rx_clk`` that stops in reset, fails
               the same way.

DR-2  high     With ``pkt_ready`` low and 800 bytes     An enable bit is acted on only in the    ``streams``
               held for stream 1, software clears and   stopped state. Setting it during a drain
               sets its enable 500 ns apart. The        takes effect when the drain ends
               4-cycle clear runs on live data, the     (datasheet 6.2).
               bytes are lost uncounted, and a packet
               goes out whose header length does not
               match its bytes.

DR-3  high     Stream 2 runs with HopID 9 and 600 bytes HopID and payload length are copied into ``reset_cfg``, checking
               buffered when ``cfg_rst_n`` alone resets ``core_clk`` working registers when a    every drained packet and an
               the HopID and both allocation banks. The stream starts, and the active bank is a  AXI access in the first
               drained packets carry the default HopID, ``core_clk`` register. Only              cycle after the reset
               and the active bank changes within an    ``core_rst_n`` clears them (datasheet
               MTP.                                     6.1 and 7.2).

DR-4  medium   A stream-buffer overflow is flagged for  Counters, sticky flags, the swap state   scoreboard count of every
               one core cycle while ``cfg_phase`` is    and the active bank are ``core_clk``     counter in all runs, events
               low. No ``cfg_clk`` flip-flop sees it,   registers read over timed paths. A       in ``errors``
               so the count and the interrupt stay      ``cfg_clk`` command is taken in one core
               unchanged. A missed clear of the swap    cycle only (datasheet 8.3).
               arm swaps the old table in again at the
               next ACT.

DR-5  medium   Software arms a swap, no ACT arrives,    A shadow write is refused with SLVERR    ``swap``
               and software rewrites the shadow bank.   while a swap is armed or a load is
               An ACT after 20 of 64 writes makes a     pending. SWAP_ARMED is readable, and
               half-written table active.               DISARM cancels the swap (datasheet 5.2).

DR-6  high     With 252-byte payloads the packets of    The packetizer keeps each stream's       ``workload`` with eight or
               one stream start at byte 0, 12, 8 and 4  payload offset and up to three carried   more packets per stream,
               of a 16-byte line in turn. A fixed       words, and realigns every beat with a    alone and interleaved, and
               4-byte shift loses or repeats 4 to 12    four-position word shifter (datasheet    the ``saturation`` output
               bytes in three packets of four, and the  4.6).                                    rate
               extra read drops the output below 16
               bytes per cycle.

DR-7  medium   The two halves of a word pass in         Latency is counted to the later half of  latency script, worst slot
               consecutive cycles, so slots 4 to 7      the word, and one spare stage is kept    position of a word
               reach the accumulator a cycle after      for the broadcast register (datasheet
               slots 0 to 3. Two reserved wire stages   4.3 and section 5.1 below).
               on top of that exceed the limit of 9
               cycles.

DR-8  high     The Liberty views of the copies show     AXI outputs change, and inputs are       AXI edge assertion against
               ``cfg_clk`` registers as ``core_clk``    sampled, only at ``cfg_clk`` edges       ``cfg_phase`` in every run,
               registers, so the top times the AXI      (ports and registers 4). At the top the  timing check of
               ports against 943 ps. An output launched AXI ports carry a two-cycle setup        ``dpin_pair``
               at about 400 ps of ``cfg_clk`` insertion multicycle on ``core_clk`` with its hold
               has 160 ps left after the 755 ps output  companion and a written reason.
               delay and 28 ps of uncertainty, and
               fails by about 370 ps.

DR-9  high     The enable flip-flops and the core reset These flip-flops hang on short ungated   insertion and skew script
               synchronizer on a trunk tap at 150 ps,   branches balanced to the leaf latency,   after CTS, per region and
               against leaves at 320 ps, give 170 ps of beside their gates, and the enable paths per domain
               skew within ``core_clk``. The            keep over 500 ps of slack. The divider
               synchronized reset then needs about 178  alone stays on an early tap as a clock
               ps of hold padding at SS.                network element and is left out of the
                                                        skew group (datasheet 8.1 and 8.2).

DR-10 high     The top has no registers, so its port    Each copy's transport port passes a      timing and clocks checks of
               budgets count from the clock port.       register slice of the top, and           ``dpin_pair``,
               ``pkt_data`` then needs the top trunk,   ``cfg_phase`` passes one register and is ``ready_toggle``
               320 ps of block insertion,               inverted (ports and registers 2). The
               clock-to-output and two buffers, about   slice form was changed by R2-1 (section
               470 ps with derate, against the 445 ps   4.2).
               left by the 470 ps output delay and 28
               ps of uncertainty.

DR-11 medium   Sixteen macros with 78 driven inputs and The repair line is 9,000 cells and write first synthesis count, hold
               about five hold buffers each need 6,240  masks are tied high. The stream pairs    buffers per macro in the
               buffers, more than the 5,000 planned for stand in two rows on the north and south block's run records
               tree, scan and repair together. Four     edges with 10 um pin channels, and the
               stream slices in one south row leave a   mid-height band is left to crossbar
               3.8 um pin channel per pair.             stage 2 and the accumulators (datasheet
                                                        4.1 and 9).

DR-12 medium   A corrupted length byte larger than the  Superseded by R2-2 (section 5.3).        ``errors``
               stream's slots in that MTP lets fill
               bytes pass as payload with no error.

DR-13 medium   Scaling the PDK's one measured case      The IR drop is split between the block   IR check of
               (2.7% at 1.6 W/mm2 with bumps 50 um      and the top, per rail. Each bump feeds a ``dpin_adapter`` and
               apart, one source point each) to this    source point on every strap under it,    ``dpin_pair``
               block's density gives at least 1.7% for  and the pitch is set from the first IR
               the top with bumps at 40 um.             run. The split, first 0.8% and 1.7%, is
                                                        now 1.3% and 1.2% (datasheet 9 and
                                                        section 5.4).
===== ======== ======================================== ======================================== ===========================

3. Second review
================

The cases of the second review and their decisions are listed below.

===== ======== ======================================== ======================================== ===========================
ID    Severity Case                                     Decision                                 Covered by
===== ======== ======================================== ======================================== ===========================
R2-1  high     With plain registers on the top's        The top's transport registers are        ``ready_toggle``,
               transport ports the copy sees            two-entry valid/ready slices. Both       ``workload``
               ``pkt_ready`` a cycle late. A beat is    levels follow ordinary valid/ready, and
               lost or repeated whenever ``pkt_ready``  the top adds one cycle of latency (ports
               falls unless both ends keep to a ready   and registers 2 and 3).
               latency of two cycles, which ordinary
               valid/ready does not.

R2-2  high     A length byte in each stream's slots     The length byte is removed. Fill is      ``workload``,
               takes payload room, so a stream holding  removed as whole control half blocks at  ``saturation`` reaching
               all 63 data slots cannot carry 16 bytes  the lane front ends, and every byte of   16.0 bytes per cycle
               per core cycle. A corrupted length byte  an allocated slot is payload (datasheet
               can also pass fill as payload (DR-12).   3.4 and 3.5).

R2-3  high     The domain resets come straight from     Each domain reset passes two more        ``reset_cfg``,
               synchronizers that assert                ordinary flip-flops after its            ``reset_core`` and
               asynchronously. A reset that begins near synchronizer, so assertion is            ``reset_rx`` with one-cycle
               a clock edge can leave a domain's        synchronous as well as release. The      pulses, four-state reset
               registers half cleared while another     synchronizer stretches a short pulse     simulation
               domain samples them.                     until the clock releases it (datasheet
                                                        7.1).

R2-4  high     ``core_rst_n`` clears the active bank,   A LOAD command copies the shadow bank at ``swap``
               and a swap waits for ACT. The source has the next MTP header with or without ACT
               no reason to send ACT, so no stream      (datasheet 5.2).
               receives slots again until the source
               changes its allocation.

R2-5  medium   A stream disabled while the link is down Link loss counts as an MTP boundary for  ``streams``, with a stop
               waits for an MTP boundary that never     stopping, and from release 1.2 so does   while the link is down;
               comes, so it neither drains nor stops.   the end of an MTP that no word follows.  ``stop_idle`` (1.2), with
               Which resets open the regional gates is  ``cfg_rst_n`` and ``rx_rst_n`` open no   ``rx_valid`` low and with
               not defined.                             gate, and ``core_rst_n`` opens all six   fill only
                                                        (datasheet 6.2 and 6.3).

R2-6  high     With ``core_rst_n`` and ``cfg_rst_n``    A port-enable flip-flop, cleared         ``reset_both``
               both asserted the divider is held and    asynchronously, masks every AXI ready
               ``cfg_clk`` stops, so the AXI registers  and valid until ``cfg_clk`` has clocked
               never see their reset. Their ready and   the reset into the registers behind the
               valid outputs keep stale values, and a   port (datasheet 7.3).
               master can complete a handshake with a
               port in reset.
===== ======== ======================================== ======================================== ===========================

4. Review of the landed runs
============================

A later review read the landed runs full-6 and pair-3 (layout pictures, run
records, constraints, flow settings and the pending list). Its findings and
decisions are listed below.

===== ======== ======================================== ======================================== ===========================
ID    Severity Case                                     Decision                                 Covered by
===== ======== ======================================== ======================================== ===========================
R3-1  medium   The flow derived the block outline from  The die and core are set explicitly      ``check_place``,
               ``CORE_UTILIZATION``, so any new         (203.9 x 103.95 um, 21,195 um2). The     ``die_area_um2`` goal
               synthesis moved it.                      utilization script still reports the
                                                        starting figure against 52%.

R3-2  high     Shift hold missed by 56.4 ps at the 16   In ``func`` the ``scan_in`` ports are    ``slack`` of
               scan inputs. Their functional budget of  static, with a zero arrival and the      ``dpin_adapter``, shift
               472 ps put the first SI pins short of    bound. Shift hold is repaired at SS and
               setup, and the functional setup repair   FF with 20 ps of margin.
               removed the shift hold cells again.

R3-3  medium   The ``rtl`` check left 1,108 registers   Register names are kept through          ``rtl`` and ``equiv`` of
               unmatched, because synthesis merged or   synthesis, and registers that the RTL    ``dpin_adapter``
               removed registers the RTL holds          held constant are removed from it.
               constant.

R3-4  medium   ``core_clk`` insertion stood at 347.1 of The clock cells of the trunk and the six ``scripts/clock_table``,
               350 ps and skew at 77.1 of 80 ps, which  regional gates take their LVT twins, and every figure with 10 ps of
               leaves no room for closure ECOs. One     a register left on an inner tree net     margin at SS and FF
               ingress flop on an inner tree net was    moves to the nearest buffer below it.
               30 ps early.

R3-5  medium   An ECO on the routed block broke         The ECO is a scripted stage of the flow  ``runs/eco_stage.rst``
               connectivity on about 8,000 untouched    between routing and the final report.
               nets and crashed detailed route.

R3-6  high     The copies' views time the AXI inputs    The views or the block's AXI budgets are flat timing against the
               with a ``cfg_clk`` latency about 35 ps   made to match the real divided clock.    top's sign-off,
               earlier than the real divided clock, so                                           ``runs/interface_timing.rst``
               flat timing missed hold by 21.4 ps where
               the top passed.

R3-7  medium   The top carried about 530 hold cells on  The block budgets ``rx_data`` and        ``slack`` of both levels
               the PHY inputs, because the block        ``rx_valid`` from its ``rx_clk`` pin, so
               budgeted them from its mean ``rx_clk``   the hold cells sit inside each copy.
               arrival.

R3-8  medium   Flat ``check_setup`` found 4             Each is constrained, with its reason in  flat timing, both modes
               unconstrained SI pins in ``func`` and    the SDC.
               14,258 unconstrained endpoints in
               ``shift``.

R3-9  medium   The top's ``cfg_phase`` registers stood  The top's own registers are placed in    ``clocks`` and
               beyond the copies, so their clock and    regions beside the copy pins that they   ``electrical`` of
               ``scan_en`` wires broke the slew limits. serve.                                   ``dpin_pair``

R3-10 medium   The copies' RTL assertions fired from a  The assertions hold only after the first ``gatesim`` of
               random start before reset had acted.     reset. The change touches assertions     ``dpin_pair``
                                                        only.
===== ======== ======================================== ======================================== ===========================

5. Notes
========

5.1 Latency count (DR-7)
------------------------

The review counted 8 cycles from the read to the accumulator for slots 4 to
7. The datasheet counts from the edge at which the FIFO macro samples the
read address (edge 0) to the edge at which the later half is written into
the accumulator (edge 7), which gives 7. The spare broadcast stage makes 8
against the limit of 9. Both counts describe the same pipeline, and the
latency script measures by the datasheet count.

5.2 Top registers (DR-10 and R2-1)
----------------------------------

The first fix placed one register of the top on every ``core_clk`` port and
let the copies accept a ready latency of two cycles. R2-1 replaced the
transport registers with two-entry valid/ready slices, so the transport
ports follow ordinary valid/ready at both levels. The ``cfg_phase`` register
and its inversion are kept. The AXI, PHY and status ports pass straight to
the copies.

5.3 Length byte (DR-12)
-----------------------

DR-12 is superseded. R2-2 removed the length byte, so no field can claim
more bytes than the stream's allocation in an MTP. The framing errors that
remain are a missing MTP header code and a link word with mixed data and
control half blocks (datasheet 5.3). The ``errors`` run must inject both
and check the output and the framing-error counter against the model.

5.4 Bump pitch (DR-13)
----------------------

The bump pitch was chosen from the first IR run of ``dpin_pair`` and is
stated in the datasheet (21.6 um, 16 um pads). The first split of 0.8% for
the block and 1.7% for the top was an estimate made before any IR run. Runs
full-5 and pair-3 gave 1.55% (VDD) and 1.62% (VSS) in the block and 0.93%
at the top, so the top, which had room, gave 0.5 points of its share to the
block. The shares are now 1.3% and 1.2%, which still add up to the 2.5% per
rail of the specification.

6. State of the covers
======================

The table below gives the state of each cover on the routed block of run
full-10 and the top of run pair-8, both built by one ``make signoff`` from
a clean checkout of commit 2044256. The testbench runs pass at both levels,
and so do both mutation checks.

============ ======================================================= ========
Case         Figure or result                                        State
============ ======================================================= ========
DR-1 to DR-6 every named run passes                                  closed
DR-7         worst slot latency 7 cycles (``scripts/latency.sh``)     closed
DR-8         AXI edge assertion in every run; the top's sign-off     closed
             passes on the views, and flat timing against the real
             ``cfg_clk`` passes with AXI input hold +168.2 ps at SS
DR-9         ``core_clk`` skew 46.6 ps, ``cfg_clk`` mean 37.5 ps     closed
             from the ``core_clk`` mean, at SS
             (``scripts/clock_table``)
DR-10        ``ready_toggle`` passes; the top's port budgets, clocks closed
             and electrical checks pass
DR-11        both levels routed with no overflow; 887 hold cells in  closed
             front of the SRAM inputs and 8,808 cells added by the
             flow against the repair line of 9,000
             (``scripts/macro_hold``, ``runs/hold_cells.rst``)
DR-12        superseded by R2-2                                      closed
DR-13        block drop 1.03%, top drop 0.73%, against 1.3% and 1.2% closed
R2-1 to R2-6 every named run passes; R2-3 and R2-6 now also with     closed
             the joint-reset fix of ``runs/gatesim_reset.rst``
R3-1         die 203.9 x 103.95 um, 21,195 um2; ``check_place``      closed
R3-2         shift hold +44.1 ps at SS and +13.8 ps at FF             closed
R3-3         ``rtl`` and ``equiv`` pass                              closed
R3-4         every clock-table figure keeps 33.4 ps or more at SS    closed
             and FF (``doc/handoff/clock_table.rst``)
R3-5         the ECO stage repaired 456 nets and routed the block    closed
             again with 0 markers in the clean run
R3-6         flat timing passes; with the derates in the views'      closed
             check values the top reads AXI input hold 4.2 ps (FF)
             and 7.1 ps (SS) better than flat timing, against 23 and
             36 ps before (``runs/interface_timing.rst``, section 5)
R3-7         the top carries no hold cell on its PHY or AXI inputs   closed
R3-8         flat ``check_setup`` clean in both modes                closed
R3-9         no slew over its limit at the top                       closed
R3-10        the top's gate simulation passes 20 of 20               closed
============ ======================================================= ========

5. Release 1.1 ECO plan
=======================

Release 1.1 widens CNT_PKT to 32 bits as an ECO on the routed 1.0 block
(specification, section 14). The finding that started it is listed first,
as CNT-1. The plan of the ECO was then reviewed once against the
requirements and the landed project, and its findings are E-1 to E-5. The
table gives each case with the test or run that covers it, and section 6
gives the state after the runs of release 1.1.

===== ======== ======================================== ======================================== ===========================
Case  Severity Failing case                             Fix                                      Covered by
===== ======== ======================================== ======================================== ===========================
CNT-1 high     One stream at UHBR20 carries about 38    CNT_PKT[s] holds 32 bits and saturates   bench run
               million packets a second at LEN 252, so  at ``32'hFFFF_FFFF``, about 110 s at     ``packet_count``, which
               the 16-bit CNT_PKT saturates after about the full rate. ID reads                  fails on the 1.0 RTL; the
               1.7 ms and a read once a frame always    ``32'h4450_0101``.                       saturation proof
               returns ``16'hFFFF``.                                                             (``runs/eco_counter_test.rst``)
E-1   high     The top is signed off again with the     The top has a 1.1 configuration and      ``levels`` and ``bench``
               1.1 views, but its design file lists the design file of its own, with the         of the 1.1 top
               1.0 RTL, so ``levels`` fails and the     patched copy, the 1.1 views and GDS and
               top's bench runs 16-bit counters.        the 1.1 block run. The 1.0 files stay.
E-2   high     A repairing session writes back the      Extraction runs in a session that writes ECO run record
               database that it extracted, OpenRCX has  only the SPEF, repair reads the          (``runs/eco_1_1.rst``);
               rewritten the wires, and the kept wires  unextracted database with it, and the    routing, DRC and LVS of 1.1
               then read back with hundreds of          route takes only the nets without wires.
               thousands of markers.                    If that fails, its cause is recorded
                                                        and the block is routed from the kept
                                                        guides.
E-3   medium   runs/signoff.csv has no rows for the 1.1 Each 1.1 configuration runs in full with ``record`` in the clean
               configurations, so ``record`` fails in   ``--record`` before the clean run.       ``make signoff``
               the clean run and make stops.
E-4   medium   CNT_PKT bits 31 to 16 reach the read     The frozen table excepts exactly the     ``frozen`` of the 1.1 block
               data registers of ``u_axi_slave``, and   changed cone: the counters, the read
               64 registers are new, so an except that  data bits, the registers after the new
               names only the register file fails.      scan flops and the removed cells.
E-5   medium   The top's macro entry takes one Liberty  One view per corner holds both modes'    the 1.1 top's shift timing
               per corner, so separate shift views are  arcs, and the top's shift SDC clocks the against flat timing
               either unread or replace the functional  copies at their ``scan_clk`` pins.       (``runs/views_both_modes.rst``)
               arcs.
===== ======== ======================================== ======================================== ===========================

6. State after the 1.1 runs
===========================

The state of each case is given below, from the ECO run eco-3 and its top
pair-eco-3, both built by the clean ``make signoff`` of commit ed5ea2f.
They repeat the figures of eco-2 and pair-eco-2, built earlier in the
working tree.

===== ============================================================ ========
Case  Figure or result                                             State
===== ============================================================ ========
CNT-1 ``packet_count`` passes on 1.1 and fails on 1.0; the proof   closed
      of the 32-bit saturation passes and fails on 1.0 and on two
      mutated copies (``runs/eco_counter_test.rst``)
E-1   the 1.1 top reads the patched copy, the 1.1 views and GDS;   closed
      its ``levels`` check passes on pair-eco-3
E-2   extraction writes only the SPEF; the incremental route of    closed,
      the open nets stopped four times on DRT-1231, so the block   routed
      is routed from its kept guides (``runs/eco_1_1.rst``,        from the
      section 4); 0 markers, DRC and LVS pass                      guides
E-3   both 1.1 configurations ran in full with ``--record``, and   closed
      ``record`` passed at both levels in the clean run
E-4   ``frozen`` passes with an except of 128 counters, 17 read    closed
      data bits, 13 chain registers and 514 removed cells
E-5   one view per corner with both modes; the top's shift timing  closed
      of the copies' scan inputs reads within 18 ps of flat timing
      (``runs/views_both_modes.rst``)
===== ============================================================ ========

7. Release 1.1.1 timing ECO plan
================================

Release 1.1.1 is a timing ECO on the routed 1.1 block. It sizes the tap
buffers that the 1.1 change inserted, removes the 1.1 hold buffers on
endpoints that the change never touched, and routes only the nets whose
pins moved or whose driver changed. The function is that of 1.1. The plan
was reviewed once against the requirements and the landed 1.1 records,
and its findings are T-1 to T-4. Section 8 gives the state after the
1.1.1 runs.

===== ======== ======================================== ======================================== ===========================
Case  Severity Failing case                             Fix                                      Covered by
===== ======== ======================================== ======================================== ===========================
T-1   high     Two of the proposed route methods had    Three methods that differ in kind: the   the 1.1.1 run record
               already failed in 1.1 (access points for DRT-1231 retry loop to a stated cap, a   (``runs/eco_1_1_1.rst``)
               every pin, held wires marked FIXED or    scratch session in which every held net  and ``goals`` of its
               dont_touch), so three tries would end in is special wiring and only the changed   sign-off
               the fallback that routes every signal    nets are routed, and the router's
               net again, as in 1.1.                    incremental mode in one session.
                                                        nets_rerouted is set for each method
                                                        before its run.
T-2   high     The worst 1.1 paths run through the taps Each candidate size is judged for setup  the sizing table of the run
               into ``packet_count_q`` D pins, whose    at SS and for hold at FF and SS in both  record, and sign-off of
               cone also carries the ``cfg_clk`` clear  modes, and the smallest size and slowest both modes
               term. A tap sized for setup alone can    flavour that meet both is taken. The
               push those pins under the shift floor at setup goal is set after hold repair.
               FF.
T-3   medium   The plan quoted 10 ps of hold after      The floors of the 1.1 sessions are kept  shift hold at FF and SS in
               routing as the repair floor, so a repair (shift below 10 ps repaired to 20 ps,    the 1.1.1 sign-off
               to 10 ps before the route would end near func below 0 ps to 10 ps), and one hold
               4 ps.                                    round after the route is allowed.
T-4   medium   ``scripts/macro_hold`` counted cells by  The count takes every buffer or delay    ``scripts/macro_hold`` on
               name, so the 72 tap and 4 scan enable    cell with the ECO mark. The 1.1 figure   1.1 and 1.1.1, and the
               buffers of 1.1 were left out: 1.1 holds  is corrected, the 1.1.1 hold cells are   side-by-side table
               9,067 cells against the line of 9,000.   marked, and the 1.1 hold buffers that
                                                        the change never needed are removed.
===== ======== ======================================== ======================================== ===========================

8. State after the 1.1.1 runs
=============================

The state of each case is given below, from run timing-1, built in the
working tree on eco-4 (``runs/eco_1_1_1.rst``).

===== ============================================================ ========
Case  Figure or result                                             State
===== ============================================================ ========
T-1   the scratch method routed the 96 changed nets with 0         open
      markers and kept the wires of the other 57,740, but sign-off
      found 25 spacing violations against held nets; the retry
      and incremental methods passed on a copy with 6 nets (34.1
      and 46.1 min) and were not run on the block; ``goals`` of
      the 1.1.1 sign-off is in the run record
T-2   2 taps resized (BUFx3 R, BUFx4f L), each judged at SS and    open
      FF in both modes; routed setup +70.5 ps at SS in the flow's
      final report; the 1.1.1 sign-off of both modes is in the
      run record
T-3   floors of 10 and 0 ps repaired to 20 and 10 ps before the    open
      route, on changed paths only: 6 hold cells at four SRAM
      address pins; routed hold +16.9 ps at FF in ``func``
T-4   ``scripts/macro_hold`` counts ECO buffers by their mark:     closed
      1.1 holds 9,067 (listed in ``signoff/pending``), 1.1.1
      holds 8,986
===== ============================================================ ========
