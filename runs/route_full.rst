==========================================
Runs full-1 to full-3: dpin_adapter to GDS
==========================================

1. Change
=========

The flow now runs from the placed block to GDS with ``make gds``, and on to
the hand-off views, the measurements and sign-off. Each stage restarts from
the database that the stage before it saved. The stages after placement are
listed below.

========= ========================================================= ============================
Target    Steps                                                     Result
========= ========================================================= ============================
``cts``   tree (``cts_prepare.tcl``, ``cts_finish.tcl``), then hold  ``4_cts.odb``
          in four one-corner sessions (``cts_hold.tcl``)
``grt``   global route, repair of slew, capacitance and setup       ``5_1_grt.odb``
``route`` detailed route, fill                                      ``5_route.odb``
``final`` extraction, final report, ``final_timing.tcl`` at SS, FF  ``6_final.odb``, SPEF
``gds``   KLayout stream with the kit's cells                       ``6_final.gds``
========= ========================================================= ============================

Full-1 and full-2 were built from the RTL of commit 906d55f (``RTL_FILES``
pointing at a copy of it), because the RTL in the working tree was being
edited at the time. Full-3 is built from commit 620c1c6 with 20 scan chains.

2. Findings and fixes
=====================

Full-1 was stopped in detailed route. Antenna repair after global route ran
for 7 minutes and found nothing, and the same repair after detailed route
was still running after 7 minutes. The kit's technology LEF has no antenna
rules, so both repairs are now skipped, and ``check_antennas`` still runs
after detailed route.

The trial sign-off of full-2 (``signoff_full.rst``) found three faults of
the flow, which full-3 corrects:

* ``scan_en`` reached 6,431 SE pins from its port unbuffered, and
  ``scan_clk`` reached the root multiplexers with no port buffer, because
  the flow SDC holds both by case analysis or leaves them unclocked. The
  tree stage now builds their buffer trees with the case analysis lifted.
* In shift mode the ``cfg_clk`` leaves lose the divider and come about
  100 ps before the ``core_clk`` leaves, so ``cfg_clk`` to ``core_clk`` and
  ``rx_clk`` to ``core_clk`` paths missed hold by up to 104 ps. Hold is now
  also repaired in shift mode, with ``scan_en`` left free so that OpenSTA
  clocks the gated registers.
* Routing took up to 14 ps of hold from the SRAM inputs at the fast corner
  (-4.4 ps after routing). The fast session now repairs to 20 ps.

3. Result of full-2
===================

Global route had no overflow, with 20.7% of the routing resources used.
Detailed route converged in six iterations and 22 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16450.
   [INFO DRT-0199]   Number of violations = 2892.
   [INFO DRT-0199]   Number of violations = 69.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The routed timing with extracted parasitics, read for each corner in its
own session, is given below in ps.

====== ========= ========= ========= =========
Corner Setup WNS Setup TNS Hold WNS  Hold TNS
====== ========= ========= ========= =========
SS     +41.1     0         +22.6     0
FF     +213.3    0         -4.4      -30.0
====== ========= ========= ========= =========

4. Result of full-3
===================

Full-3 carries the three corrections. The tree stage inserted 531 buffers
on ``scan_en`` and 5,616 hold buffers in functional mode at the fast corner
(20 ps margin), then 668 more in shift mode. Global route had no overflow
(21.5% of the resources used), and detailed route converged in 30 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21052.
   [INFO DRT-0199]   Number of violations = 3331.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   final timing: slow  setup WNS 13.7 ps TNS 0.0 ps  hold WNS 34.8 ps TNS 0.0 ps
   final timing: fast  setup WNS 202.4 ps TNS 0.0 ps  hold WNS 10.6 ps TNS 0.0 ps

The block is compared with full-2 below, in functional mode as the flow
reports it.

=============================== ============ ============
Figure                          Full-2       Full-3
=============================== ============ ============
setup WNS, SS (ps)              +41.1        +13.7
hold WNS, SS / FF (ps)          +22.6 / -4.4 +34.8 / +10.6
global route overflow           0            0
detailed route markers          0            0
cells, without taps and fill    41,718       54,896
cell area (um2)                 5,935        7,446
utilization, routed             55.9%        57.2%
scan chains                     16           20
=============================== ============ ============

The routed layout of full-3, M2 to M7, is in ``routed.png``.

5. Not checked
==============

Sign-off still finds shift-mode hold misses at the scan ports and a few
slew misses after extraction (``signoff_full.rst``). An ECO stage on the
routed database was not written. The flow's own report times functional
mode only, so it does not show them.
