==================================
Runs pair-2 and pair-3: top to GDS
==================================

1. Runs
=======

Pair-2 built ``dpin_pair`` to GDS on views of the routed block of run
full-5, and pair-3 on views of full-6. Each view was written from
``6_final.odb`` in a session with one corner loaded (``make pair-views``),
from the block's SDC with the driving cells kept off the clock ports. The
top ran on 4 threads, 9 to 21 minutes from synthesis to GDS.

2. Findings and fixes
=====================

Pair-2 first stopped in the clock-tree stage, because ``post_cts.tcl``
looked for the block's SDC hook in the top's own folder. A trial sign-off
of pair-2 then failed as follows:

.. code-block:: text

   fail hold/shift/SS: -0.051034 ns (at least 0), scan_in[0] to u_core_reset_sync.reset_pipe[0]$_DFF_P_/SI; 4 of 1704 endpoints miss
   fail slew/func/SS: 548 pins over; worst u_slice0.skid_data[55]$_SDFFE_PP0P_/SE 13.49 ns (at most 0.32)
   fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_out[0] and 1 more
   fail unlisted/func: 40 crossings with no [[crossing]] entry: a0_scan_in[19] (asynchronous) to u_adapter0.scan_in[19] (core_clk), ...
   fail reset/core_rst_n: core_rst_n reaches u_adapter0.core_rst_n, which is no flip-flop, ...
   fail slew/func/TT: 130.1 ps (at most 60), a1_cfg_phase$_SDFF_PP0_/CLK; 2 of 547 pins over

The causes and fixes are listed below.

======================================= ==================================================
Cause                                   Fix
======================================= ==================================================
``scan_en`` and ``test_mode`` held by   ``post_cts.tcl`` lifts their case analysis while
case analysis, so never buffered        ``repair_design`` (25% slew margin) builds their
                                        trees, as the block does
the top's scan ports stitched after     ``scan_stitch.tcl`` gives each its own buffer; the
the ports were buffered                 port keeps its net and the other pins move
the top repaired hold in the            the block's ``cts_hold.tcl`` runs on the top in
functional mode only                    shift mode, at FF and then SS
the copies' scan inputs and reset       ``[[crossing]]`` entries with their reasons in
pins not listed                         ``signoff/dpin_pair.toml``
======================================= ==================================================

A second trial showed that ``repair_clock_nets`` after the tree fixed the
clock slew at ``a1_cfg_phase`` but moved that register 57 ps from the mean
of the port registers (limit 47 ps), so the tree builder now buffers every
50 um instead. Its slew is still over the limit in pair-3.

3. Pair-3
=========

Pair-3 passes setup (+18.0 ps at SS) and hold (+16.7 ps at FF) in both
modes on the copies' views, crossings, structure, equivalence, the RTL
comparison, routing, DRC and LVS. The figures are given below.

=================================== ======================================
Figure                              Pair-3
=================================== ======================================
die                                 230.256 x 239.220 um
copies                              203.900 x 103.950 um, channel 15 um
top cells placed                    7,060 (547 flip-flops)
setup / hold, both modes            +18.0 ps (SS) / +16.7 ps (FF)
clock latency / skew                386 / 31 ps
power                               233.1 mW
IR drop, one point a bump           4.07% (VDD), 3.73% (VSS)
router markers, DRC, LVS            0, pass, pass
=================================== ======================================

Its open items are in ``signoff/pending``: the slew at the SE and clock
pins of the ``cfg_phase`` registers, which stand in the narrow strips
beyond the copies and are reached only around them; the gate simulation,
in which the copies run as RTL and their assertions fire from a random
start before reset has acted; the drop; and the levels check, which follows
the block's verdict.

4. Drop and bump pitch
======================

The bumps stand at 21.6 um in a checkerboard of VDD and VSS, each 16 um
pad on one M9 strap of its net. With one source point a bump the drop was
4.07% on VDD, at the block's M9 pins in the middle of ``u_adapter0``.
M9 is thin, so ``make pair-bumps`` now gives five points over each pad's
height, and ``signoff run signoff/dpin_pair.toml --only ir`` judged the
drop again:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 243 s
           note: static, with ideal supplies: VDD at the 299 points of power.sources; VSS at the 290 points of power.sources

The worst drop is 0.93% (6.5 mV) against the top's share of 1.7%, so the
pitch of 21.6 um stands. One line that ``make pair-bumps`` printed was
garbled in the output stream (two values run together) and was corrected
by hand to the value of its neighbours' pattern before it went into the
configuration.

5. Flat timing
==============

``make flat-timing`` read both levels' netlists and parasitics from the
sign-off runs of full-6 and pair-3, one sta session a mode and corner.

.. code-block:: text

   flat timing: func  slow setup worst     18.1 ps TNS       0.0 ps  hold worst   -21.4 ps TNS   -147.4 ps
   flat timing: AXI inputs  hold  worst slack -19.4 ps, captured by a0_cfg_clk
   flat timing: func  fast setup worst    230.7 ps TNS       0.0 ps  hold worst   -17.3 ps TNS   -143.7 ps
   flat timing: shift slow setup worst    712.0 ps TNS       0.0 ps  hold worst    14.8 ps TNS      0.0 ps
   flat timing: shift fast setup worst    827.6 ps TNS       0.0 ps  hold worst     1.2 ps TNS      0.0 ps

Setup passes flat. The functional hold misses are AXI inputs into the
copies' ``cfg_clk`` registers, which the top times on ``core_clk`` through
the copies' views: the real ``cfg_clk`` arrives after the divider, later
than the views show, so the top added too little hold delay there. The
script also fails on ``check_setup``: the top's own first SI pins are
unconstrained in the functional mode, and in shift mode 14,258 endpoints
are, starting with the copies' scan outputs. Both stand in
``signoff/pending`` under ``flat_timing``.
