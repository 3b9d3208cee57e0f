=====================================
Hold Cells and the Repair Line
=====================================

1. Cause
========

The plan allows 9,000 cells for the clock tree, scan, hold and repair
buffers of the block. Run full-8 added 11,658 (``scripts/macro_hold``),
against 8,545 in full-7. The only change between the two hold sessions
after the tree was the shift-mode margin at FF, raised from 20 to 30 ps
because routing had taken up to 15 ps from the output ports' shift hold
at FF (full-7: ``axi_rdata`` at +5.2 ps). That session inserted 3,659
buffers in full-8. Among the worst shift hold paths of full-8 at sign-off
are D paths from ``cfg_clk`` registers to ``core_clk`` registers (for
example ``shadow_bank`` to ``active_bank``), whose leaves are about 100 ps
apart in shift mode because the roots then bypass the divider. The
buffers also cost functional setup (+2.5 ps after the tree, +10.9 ps at
sign-off).

Holding ``scan_en`` at 1 on the scan flops' SE pins in these sessions
would not have removed the D paths. The kit's scan flop has an
unconditioned hold arc on D besides the ones conditioned on SE, so
sign-off times D in shift mode as well, and these paths stand for the
capture cycle at ``scan_clk``, which has the same clock arrivals.

2. Fix
======

The shift sessions after the tree repair to 20 ps at both corners, as in
full-7. The output ports alone are repaired against a strobe 15 ps later
than the SDC's, which covers what routing took from them. Shift endpoints
that routing still brings under 10 ps are left to the ECO stage
(commit 8b93068).

3. Result
=========

Run full-9 was built in the working tree from commit 4f6d3e2. It reused
full-8's synthesis, floorplan and placement, whose inputs had not changed,
and rebuilt everything from the tree on. The figures below are from the
flow's logs, ``scripts/macro_hold`` and the block's sign-off run.

===================================== =========== ===========
Figure                                full-8      full-9
===================================== =========== ===========
hold buffers, shift session at FF     3,659       589
setup after the tree, SS              +2.5 ps     +76.2 ps
ECO, shift session at FF              20 nets     456 nets
cells added by the flow               11,658      8,808
cells in front of the SRAM inputs     889         887
cells placed                          58,628      55,778
cell area                             7,841 um2   7,550 um2
setup, SS (sign-off)                  +10.9 ps    +72.7 ps
hold, func, FF (sign-off)             +20.3 ps    +19.2 ps
hold, shift, SS / FF (sign-off)       +37.8 /     +44.1 /
                                      +20.3 ps    +13.8 ps
output hold, shift, FF (sign-off)     +20.9 ps    +25.3 ps
===================================== =========== ===========

The ECO stage found shift hold at FF at +7.2 ps after routing, repaired
456 nets to 20 ps and routed the block again with 0 markers. The worst
shift endpoint at sign-off is a D path into a synchronizer's first stage
(``lane_locked`` to ``g_lane_lock[2]``) at +13.8 ps, which keeps the 10 ps
that shift endpoints must keep. ``scripts/macro_hold`` passes with 192
cells to spare, so the repair line of DR-11 is met but with little room.

Full-10, built by the clean ``make signoff`` of commit 2044256, repeats
every figure of this table (``make_signoff.rst``).
