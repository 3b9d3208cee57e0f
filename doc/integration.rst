================================
Arda-DPIN Integration Notes
================================

1. Design
=========

The adapter is delivered as one hard block, ``dpin_adapter``, which the
router places twice. Each copy takes four lanes from its own receive PHY on
``rx_clk``, sends USB4 tunneled packets to the transport switch on
``core_clk`` and is configured over its own AXI4-Lite port. The project's top
level ``dpin_pair`` shows the intended arrangement. Around the two copies it
holds a two-entry valid/ready register slice on each transport port, one
register on each ``cfg_phase`` output and a reset synchronizer for those
registers, and the router's top level must provide the same logic at the
same points. At the top each copy's ports carry the prefix ``a0_`` or
``a1_``, written ``aN_`` below. The ports and registers are described in
Arda-DPIN Ports and Registers, the behaviour in the datasheet, and the files
of the package in the Arda-DPIN Hand-off Release Notes.

2. Pins
=======

The outline is 203.90 x 103.95 um. The pins are grouped by edge as listed
below, and every signal pin is a single shape at the edge.

====== ============================================================ =====
Edge   Pins                                                         Layer
====== ============================================================ =====
west   ``rx_data``, ``rx_valid``, ``rx_clk``, ``rx_rst_n``          M4
north  ``axi_*``, ``cfg_rst_n``, ``cfg_phase``, ``status_*``        M5
east   ``pkt_*``, ``pkt_ready``                                     M4
south  ``core_clk``, ``core_rst_n``, ``scan_*``, ``test_mode``      M5
====== ============================================================ =====

The abstract blocks M1 to M9 over the whole outline, so the top must route
around the block on M1 to M7. The pin map below is generated from the
abstract of the delivered run.

.. include:: handoff/pin_map.rst

3. Clocks
=========

The clocks that the router supplies are listed below. Every register of the
block is clocked on the rising edge.

============ ================= ==================== ===================================== ============
Port         Source            Pin                  Frequency                             Copies
============ ================= ==================== ===================================== ============
``core_clk`` router PLL        middle of south edge 1.06 GHz (943 ps)                     shared
``rx_clk``   PHY of the link   middle of west edge  303 MHz at UHBR20, 204.5 or 151.5 MHz one per copy
                                                    at the lower rates
``scan_clk`` tester            south edge           100 MHz (10 ns), shift mode only      shared
============ ================= ==================== ===================================== ============

``rx_clk`` is asynchronous to ``core_clk``. ``cfg_clk`` is not a port. Each
copy divides ``core_clk`` by two to make its own ``cfg_clk``, and the two
copies' ``cfg_clk`` need not be in phase. Each clock enters the block at one
pin and drives the block's own tree from a root multiplexer beside the pin.
The insertion delay and skew of every region of every clock, with the
margin to each limit, are given in the dpin_adapter Clock Table of the
package.

``core_clk`` enters each copy at the middle of its south edge, on M5.
Because ``u_adapter1`` is mirrored, both pins face the channel between the
copies. The top's ``core_clk`` tree must end in one tap in the channel,
midway between the two pins, and drive each pin over an equal wire from it,
so that both copies see the same insertion from the top's clock port. The
top's own ``core_clk`` registers at the copies' ports (the transport
slices, the ``cfg_phase`` registers and the router's AXI master) must be
balanced against the copies' leaves. Their clock must arrive at the tap's
arrival plus the copies' mean leaf latency, within 47 ps (5% of the core
period), because the block's port budgets in section 6 count from the
copies' mean leaf arrival and allow that window.

4. Resets
=========

The three reset inputs are listed below. Each is asserted low, may assert
at any time without a clock and may be as short as one cycle, because the
block's synchronizers stretch it.

============== ============ ======================================= =====================================
Port           Copies       Clears                                  Ports while in reset
============== ============ ======================================= =====================================
``core_rst_n`` shared       data path, stream states, working       ``pkt_valid`` low
                            registers, active bank, counters and
                            sticky flags
``cfg_rst_n``  one per copy configuration registers and shadow bank ``axi_*ready`` and ``axi_*valid`` low
``rx_rst_n``   one per copy lane front ends, FIFO write side        ``rx_data`` and ``rx_valid`` ignored
============== ============ ======================================= =====================================

