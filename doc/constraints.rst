============================
Arda-DPIN Timing Constraints
============================

1. Clocks
=========

``dpin_adapter`` is timed on the clocks below. Times are in ps, as in the
SDC files, which use the ASAP7 units of ps and fF.

============ ================================================ ====== ================= ================ =====
Clock        Defined on                                       Period Setup uncertainty Hold uncertainty Mode
============ ================================================ ====== ================= ================ =====
``core_clk`` port ``core_clk``                                943    28                8                func
``cfg_clk``  pin ``u_clock_reset/u_divider/u_clock_buffer/Y`` 1886   57                8                func
``rx_clk``   port ``rx_clk``                                  3300   99                8                func
``scan_clk`` port ``scan_clk``                                10000  300               8                shift
============ ================================================ ====== ================= ================ =====

``cfg_clk`` is a divide-by-2 generated clock of ``core_clk``. It is placed
on the buffer after the divider register, because a generated clock on the
register's own output stops the tree builder. Paths between ``cfg_clk`` and
``core_clk`` are timed with no exception.

``dpin_pair`` is timed on ``core_clk``, ``a0_rx_clk``, ``a1_rx_clk`` and
``scan_clk`` with the same periods and uncertainties. The copies are timed
there by their Liberty views, so their ``cfg_clk`` does not appear at the
top.

Cell and net delays are derated by 5% early and late. The
``fakeregfile_64x64`` and ``fakeregfile_128x64`` macros have only a typical
Liberty view, so their cell delays are derated by 10%. After the clock tree
is built the flow sets ``::clock_tree_built`` to 1 and reads the SDC again.
The clocks are then propagated, and every port budget is anchored to the
built tree (section 3.1).

2. Modes
========

Each level has one SDC file for each mode, as listed below. The flow reads
the ``func`` file.

================ ===== ====================================== ============= ===========
Level            Mode  File                                   ``test_mode`` ``scan_en``
================ ===== ====================================== ============= ===========
``dpin_adapter`` func  ``constraints/dpin_adapter.sdc``       0             0
``dpin_adapter`` shift ``constraints/dpin_adapter_shift.sdc`` 1             1
``dpin_pair``    func  ``constraints/dpin_pair.sdc``          0             0
``dpin_pair``    shift ``constraints/dpin_pair_shift.sdc``    1             1
================ ===== ====================================== ============= ===========

In ``shift`` the three root multiplexers pass ``scan_clk`` to every domain,
and the tester drives and strobes every data port on ``scan_clk``. The top's
own registers take ``scan_clk`` through their own root multiplexer
(``u_core_mux``). The copies' Liberty views carry their arcs on the copies'
``core_clk`` and ``rx_clk`` pins, so at the top ``scan_clk`` is also defined
on those pins, where the copies' own trees begin. The reset
inputs keep their functional bound in both modes. Note that OpenSTA passes
no rising edge through an ICG cell whose SE pin is held at 1, so a plain
OpenSTA session on a ``shift`` file reports the gated registers as
unconstrained. Sign-off times them.

3. Port budgets
===============

3.1 Reference
-------------

Every port delay counts from the mean clock arrival at the registers of its
clock, which ``at_mean_arrival`` gives as a reference pin once the tree is
built. Before the tree it counts from the ideal clock edge. The block's PHY
inputs are the exception. They count from the ``rx_clk`` pin, as the top's
PHY budget counts from its clock port, so the block closes their hold
against its own ``rx_clk`` tree and the hold cells sit beside its input
flops. Every minimum is 0 except that of the block's AXI inputs, -80 ps
(section 3.4). Every input, clocks included, is driven by a
``BUFx2_ASAP7_75t_L``, and every output is loaded with 4 fF. The top's
budgets that are not locked, and every block budget, stand as
``[[timing.port]]`` entries in the level's sign-off configuration.

3.2 Top level
-------------

The budgets of ``dpin_pair`` are listed below. The PHY, transport and AXI
values are locked. The ``cfg_phase`` and status outputs take the transport
output budget, and the shift budget is 20% of the ``scan_clk`` period.

================================= ============= ===== ======
Ports                             Clock         Input Output
================================= ============= ===== ======
``aN_rx_data``, ``aN_rx_valid``   ``aN_rx_clk`` 1500
``aN_pkt_ready``                  ``core_clk``  425
``aN_pkt_*`` outputs              ``core_clk``        470
``aN_cfg_phase``, ``aN_status_*`` ``core_clk``        470
``aN_axi_*``                      ``core_clk``  755   755
data ports in shift               ``scan_clk``  2000  2000
================================= ============= ===== ======

At the top every ``core_clk`` transport port and ``cfg_phase`` passes one
register of the top's own, so the top's ``core_clk`` budgets count from
those registers. The top has no ``rx_clk`` register, and its PHY budget
counts from the clock port.

3.3 The top's share
-------------------

A block budget is the top's budget plus the time that the top spends
between its port, or its own register, and the block's pin. The terms are
listed below. The cell figures are from the kit's SS Liberty, raised for the
5% late derate and some input slew.

========== ===== =======================================================================
Term       Value Basis
========== ===== =======================================================================
buffer     40    ``BUFx2_ASAP7_75t_L`` port buffer or one repeater into 4 fF (33 at SS)
wire       20    up to 50 um of M3 or M4 from the top's edge to the block's pins
window     47    the top's port registers lie within 5% of the core period of their mean
balance    80    ``cfg_clk`` leaves lie within 80 of the ``core_clk`` leaves
setup      35    ``DFFHQNx1_ASAP7_75t_R`` setup (30 at SS)
clock to Q 70    ``DFFHQNx1_ASAP7_75t_R`` clock to QN (65 at SS)
========== ===== =======================================================================

