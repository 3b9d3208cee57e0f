====================================================
Release 1.1.1 Timing ECO Run Record (run timing-1)
====================================================

1. Stage
========

Release 1.1.1 is a timing ECO on the routed 1.1 block. The function is that
of 1.1 and ID stays ``32'h4450_0101``. The stage starts from the 1.1
database of run eco-4, which the clean ``make signoff`` of commit cea8655
rebuilt from the RTL (section 7), and reads the same patched copy. Its
targets are in ``eco/timing.mk`` and run in the flow variant
``eco_1_1_1``.

=================== ==================================================================
Step                Work
=================== ==================================================================
``timing-survey``   four one-corner STA sessions on the 1.1 database and its SPEF
                    (``timing_survey.tcl``): every tap at 18 sizes, every 1.1 hold
                    buffer with and without itself
``timing-plan``     the sizes and the removals (``timing_plan.py``)
``timing-change``   resize, remove, legalize with every other cell locked
                    (``timing_change.tcl``)
``timing-repair``   four extract-and-repair session pairs, hold only on changed paths
                    (``timing_repair.tcl``)
``timing-route``    the changed nets, by one of three methods (section 4)
``timing-final``    the flow's final report, one-corner timing reports and GDS
=================== ==================================================================

Run timing-1 was built in the working tree on eco-4. Its sessions were run
by hand with the stage's commands and settings, one after the other, while
the stage scripts were being mended (section 8). ``make`` has not yet run
the stage as one target.

2. Tap sizes
============

Each of the 72 taps was swapped to BUFx2 to BUFx12f in the R and L
flavours, with the 1.1 wires and parasitics kept, and the slack through
the tap and through the driver of its input net was read for setup at SS
in ``func`` and for hold at FF and SS in both modes. The plan takes the
smallest size, then the slowest flavour, that reaches the setup aim with
every hold above the floor of its mode (10 ps in ``shift``, 0 ps in
``func``). The aim is 73 ps, the 72.7 ps of 1.0. Two taps missed it at
their 1.1 size, and the others were left as they were.

============== ===== ========= ========= ========== ========= ========== =========
Tap            Loads 1.1 cell  Setup     1.1.1 cell Setup     Shift hold Func hold
============== ===== ========= ========= ========== ========= ========== =========
``eco_tap_13`` 32    BUFx2 R   +10.2 ps  BUFx4f L   +74.1 ps  +101.8 ps  +145.9 ps
``eco_tap_0``  33    BUFx2 R   +34.6 ps  BUFx3 R    +77.6 ps  +40.2 ps   +112.3 ps
``eco_tap_40`` 31    BUFx2 R   +85.4 ps  unchanged  +85.4 ps  +102.7 ps  +149.2 ps
============== ===== ========= ========= ========== ========= ========== =========

For ``eco_tap_13`` the BUFx6f R would have given 72.0 ps and the BUFx4f R
56.1 ps, so the BUFx4f L is the smallest cell that reaches the aim. No
driver of a tap's input net lost slack to the larger input. Legalization
moved the two taps by 8.4 um at most, with every other cell locked.

3. Hold buffers of 1.1
======================

The 1.1 repair sessions left 194 hold buffers (``hold*`` with the ECO
mark). For each one, the survey listed the registers that it serves, and
the slack at its loads with every such buffer removed, taken as the
extracted slack less the buffer's share on placement parasitics.

============================================== =====
Hold buffers of 1.1                            Count
============================================== =====
serving a register of the changed cone, kept   103
below a floor without it, kept                 4
removed                                        87
============================================== =====

The repair sessions then found four SRAM write-address pins of the packet
buffer below the ``shift`` floor at FF (7.3 ps before repair). The
estimate of section 3 had read 15.3 ps there without the 1.1 buffer
``u_packet_buffer/hold13929``, but the extracted SPEF, with the merged net
still unrouted, gave less. Six ``hold_eco_*`` delay cells (HB1xp67 R) now
stand in front of those pins, each with the ECO mark. No other session
found an endpoint on a changed path below its floor.

.. code-block:: text

   timing repair: shift fast before, hold WNS 7.3 ps, setup WNS 880.4 ps, 0 slew and 0 cap violations
   timing repair: round 1, 3 endpoints below 10.0 ps on changed paths
   timing repair: round 2, 1 endpoints below 10.0 ps on changed paths
   timing repair: shift fast, 4 endpoint repairs, 6 hold cells
   timing repair: func slow before, hold WNS 32.7 ps, setup WNS 70.9 ps, 0 slew and 0 cap violations

4. Route
========

Three methods that differ in kind were written. Each was tried first on a
copy of the routed 1.0 block of this clean run with three BUFx2 cells
resized to BUFx4f (6 nets to route), on four threads, beside the clean
run.

======================= ================================================ ============= =========== ============
Method                  How                                              Route time    Markers     Nets changed
======================= ================================================ ============= =========== ============
retry (``route.tcl``)   open nets routed beside kept wires, a DRT-1231   34.1 min      0           6
                        pin's net routed again, at most 8 sessions
scratch                 every held net made special wiring in a scratch  1.0 min       0           6
(``route_scratch.tcl``, session, the changed nets routed, their DEF
``route_splice.tcl``)   wiring encoded into the real database
incremental             pin access of the routed start, the ECO          11.3 + 34.8   0           8
(``route_incremental``) replayed in the router's session, then routed    min
======================= ================================================ ============= =========== ============

The retry method met no DRT-1231 on the copy, and the incremental method
moved two neighbouring nets. Both walk the whole die in each iteration of
the router. The scratch method holds every other wire by construction:
the router never rips up special wiring.