At power-up all three resets must be asserted together, which also holds
each copy's ``cfg_clk`` divider. ``cfg_clk`` runs only while ``core_clk``
runs, and a reset of the ``rx_clk`` domain completes its FIFO flush only
once ``rx_clk`` runs, so ``core_clk`` and ``rx_clk`` must be running before
any reset is released. The resets can then be released in any order, and
later any one of them can be used alone (datasheet 7.2 and 7.4).

Each port stays closed until its domain has clocked the reset in. The AXI
master must therefore wait for ``axi_awready`` or ``axi_arready`` after
``cfg_rst_n`` is released, and not for a fixed number of cycles. The
router's own registers at the ports are reset from ``core_rst_n`` through a
synchronizer of the router's own.

5. Supply
=========

The block's supply pins are vertical M9 straps over the height of the core,
18 for VDD and 19 for VSS, each 1.6 um wide at a 10.8 um pitch. M8 and M9
carry no signals. The router's bumps connect to these straps. The bumps
assumed in ``dpin_pair`` are listed below.

================== ======================================================
Item               Value
================== ======================================================
Bump pitch         21.6 um, in a checkerboard of VDD and VSS
Pad                16 um, over one M9 strap of the pad's own net
Source points      five over each pad
================== ======================================================

The static IR drop is budgeted at 2.5% per rail, split as listed below.

================================== ====== =============================
Part                               Budget Measured
================================== ====== =============================
inside the block, to its M9 pins   1.3%   0.94% VDD, 1.03% VSS (full-10)
top, from the bumps to the M9 pins 1.2%   0.73% VDD, 0.61% VSS (pair-8)
================================== ====== =============================

Both levels meet their shares.

6. Port budgets
===============

6.1 Block
---------

The stand-alone SDC files of the package time the block with the budgets
below, in ps. Every delay counts from the register clock pin nearest the
mean arrival of its clock at the block's registers, named in the SDC as a
reference pin, except the PHY inputs, which count from the ``rx_clk`` pin.
Every minimum is 0 except that of the block's AXI inputs, -80 ps
(Arda-DPIN Timing Constraints, section 3.4). Every input is driven by a
``BUFx2_ASAP7_75t_L`` and every output is loaded with 4 fF. The budgets
are derived in Arda-DPIN Timing Constraints, section 3.

===== =========================== ============ ============== =====================================
Mode  Ports                       Clock        Budget         Note
===== =========================== ============ ============== =====================================
func  ``rx_data``, ``rx_valid``   ``rx_clk``   1560 input     from the ``rx_clk`` pin
func  ``pkt_ready``               ``core_clk`` 177 input
func  ``pkt_*``, ``cfg_phase``    ``core_clk`` 142 output
func  ``status_*``                ``core_clk`` 577 output
func  ``axi_*``                   ``cfg_clk``  942 input and  input minimum -80
                                               output
func  ``scan_in``                 ``core_clk`` 0 input        static, bounded to 943, no hold check
func  ``scan_out``                                            bounded to 943, no hold check
both  ``*_rst_n``                                             bounded to 943, no hold check
shift every data input and output ``scan_clk`` 2107 input and
                                               output
===== =========================== ============ ============== =====================================

A bound is a maximum delay that ignores clock latency.

The reference pins were resolved at the SS corner. At FF, sign-off picks its
reference pins afresh, and in run full-6 the SS pins lie 1.0 to 1.7 ps ahead
of the FF mean arrival, which is the difference between the two.

6.2 Top level
-------------

``dpin_pair`` is timed with the budgets below, which stand for the router's
side of each port, and the router's top level must meet the same budgets at
the same points.

================================= ============= ===== ====== ===============================
Ports                             Clock         Input Output Note
================================= ============= ===== ====== ===============================
``aN_rx_data``, ``aN_rx_valid``   ``aN_rx_clk`` 1500         from the clock port
``aN_pkt_ready``                  ``core_clk``  425
``aN_pkt_*`` outputs              ``core_clk``        470
``aN_cfg_phase``, ``aN_status_*`` ``core_clk``        470
``aN_axi_*``                      ``core_clk``  755   755    two-cycle setup multicycle
data ports in shift               ``scan_clk``  2000  2000
================================= ============= ===== ====== ===============================

