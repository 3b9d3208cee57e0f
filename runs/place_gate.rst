===============================================
Run place-3 and place-4: first legal placements
===============================================

1. Change
=========

Place-3 was the first run without unit regions (``place_regions.rst``). It
still had a half-density blockage over each macro pin channel. Place-4 took
the resized database of place-3, removed the blockages and ran detailed
placement, the place gate, ``check_place`` and the timing report on it.

2. Findings and fixes
=====================

Detailed placement of place-3 failed, because the legalizer counts every end
cap in a channel under a partial blockage as outside the rows:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (1748).
   [ERROR DPL-0033] detailed placement checks failed.

The blockages were dropped. The 10 um channel keeps 8 um of rows after the
1 um halos, and the hold buffers need about 2.6 um of it.

The place gate of place-4 failed on two counts:

.. code-block:: text

   check_setup: Warning: There are 16 unconstrained endpoints.
   check_setup:   g_lane[0].u_lane_frontend/scrambler_state[15]$_SDFFE_PP1P_/SI
   place gate: u_clock_reset/u_cfg_mux/u_mux/VDD has no supply
   place gate: FAIL 14 supply pins are not connected

The 16 endpoints are the SI pins of the first flop of each chain. The SDC
bounds ``scan_in`` with ``set_max_delay`` only, and a port without an input
delay starts no timed path, so the bound never applies. This is left to the
SDC (section 4). The 14 supply pins belong to the seven clock cells that the
flow sets dont_touch (root multiplexers and the divider buffer), which
``global_connect`` skips. ``pdn.tcl`` now releases them while it connects.

Timing of place-4 with the flow's own copy of the SDC showed paths that the
source SDC does not have:

.. code-block:: text

   -2698.4      2  core_clk      u_packet_buffer/g_bank[0].u_sram/u_macro/wclk
    -713.1      2  rx_valid      g_lane[2].u_lane_frontend/in_valid$_SDFF_PP0_/D

The scan swap rebuilds each flop, which drops its pins from the crossing
exceptions (``-to u_rx_fifo/*/u_stage1/D``). ``write_sdc`` then wrote them as
``set_max_delay -from [get_clocks core_clk] 943`` with no ``-to``, a bound on
every core path that ignores clock latency. Timing-driven placement worked
against it (``worst slack -9.42e-10``). ``scan_swap.tcl`` now hands the source
SDC on unchanged, and the next stage reads it against the scan netlist.

``check_place`` found both packet-buffer pairs 9.95 um from the east core
edge, inside the 14 um band. A pair near the west or east edge is now moved
inwards to 14 um.

3. Before and after
===================

The table compares place-4 with the rules that changed.

=============================== =============== =======================
Check                           Place-4         After the fixes
=============================== =============== =======================
end caps outside rows           1,748 (place-3) 0
unconnected supply pins         14              see ``runs.rst``
flow SDC, crossing bound        all core paths  ``u_stage1/D`` only
packet buffer to east edge      9.95 um         14 um or more
SI pins without a constraint    16              16, open in the SDC
=============================== =============== =======================

4. Open
=======

The first SI pin of each chain stays unconstrained until the SDC gives
``scan_in`` an input delay (or the crossing style of the reset inputs). The
place gate fails on it, as it should, so ``make place`` stops there.
