============================================
Runs fence-1 to fence-6: the top's registers
============================================

1. Registers of the top
=======================

``dpin_pair`` has 547 flip-flops of its own, all on ``top_clk`` behind
``u_core_mux``. Fence-6 places them as listed below. The copies and the pins
are placed as in pair-3, and the power grid is unchanged.

====================== ===== ================================= ==========================================
Group                  Cells Place (um)                        Reason
====================== ===== ================================= ==========================================
``u_slice0``           270   east strip, y 145 to 192, free    level with ``u_adapter0``'s transport pins
                                                               and the ``a0_pkt_*`` ports
``u_slice1``           270   east strip, y 47 to 94, free      level with ``u_adapter1``'s transport pins
                                                               and the ``a1_pkt_*`` ports
``a0_cfg_phase``       1     fence x 218.5 to 227.1,           beyond the outer end of ``u_slice0``, on
                             y 195.5 to 199.3                  that slice's clock leaves
``a1_cfg_phase``       1     fence x 218.5 to 227.1,           beyond the outer end of ``u_slice1``
                             y 40.0 to 43.7
``u_core_reset_sync``  9     fence x 209.0 to 215.0,           east end of the channel, between the two
                             y 117.7 to 121.5                  slices that it resets, beside the trunk
====================== ===== ================================= ==========================================

The reset synchronizer's group holds its five flip-flops and their four
tie cells. The top has no AXI registers, because the AXI ports go straight to
the copies.

2. Cause
========

In pair-3 the ``cfg_phase`` registers stood beside the copies' ``cfg_phase``
pins (x 117.8 um), in the 7 um strips beyond the copies, 110 um from the
channel where ``core_clk`` and ``scan_en`` enter. Both nets reached them only
around a copy. The placement estimate draws those wires straight across the
copy, so it saw 112 ps at the SE pin of ``a1_cfg_phase`` at SS, where the
extracted layout has 391 ps. The sign-off of pair-3 reported:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst a1_cfg_phase$_SDFF_PP0_/SE 0.3907 ns (at most 0.32)
   fail slew/func/TT: 123.47 ps (at most 60), a1_cfg_phase$_SDFF_PP0_/CLK; 2 of 547 pins over

3. Fix
======

``flow/dpin_pair/fences.tcl`` makes a region and a group for each fenced
register group (``odb::dbRegion_create``, ``dbGroup_create``, ``addInst``)
with its edges on the site and row grid. It runs as the pre-hook of global
placement without IOs, because the scan swap after the floorplan destroys
the flops and creates them anew, which leaves a group made in the floorplan
empty. The detailed placer keeps every other cell out of a region, whatever
its type, so the fences are small. The trials are listed below.

======= ======================================= ========================== =====================================================
Run     Fences                                  Stage reached              Result
======= ======================================= ========================== =====================================================
fence-1 made in ``floorplan.tcl``               global placement           groups empty after the scan swap, ``GPL-0304``
fence-2 slices over the full strip width,       clock tree                 one hold buffer could not be legalized
        ``cfg_phase`` at the outer corners                                 (``DPL-0036``)
fence-3 slices with lanes, edges off the grid   detailed placement         three slice flops astride an edge (``DPL-0008``)
fence-4 edges on the grid                       clock tree                 ``cfg_phase`` at 122.9 ps (TT) on one leaf with the
                                                                           reset synchronizer, 230 um of wire
fence-5 ``cfg_phase`` beyond the slices         routed, timing sign-off    clock slew met, 85 pins over 320 ps at SS on the
                                                                           slices' ``in_ready`` trees, setup -1.1 ps
fence-6 slices left free                        GDS, timing and IR         see section 4
======= ======================================= ========================== =====================================================

In fence-5 the slices' own logic was pushed from their fences into the
lanes beside them, which spread the ``in_ready`` buffer trees over the whole
strip width. The slices are placed beside their pins by their connections
alone, as in pair-3, so fence-6 leaves them unfenced.

4. Results
==========

Fence-6 was built from pair-3's synthesis and the full-6 views, with the
floorplan, placement and clock tree stages on 4 threads, and then routed to
GDS. The table compares the estimate at the clock tree (the flow's
``4_cts.odb``, OpenSTA with placement parasitics, functional mode).