The router's AXI master runs on ``core_clk``. It must drive its AXI signals
and sample the copy's AXI outputs only at the ``core_clk`` edges that end a
cycle with ``aN_cfg_phase`` high, which are the rising edges of that copy's
``cfg_clk``. Every AXI path then has two core cycles, and the AXI ports
take a two-cycle setup multicycle on ``core_clk`` with its hold companion.
``status_irq`` and ``status_link_up`` are levels that the router must
sample with a register of its own.

7. Placement
============

The two copies are placed as listed below, stacked with a 15 um channel
between them.

============== =========== =====
Instance       Orientation Place
============== =========== =====
``u_adapter0`` R0          north
``u_adapter1`` MX          south
============== =========== =====

Mirroring ``u_adapter1`` turns its south edge to the north, so both copies'
``core_clk`` pins face the channel. ``core_clk`` enters the top on the west
edge at the channel. Each copy has its PHY pins on the west edge and its
transport pins on the east edge. Its AXI, ``cfg_rst_n`` and status pins are
on the north edge of ``u_adapter0`` and, because of the mirroring, on the
south edge of ``u_adapter1``. The transport slice of each copy must be
placed beside the copy's east pins.

8. Flat timing
==============

Both levels were also timed flat in OpenSTA, with both copies' netlists
inside the top, under the conditions listed below.

================== =============================================================
Item               Condition
================== =============================================================
Netlists           sign-off netlists of ``dpin_pair`` (pair-8) and
                   ``dpin_adapter`` (full-10), the block read once for each copy
Parasitics         sign-off extraction of both levels, at each corner
Liberty            kit NLDM at SS and at FF, register files at their typical view
                   with 10% derates
Modes              ``func`` and ``shift``, each with the top's SDC
Clocks             each copy's ``cfg_clk`` added as a divide-by-2 of
                   ``core_clk`` on the divider's output buffer, all propagated
Exceptions         the block's crossing and reset bounds, added for each copy
Port references    the top's own registers, the copies' registers left out
``shift``          ``scan_en`` held at 1 on the scan flip-flops' SE pins and
                   left free at the clock gates, with a tester arrival
================== =============================================================

The results are listed below. No endpoint is unconstrained in either mode.

======= ====== ============ =========== ==================
Mode    Corner Setup (ps)   Hold (ps)   AXI input hold (ps)
======= ====== ============ =========== ==================
func    SS     +68.0        +37.6       +168.2
func    FF     +229.3       +14.4       +61.1
shift   SS     +769.7       +37.6
shift   FF     +845.9       +14.0
======= ====== ============ =========== ==================

The top's sign-off on the copies' Liberty views reads the AXI input hold
4.2 ps (FF) to 7.1 ps (SS) higher than flat timing, which drops the block's
side of each boundary net.

9. Test
=======

Each copy has 20 scan chains (2 on ``rx_clk``, 2 on ``cfg_clk`` and 16 on
``core_clk`` registers) on ``scan_in[19:0]`` and ``scan_out[19:0]``. The
mode inputs are listed below.

================ ============= =========== =================================================
Mode             ``test_mode`` ``scan_en`` Clocks
================ ============= =========== =================================================
``func``         0             0           ``core_clk``, ``rx_clk`` and the divided ``cfg_clk``
``shift``        1             1           ``scan_clk`` at every root multiplexer
================ ============= =========== =================================================

In ``shift`` every clock gate is held open and every scan flip-flop takes
its scan input. ``test_mode``, ``scan_en`` and ``scan_clk`` are shared by
both copies, and the top's own registers form chains of their own. Note
that OpenSTA passes no rising edge through a clock gate whose SE pin is
held at 1, so a plain OpenSTA session on the ``shift`` SDC reports the gated
registers as unconstrained.

The Liberty views of release 1.1 hold both modes' arcs in one cell for each
corner. The functional arcs are those of 1.0, and the shift-mode arcs start
at the ``scan_clk`` pin and carry the condition ``test_mode = 1``. In
``shift`` the top clocks each copy at its ``scan_clk`` pin and holds
``core_clk`` and ``rx_clk`` at 0. In ``func`` the top holds ``scan_clk`` at
0, because the copies' ``scan_clk`` pins would otherwise be clock pins
without a clock. The views of release 1.0 carry the functional arcs alone.