Two faults of the router were met on the way. With the held nets made
special but their pins connected, the router crashed as it wrote its
access points (SIGSEGV in ``dbITerm::setAccessPoint``), so the scratch
session disconnects the held nets' pins, which stay in place as fixed
shapes. Disconnecting a port as well crashed it in
``processBTermsAboveTopLayer``, so ports stay connected. The decoder's
rectangles cannot be read from Tcl, so the wiring leaves the scratch
session as DEF.

On the block, the scratch method routed the 96 nets of timing-1 in 5.0
minutes on eight threads, with 0 markers. The other 57,740 signal nets
keep the wires of eco-4, byte for byte in the DEF
(``eco/rerouted_nets.py``).

.. code-block:: text

   route scratch: 57696 held nets made special, 96 nets to route
   [INFO DRT-0199]   Number of violations = 287.
   [INFO DRT-0199]   Number of violations = 0.
   route scratch: 0 DRC markers
   rerouted_nets: 96 of 57836 signal nets differ, 57740 kept their wires

Sign-off then found what the scratch session's router had not: 25
spacing violations, each between one of the 96 routed nets and a held
net (corner spacing on M2 and M3, end of line on M4). The router checked
its new wires against the special wiring for short and plain spacing
only. The violations are listed in ``signoff/pending``. A repair pass of
the router on the spliced database, with only those nets open, is the
next step.

.. code-block:: text

   FAIL  routing      5 of 10 items passed, 1817 s
           fail rules/Corner_Spacing/M3: 12 in .../routing/violations.txt
           fail rules/Lef58EolKeepOut/M4: 6 in .../routing/violations.txt

The retry and incremental methods were not run on the block in this work,
because each took over half an hour on the copy. nets_rerouted was set
for the scratch method only.

5. Goals
========

The goals in ``signoff/dpin_adapter_1_1_1.toml`` were set from the
records of the change and repair sessions and the scratch route, before
the sign-off run and after the routed final report.

================ ======= ===========================================================
Goal             Bound   Derivation
================ ======= ===========================================================
cells_added      20      6 hold cells, and room for the one hold round after the route
cells_removed    87      the removed hold buffers of 1.1
cells_resized    2       the two taps
cells_moved      2       only the resized taps are free in legalization
nets_rerouted    150     the 96 routed nets, with room for neighbours
setup_slack_ns   0.060   the plan's floor, below the routed estimate of 70.5 ps
================ ======= ===========================================================

6. Results
==========

The figures of 1.0, 1.1 and 1.1.1 are listed below, each from the final
timing report of its run (SS for setup, FF for hold, extracted
parasitics) and from ``scripts/macro_hold``.

=================================== ============= ============= ==============
Figure                              full-13 (1.0) eco-4 (1.1)   timing-1 (1.1.1)
=================================== ============= ============= ==============
setup, ``func``, SS                 +72.9 ps      +10.2 ps      +70.5 ps
hold, ``func``, FF                  +19.2 ps      +16.9 ps      +16.9 ps
cells of the repair line            8,808         9,067         8,986
ECO buffers in that count           0             76            76
nets rerouted against the start     n/a           28,221        96
=================================== ============= ============= ==============

Cells of the repair line count the ECO buffers by their mark. 1.1 was
reported as 8,991 before the count took them in (T-4 of the design
review).

The first sign-off run of timing-1 failed ``frozen``, because the except
list named the six added hold cells as well, and the check finds no change
for them: logic allows buffers, and no start cell moved for them. The run
was stopped, the hold cells were taken out of the generated list, and the
run was started again. The second run passed ``frozen`` and 21 other
checks and failed ``routing`` (section 4). It was stopped before ``drc``,
``ir``, ``gatesim``, ``goals`` and ``record`` had run, because the work
stopped, so ``signoff.csv`` holds no 1.1.1 row yet. The top's sign-off
was started on the 1.1.1 views and stopped unfinished for the same
reason.

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 318 s
           fail listed: 6 frozen.except names that match no change: u_packet_buffer.g_bank[0].u_sram.hold_eco_13937, ... The picture ``eco_1_1_1_cells.png`` marks the resized taps, the
removed hold buffers, the added hold cells and the rerouted nets.

7. The 1.1 start
================

The clean ``make -k -j3 signoff`` of commit cea8655 rebuilt 1.0 (full-13,
pair-11) and 1.1 (eco-4, pair-eco-4) from an empty build folder in 5 hours
6 minutes, with the development runs of this record beside it, and ended
with exit status 0 (``make_signoff.rst``, section 1). All four
configurations ended SIGNOFF PASS, flat timing of both releases passed,
and the final reports gave the setup and hold of full-12 and eco-3. Its
clone did not stand beside the folder of the locked limits, so ``lock``
read N/A at all four, and the run does not count as the release run.

8. Unchecked
============

* The stage has not run as one ``make`` target. Its sessions were run by
  hand with the stage's commands while the survey, repair and splice
  scripts were mended: remove_buffers stripped every buffer of the block
  when one name did not match, so the survey removes buffers in odb; STA
  names and odb names differ in their escapes; insert_buffer appends a
  number to the names it is given.
* The retry and incremental methods were tried on the copy only.
* The hold estimate of a removed buffer missed by 8 ps at one merged net,
  which the repair session then mended with six cells.
* The 1.1.1 views and the top's merged GDS were built, but the top's
  sign-off, flat timing of 1.1.1 and the hand-off package were not
  finished.
* The goals were not judged, because the sign-off run was stopped first.