The window applies wherever the top's reference is one of its own
``core_clk`` registers. It does not apply on ``rx_clk``, where the top's
budget counts from the clock port. The block's own insertion delay is then
extra margin at the top, and it is not taken as credit.

3.4 Block
---------

The budgets of ``dpin_adapter`` are derived below from sections 3.2 and
3.3. A port that passes straight through the top carries the top's budget
plus the buffer, the wire and, on a ``core_clk`` or ``cfg_clk`` port, the
window. An AXI port also carries the balance, because the top times it
against its ``core_clk`` registers. A transport or ``cfg_phase`` port faces
one register of the top, so its budget is that register's own timing.

========================= ============ ====================================== =====================
Ports                     Clock        Derivation                             Budget
========================= ============ ====================================== =====================
``rx_data``, ``rx_valid`` ``rx_clk``   1500 + buffer + wire, from the pin     1560 input
``axi_*``                 ``cfg_clk``  755 + buffer + wire + window + balance 942 input and output
``status_*``              ``core_clk`` 470 + buffer + wire + window           577 output
``pkt_*``, ``cfg_phase``  ``core_clk`` wire + buffer + setup + window         142 output
``pkt_ready``             ``core_clk`` clock to Q + buffer + wire + window    177 input
data ports in shift       ``scan_clk`` 2000 + buffer + wire + window          2107 input and output
========================= ============ ====================================== =====================

On ``pkt_ready`` the buffer covers the gate on the slice's ready output.

The AXI inputs have a minimum delay of -80 ps, not 0. At the top they are
launched on ``core_clk`` edges, which reach a copy's pins up to 75 ps
before the copy's mean ``cfg_clk`` arrival (flat timing of runs full-6 and
pair-3 at SS). The block therefore closes their hold itself.

In ``func`` the ``scan_in`` ports are static, because ``scan_en`` at 0
deselects every SI pin. They carry an input delay of 0 on ``core_clk``
only so that the first SI pin of each chain is a timed endpoint, and the
bound of section 4 limits them. An earlier budget of 472 ps on these ports
made the functional setup repair remove the shift-mode hold cells on the
same paths.

4. Exceptions
=============

Every exception is listed below and carries its reason in a comment
directly above it in the SDC. A bound is a ``set_max_delay`` of 943 ps with
``-ignore_clock_latency`` together with a ``set_false_path -hold`` on the
same paths. 943 ps is one core period and the locked ``max_delay_ns``. No
clock group is declared and no path between whole clocks is cut.

=============================================== ================ ======================================================
Exception                                       Level and mode   Reason
=============================================== ================ ======================================================
case analysis on ``test_mode`` and ``scan_en``  both, every mode selects the mode (section 2)
generated clock on an inner pin                 block, func      the divided ``cfg_clk`` (section 1)
bound from the reset inputs                     both, every mode asynchronous, each enters a synchronizer of its domain
bound into each ``u_rx_fifo`` synchronizer      block, func      ``rx_clk`` and ``core_clk`` crossings (section 4.1)
bound from ``scan_in`` and to ``scan_out``      both, func       with ``scan_en`` at 0 the chains carry no data
bound to the copies' reset and ``scan_in`` pins top, every mode  asynchronous pins of a hardened block (section 4.2)
two-cycle multicycle on the AXI ports           top, func        AXI paths move only at ``cfg_clk`` edges (section 4.2)
=============================================== ================ ======================================================

4.1 Crossings
-------------

The bound ends on the D pin of the first stage (``u_stage1``) of every
``sync_2ff`` in ``u_rx_fifo``, and starts at the other clock. From
``rx_clk`` these are the Gray write pointer, the flush request and flush
flags, the lane lock bits and the three event toggles. From ``core_clk``
they are the Gray read pointer and the FLUSH state. The bound is no longer
than one period of either sending clock, so a Gray pointer never has two
changes in flight to its synchronizers. Any other path between ``rx_clk``
and ``core_clk`` stays timed against the clocks, and fails, so a crossing
without a synchronizer cannot hide behind these exceptions.

4.2 Top level
-------------

The copies' Liberty views show their ``cfg_clk`` registers as ``core_clk``
registers. AXI outputs change, and inputs are sampled, only at ``cfg_clk``
rising edges, which are every second ``core_clk`` edge. Every AXI path at
the top therefore has two core cycles for setup, and its hold check stays
at the launching edge. The testbench asserts that AXI outputs change only
after the edges that ``aN_cfg_phase`` marks.

The copies' reset and ``scan_in`` pins are bounded at the pin, with no port
named at the other end. The bound then holds before the copies' views
exist. Every ``scan_in`` port of the top has an input delay of 0 on the
ideal ``core_clk`` edge, so that the first SI pin of each chain starts a
timed path. No tree latency is added, because the top's chains carry about
480 ps of hold buffers for ``shift`` ahead of the 943 ps bound.

In the copies' views the divider's clock-to-output is kept in every
``cfg_clk`` arc, so the AXI hold checks at the top see the real ``cfg_clk``
latency. The views still lack the 5% derate inside the block and model the
block's side of each AXI net as a lumped pin capacitance, so the top reads
AXI input hold 23 ps (FF) to 39 ps (SS) better than flat timing does.

5. Status outputs
=================

``status_irq`` and ``status_link_up`` are quasi-static levels. They pass
straight through the top without a register, and the router samples them
with a register of its own. They are timed as ordinary ``core_clk``
outputs, with no exception. A false path would leave the router's register
open to a change at its sampling edge, while the budget costs nothing,
because both outputs leave the block directly from flip-flops.
