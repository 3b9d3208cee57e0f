================================
Arda-DPIN Integration Notes
================================

1. Design
=========

The adapter is delivered as one hard block, ``dpin_adapter``, and the router
places it twice. The project's top level ``dpin_pair`` shows the intended
arrangement. Around the two copies it holds a two-entry valid/ready register
slice on each transport port, one register on each ``cfg_phase`` output and a
reset synchronizer for those registers. The router's top level must provide
the same logic at the same points. At the top each copy's ports carry the
prefix ``a0_`` or ``a1_``, written ``aN_`` below. The ports and registers are
listed in Arda-DPIN Ports and Registers, and the behaviour is given in the
datasheet.

2. Clocks
=========

The clocks that the router supplies are listed below. Every register of the
block is clocked on the rising edge.

============ ================= ==================== ===================================== ====================
Port         Source            Pin                  Frequency                             Copies
============ ================= ==================== ===================================== ====================
``core_clk`` router PLL        middle of south edge 1.06 GHz (943 ps)                     shared
``rx_clk``   PHY of the link   middle of west edge  303 MHz at UHBR20, 204.5 or 151.5 MHz one per copy
                                                    at the lower rates
``scan_clk`` tester            south edge           100 MHz (10 ns), shift mode only      shared
============ ================= ==================== ===================================== ====================

``rx_clk`` is asynchronous to ``core_clk``, and the top's constraints name
the two PHY clocks ``a0_rx_clk`` and ``a1_rx_clk``. ``cfg_clk`` is not a
port. Each copy divides ``core_clk`` by two to make its own ``cfg_clk``, and
the two copies' ``cfg_clk`` need not be in phase. A reset is clocked into
its domain only while that domain's clock runs. ``cfg_clk`` runs only while
``core_clk`` runs, and a reset of the ``rx_clk`` domain completes its FIFO
flush only once ``rx_clk`` runs (datasheet 7.4).

3. Resets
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

At power-up all three resets are asserted together, which also holds each
copy's ``cfg_clk`` divider. Once ``core_clk`` and ``rx_clk`` run, the
resets can be released in any order. Later, any one reset can be used alone
without the others (datasheet 7.2).

Each port stays closed until its domain has clocked the reset in. The AXI
master must therefore wait for ``axi_awready`` or ``axi_arready`` after
``cfg_rst_n`` is released, and not for a fixed number of cycles. The
router's own registers at the ports are reset from ``core_rst_n`` through a
synchronizer of the router's own.

4. Transport port
=================

Each copy's transport port is an ordinary valid/ready source on
``core_clk``. A beat moves at a rising edge at which ``pkt_valid`` and
``pkt_ready`` are both high. While a beat waits, its data and flags hold,
and ``pkt_valid`` falls before the beat moves only through ``core_rst_n``.
Packets are sent whole and never interleave. ``pkt_ready`` may change in any
cycle, and inside the block it reaches flip-flops only.

A two-entry valid/ready slice must be placed between each copy and the
transport switch, beside the copy's east pins. The copy's clock insertion
would otherwise fall inside the switch's budget. The switch then sees an
ordinary valid/ready port with one more cycle of latency, and no beat is
lost or repeated when ``pkt_ready`` falls.

5. AXI port
===========

Each copy has its own AXI4-Lite slave port on its own ``cfg_clk``. One write
and one read may be outstanding at a time, a write must use
``axi_wstrb`` = ``4'b1111``, and an address outside the register map gives
SLVERR. Every output changes only at a rising edge of ``cfg_clk``, except
that the ready and valid outputs fall at once when ``cfg_rst_n`` asserts.

The router's master runs on ``core_clk``. It must drive its AXI signals and
sample the copy's AXI outputs only at the ``core_clk`` edges that end a
cycle with ``aN_cfg_phase`` high, which are the rising edges of that copy's
``cfg_clk``. The ``cfg_phase`` output passes one register of the top and is
inverted, so it keeps its meaning at the top's port. Every AXI path then
has two core cycles. The top's constraints give the AXI ports a two-cycle
setup multicycle on ``core_clk`` with its hold companion. The block's
Liberty views show the ``cfg_clk`` registers as ``core_clk`` registers, so
without it every AXI path would be timed against one core period.

6. Port budgets
===============

``dpin_pair`` is timed with the budgets below, which stand for the router's
side of each port. The router's top level must meet the same budgets at the
same points. Every port is driven by a ``BUFx2_ASAP7_75t_L`` and loaded with
4 fF.

=============================== ============= ====== =================================
Ports                           Clock         Budget Note
=============================== ============= ====== =================================
``aN_rx_data``, ``aN_rx_valid`` ``aN_rx_clk`` 1.5 ns input delay
``aN_pkt_ready``                ``core_clk``  425 ps input delay
``aN_pkt_*`` outputs            ``core_clk``  470 ps output delay
``aN_axi_*``                    ``core_clk``  755 ps input and output delay, two-cycle
                                                     setup multicycle
=============================== ============= ====== =================================

``status_irq`` and ``status_link_up`` are levels on ``core_clk``. They pass
straight from the copies, and the router should sample them with a register
of its own before use.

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
edge at the channel and runs along it to a point midway between the two
pins, so both copies see the same insertion from the top's clock port.

Each copy has its PHY pins on the west edge and its transport pins on the
east edge. Its AXI, ``cfg_rst_n`` and status pins are on the north edge of
``u_adapter0`` and, because of the mirroring, on the south edge of
``u_adapter1``. The top routes signals on M1 to M7 only.

8. Hand-off views
=================

The views below are delivered for ``dpin_adapter`` after sign-off.

=========== ===========================================================
View        Contents
=========== ===========================================================
GDS         layout of the block
LEF         outline, pins, routing blockages and the M9 supply pins
Liberty     timing at the SS, TT and FF corners
Netlist     routed gate-level Verilog in ASAP7 cells
SPEF        parasitics of the routed block
SDC         constraints for the modes ``func`` and ``shift``
=========== ===========================================================

In the mode ``shift``, ``test_mode`` and ``scan_en`` are 1 and every clock of
the block runs from ``scan_clk``. Each copy has 16 scan chains on
``aN_scan_in`` and ``aN_scan_out``, and the top's own registers form chains
of their own on ``scan_in[3:0]`` and ``scan_out[3:0]``.

9. Power grid
=============

The block's supply pins are straps on M9. The router's grid and bumps
connect to these straps, and each bump feeds a source point on every strap
under it. The static IR drop is budgeted at 2.5% per rail in all, of which
0.8% is spent inside the block and 1.7% in the top between the bumps and the
block's M9 pins. The bump pitch is chosen from the first IR run of
``dpin_pair`` and will then be stated in the datasheet.