================================= =========== ============
Clock tree, estimated             Pair-3      Fence-6
================================= =========== ============
worst clock pin slew, TT          149.9 ps    41.7 ps
worst SE slew, SS                 112.1 ps    43.5 ps
port registers from mean, TT      22.5 ps     17.1 ps
hold, FF                          +19.9 ps    +20.0 ps
================================= =========== ============

The routed results below are from ``signoff run signoff/dpin_pair.toml
--only clocks,electrical,slack`` and ``--only ir``, each with its own output
folder. The SE slew comes from OpenSTA on the flow's ``6_final.spef`` at SS,
which gives the same 390.7 ps as sign-off for pair-3 (``a1_cfg_phase``).

================================= ====================== ======================
Routed                            Pair-3                 Fence-6
================================= ====================== ======================
clock pin slew, TT (at most 60)   123.5 ps, 2 pins over  36.8 ps, none over
slew, SS (at most 320)            390.7 ps, 1 pin over   256.6 ps, none over
worst SE slew, SS                 390.7 ps               39.1 ps
port skew, SS / TT / FF           14.6 / 17.4 / 20.7 ps  7.8 / 7.6 / 7.8 ps
setup, SS                         +18.0 ps               +42.4 ps
hold, FF / SS, both modes         +16.7 / +40.4 ps       +16.5 / +41.7 ps
IR drop, VDD / VSS (at most 1.2%) 0.93% / 0.33%          0.65% / 0.22%
router violations                 0                      0
================================= ====================== ======================

The port skew limit that sign-off applies is 47.15 ps in the functional
mode. On the flow's parasitics at SS the ``cfg_phase`` registers arrive
4.7 ps (``a0``) and 3.8 ps (``a1``) after the mean of the port registers.
Every output path, those of the ``cfg_phase`` ports included, keeps at
least 144 ps of setup slack at SS, although the ``cfg_phase`` bit now runs
about 100 um along the strip to and from its register.

On pair-3's routed top the drop reached 0.927% on VDD (6.49 mV), which
leaves 0.27 points below the limit of 1.2%. The grid is the same in
fence-6, and its drop is 0.652% on VDD (4.56 mV, at a hold buffer in the
west strip), 0.55 points below the limit. The worst point of pair-3, a
clock buffer at the east end of the channel, moved with the placement.

.. code-block:: text

   pair-3   drop/VDD: 0.92743 % (at most 1.2), 6.49 mV at clkbuf_2_3__f_top_clk (201.96, 126.09)
   pair-3   drop/VSS: 0.32757 % (at most 1.2), 2.29 mV at wire1393 (220.698, 58.86)
   fence-6  drop/VDD: 0.65171 % (at most 1.2), 4.56 mV at hold2304 (9.801, 214.11)
   fence-6  drop/VSS: 0.223 % (at most 1.2), 1.56 mV at clkbuf_leaf_16_top_clk (226.368, 70.74)

5. A shared leaf in pair-6
=========================

Pair-6, the top built on full-9's views, failed the clock slew limit again
at the ``cfg_phase`` registers, although both stood in their fences:

.. code-block:: text

   fail slew/func/TT: 68.654 ps (at most 60), a0_cfg_phase$_SDFF_PP0_/CLK; 2 of 547 pins over

The tree builder had put both registers, 152 um apart at the outer ends of
the two slices, on one leaf with the reset synchronizer, driven by a
``BUFx8`` in the channel. Its clusters have no hard bound on their span,
despite ``-sink_clustering_max_diameter 30``. ``post_cts.tcl`` now moves
every register that stands more than 40 um from its leaf buffer to the
nearest other leaf buffer before the budgets are set. In pair-7 the two
``cfg_phase`` registers moved to leaves 14.5 and 15.9 um away, no other
register moved, and the ``clocks`` check of the full sign-off run passes.

6. Open items
=============

Only the ``clocks``, ``electrical``, ``slack`` and ``ir`` checks were run on
fence-6. DRC, LVS, antennas, routing, equivalence, crossings, gate
simulation and flat timing were not run, and its GDS was not checked.
Fence-6 was built with the top's SDC before the functional input delay on
the scan inputs was added. The timing checks were run with both versions
and gave the same figures. Each fails only on the pending rows for the
clock slew and the slew of ``dpin_pair``, which must be removed because
nothing fails under them any more.
