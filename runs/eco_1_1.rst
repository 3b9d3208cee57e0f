===================================================
Release 1.1 ECO Run Record (runs eco-1 to eco-3)
===================================================

1. Stage
========

Release 1.1 widens CNT_PKT[s] to 32 bits and sets ID to ``32'h4450_0101``
(specification, section 14). The change is made as an ECO on the routed
database of run full-10 (release 1.0, commit 2044256), whose RTL and flow
scripts stay as they are. ``make eco-final`` runs the stage in the flow
variant ``eco_1_1`` as follows.

=================== ==================================================================
Step                Work
=================== ==================================================================
``eco-source``      applies ``eco/*.patch`` to a copy of the sources in ``build/eco/src``
``eco-synth``       synthesizes the patched copy with the 1.0 script and settings
``eco-change``      finds the changed registers and copies their cones into the 1.0
                    database (``netlist_change.py``, ``apply_change.tcl``)
``eco-route``       four extract-and-repair session pairs, then the route (``route.tcl``)
``eco-final``       the flow's final report, one-corner timing reports and GDS
=================== ==================================================================

2. Netlist change
=================

The 1.0 and 1.1 netlists are both hierarchical, and only ``register_file``
changed in the RTL. Its two versions differ in structure far beyond the
change, because ABC maps the whole module again, so the changed registers
are found by function. ``netlist_change.py`` cuts every flop of the module
in both netlists, so that each register input and each output port becomes
a combinational function of named leaves, and proves each pair equal with
Yosys's ``equiv_simple``. Of 1,336 endpoints, 81 differ: the D inputs of
the 64 old CNT_PKT bits and the read data outputs 0 and 16 to 31. The 64
new CNT_PKT bits come on top.

The fan-in cone of each changed endpoint is copied from the 1.1 netlist
into the routed database. A net whose cone has the same structure as a net
of the 1.0 netlist, from the same registers and ports, is taken from the
layout instead, as long as its driver is still there (the flow removes the
synthesis buffers). The read data outputs are moved onto their new drivers
at their loads in ``u_axi_slave``. Cells that then drive nothing are
removed, cone by cone. The figures of the session are given below.

=============================================== ====== ======
Figure                                          eco-1  eco-2
=============================================== ====== ======
cells of the changed cone                       984    984
new CNT_PKT registers (``SDFHx1``)              64     64
scan enable buffers for them                    4      4
tap buffers on old nets                         none   72
buffers of the slew repair                      none   7
cells removed, old cone and its hold buffers    514    514
largest move of a new cell in legalization      8.6 um 8.6 um
=============================================== ====== ======

Run eco-2 adds two steps to the change session, for the reason given in
section 5. An old net that the change loads with three or more new pins
gets a tap buffer that drives them (72 nets, one of them with 37 new
loads), and ``repair_design`` then works on placement parasitics with every
net of the 1.0 layout held (4 cells resized and 7 buffers inserted on 4
nets). No slew or capacitance miss is left on the placement estimate.

The new cells start at the mean position of the cells that they connect
to, inside the bounding box of ``u_register_file``, and only they are free
in legalization. Each new register takes the clock leaf and the scan
position of the old register of the same vector whose index is 16 lower,
so the new registers are clocked from the register block's own leaves of
the ``core_clk`` tree and spread over the chains that hold the low bits.
Chains 16 and 17 grow from 361 and 362 to 393 and 394 registers, within
the 600 of the scan plan. The new registers take scan enable from four
buffers of their own on one existing scan enable net, because the scan
enable nets span whole regions and each one that gains a pin must be routed
again.

3. Goals
========

The goals in ``signoff/dpin_adapter_1_1.toml`` were set from the change
above before each routed run. For eco-1, cells added were the 1,052 of the
change with 248 spare for hold buffers. The repair sessions of eco-1 then
added 145 hold buffers, mostly on the new scan connections and the chain
registers after them. For eco-2 the change holds 1,131 cells, and the bound
keeps 319 for hold buffers, about twice the count of eco-1. Cells removed
are the 514 of the change, because the repair sessions keep every cell of
the 1.0 layout. No start cell may move. Nets rerouted follow from the
routing method of section 4, which routes every signal net again, so the
bound is the block's 57,745 signal nets with some room.

============== ======= ======= ============================================
Goal           eco-1   eco-2   Derivation (eco-2)
============== ======= ======= ============================================
cells_added    1,300   1,450   1,131 of the change and 319 hold buffers
cells_removed  514     514     the cells that fed only the old cone
cells_moved    0       0       only new cells are free in legalization
nets_rerouted  58,000  58,000  every signal net, routed from its kept guide
============== ======= ======= ============================================

4. Routing
==========

The extraction runs in a session that writes only the SPEF, and the repair
sessions read the unextracted database with it, so the wires of the 1.0
route reach the route session as the router left them. Routing only the
nets without wires beside those wires was tried four times on the changed
database, each time on eight threads. The router stopped each time with
DRT-1231 on a pin of a net that kept its wires.

=== ===================================================== ===================================================
Try Setting                                               Result
=== ===================================================== ===================================================
1   all nets keep wires and guides, 1,460 open nets       DRT-1231 at 60% of iteration 0 (2,167 violations)
2   guides of the 56,136 kept nets cleared                the same pin, at the same point
3   ``pin_access`` on every instance first, then          the same pin, at the same point; ``pin_access``
    ``detailed_route -no_pin_access``                     itself found no pin without an access point
4   scan enable buffers added (1,456 open nets), and the  3,895 violations after iteration 0, 923 after
    net of the failing pin routed again too               iteration 1, then DRT-1231 on another pin
=== ===================================================== ===================================================

.. code-block:: text

   [INFO DRT-0078]   Complete 5375 pins.
   [ERROR DRT-1231] Pin g_stream\[2\].u_accumulator/word_store\[250\]$_SDFFE_PP0P_/SE does not have access point
   [INFO DRT-0199]   Number of violations = 3895.
   [INFO DRT-0199]   Number of violations = 923.
   [ERROR DRT-1231] Pin u_slot_mapper/a_data\[13\]$_SDFF_PP0_/SE does not have access point

The router computes access points only for the pins of the nets that it
routes (5,375 pins here), yet in its search and repair it rips up kept
nets whose wires the new wires cross. Once it does, the kept net's pins
have no access point, and the run stops. A loop that routes each such net
again would cost a pin-access pass and two iterations for each pin, with
no bound on their number. The route session therefore destroys the wires
of every signal net and routes the block from its kept guides, as the 1.0
stage does, and nets_rerouted counts every signal net. The incremental
route stays in ``route.tcl`` behind ``DPIN_ECO_INCREMENTAL=1``.

5. Run eco-1
============

Run eco-1 (commit 2429536) took the repair sessions as they were and
routed the block in 31.1 minutes on eight threads, with 0 markers. Its
sign-off run (``signoff run signoff/dpin_adapter_1_1.toml --record``)
passed 28 checks, ``equiv``, ``rtl``, ``frozen`` and ``goals`` among them,
and failed ``electrical``.

.. code-block:: text

   fail slew/func/SS: 230 pins over; worst u_register_file/eco__4930_/A2 0.4918 ns (at most 0.32)
   fail capacitance/func/FF: 1 pins over; worst u_register_file/_4543_/Y 48.77 fF (at most 46.08)
   SIGNOFF FAIL dpin_adapter_1_1 (not signed off): 28 passed; failed: electrical

The copied cone comes from the synthesized netlist, whose nets are not
buffered, and the repair sessions timed the new nets as pin loads, so
their ``func`` session at SS found no slew to repair. The capacitance miss
is an old cell (``_4543_``) whose net the change loaded with 37 new pins.
Run eco-2 taps such nets and repairs the new nets on placement parasitics
in the change session (section 2).

6. Run eco-2
============

Run eco-2 (commit b8c2059) was built in the working tree on full-10's
database. The repair sessions found the following, each on the SPEF of an
extraction session of its own.

================ ========================= ========================= ======================
Session          Before                    After                     Repair
================ ========================= ========================= ======================
``shift``, SS    hold +26.6 ps             unchanged                 none
``shift``, FF    hold +6.5 ps              hold +20.0 ps             194 hold buffers
``func``, FF     hold +8.8 ps              unchanged                 none
``func``, SS     setup +83.3 ps            unchanged                 none
================ ========================= ========================= ======================

The ``shift`` session at FF repairs every endpoint below 20 ps, so its 194
buffers fall on 197 endpoints across the block, most of them scan inputs
that 1.0 left between 10 and 20 ps. The route session then found 57,873
signal nets, 1,798 of them without wires, and routed every signal net in
30.8 minutes on eight threads with 0 markers.

Sign-off passed at both levels. The block's figures are listed below
against full-10.

================================ ============== ==============
Figure                           full-10 (1.0)  eco-2 (1.1)
================================ ============== ==============
verdict                          PASS, 29       PASS, 29
setup, ``func``, SS              +72.7 ps       +10.2 ps
hold, ``func``, FF               +19.2 ps       +16.9 ps
cells placed                     55,778         56,589
cell area                        7,550 um2      7,646 um2
static IR drop, VDD / VSS        0.94% / 1.03%  1.03% (worst)
cells added / removed / moved    n/a            1,325 / 514 / 0
nets rerouted                    n/a            28,221
================================ ============== ==============

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS dpin_adapter_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The setup margin fell from +72.7 ps to +10.2 ps. The worst path runs from
the core reset synchronizer through an old decode gate into
``eco_tap_13``, a BUFx2 that drives 32 new loads with 151 ps of slew, to
``packet_count_q[1][29]``, whose clock arrives 42 ps before the launch
clock. The change session sizes every tap as a BUFx2 and repairs only slew
and capacitance, and the repair sessions saw the new nets as pin loads, so
no step sized the tap for timing.

Sizing the taps was tried afterwards as a probe only, in an OpenSTA session
on eco-2's sign-off database with its SS parasitics and the ``func`` SDC at
SS. The 13 taps with 16 to 38 loads were replaced by BUFx6f and the 5 with
8 to 15 loads by BUFx4f, with no legalization and the wires and parasitics
left as they were. Setup at SS then came to +70.7 ps (a ``cfg_clk`` path
into ``u_axi_slave``), and the worst ``core_clk`` path to +79.8 ps. These
figures are estimates. The change was not made in the ECO stage, because
release 1.1 had already been built and recorded from eco-2. The four taps
with the least setup slack before the probe are listed below.

================= ========= ==================
Tap               Loads     Setup slack, SS
================= ========= ==================
``eco_tap_13``    32        +10.2 ps
``eco_tap_0``     33        +34.6 ps
``eco_tap_40``    31        +85.4 ps
``eco_tap_26``    31        +109.4 ps
================= ========= ==================

Nets rerouted counts 28,221 of the 57,873 signal nets: the route from the
kept guides gave the other nets the same wires as in 1.0.

The top, pair-eco-2, is the 1.0 top's database with a release mark, the
1.1 views and the 1.1 block's GDS. It ended SIGNOFF PASS with 30 checks,
``frozen`` with 18 items and ``levels`` among them, and flat timing passed
in both modes at SS and FF on the two levels' sign-off netlists (``func``
setup +10.2 ps at SS, hold +14.4 ps at FF).

7. Run eco-3
============

Run eco-3 is the ECO stage of the clean ``make signoff`` of commit ed5ea2f,
on the routed database of full-12 (``make_signoff.rst``, section 2). Its
log repeats eco-2's lines, and its sign-off report gives eco-2's figures.
The ECO's goals were met as below.

============== ======= =======
Figure         Goal    eco-3
============== ======= =======
cells_added    1,450   1,325
cells_removed  514     514
cells_moved    0       0
cells_resized  none    0
nets_rerouted  58,000  28,221
============== ======= =======

8. Unchecked
============

The incremental route was not tried beyond the four attempts of section 4.
The ECO's scripts are copies of the 1.0 flow's ``eco.tcl``, ``eco_route.tcl``
and ``views.tcl`` with their changes, because the 1.0 scripts stay as they
are. Eco-1 and eco-2 were built in the working tree, and eco-3 by the clean
``make signoff`` recorded in ``make_signoff.rst``. The tap sizing of
section 6 was a probe in OpenSTA only, with no legalization or routing.
