========================================
Run pair-1: dpin_pair on the early views
========================================

1. Change
=========

Pair-1 is the first run of the top level through its own flow
(``flow/dpin_pair``), with the copies as a hard macro described by views
written from the block's clock-tree database (``4_cts.odb`` of 05:45). The
block was not yet routed, so the views carry placement parasitics, and the
top stopped after the final report because the block's GDS does not exist.
It ran on 4 threads. ``dpin_pair`` now clocks its own registers through
``u_core_mux``, so the tester drives ``scan_clk`` alone in shift mode.

2. Result
=========

The early sign-off run on the synthesized top, as CI runs it, is PARTIAL in
about 25 s after a 10 s synthesis:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  constrained  12 of 12 items passed, 22 s
   PASS  exceptions   2 of 2 items passed, 22 s
   PASS  sdc          25 of 25 items passed, 23 s
   SIGNOFF PARTIAL dpin_pair (not signed off): 4 passed; not applicable: placement

With the views present (a local run, not CI) the same run judges the paths
into the copies. It then fails only on the bound from the top's
``scan_in[*]``, which reaches no path until the chains are stitched in
layout.

The floorplan and the flow's own timing are summarized below. Setup is at
the slow corner and hold at the fast corner, on placement parasitics after
the tree.

=================================== ==========================================
Figure                              Value
=================================== ==========================================
die                                 216.864 x 225.720 um
copies                              190.437 x 97.219 um at x 11.088, channel
                                    105.336 to 120.336 um
pins placed beside the copies' pins 1,103
top scan flops                      544 in 4 chains of 135 to 137
port buffers                        700 input, 386 output
latency of the top's registers      516 ps (``a0_cfg_phase``)
latency at the copies' pins         83 to 127 ps
setup WNS after the tree            0 ps (one path repaired, +42.8 ps)
hold worst after the tree           +20.0 ps, 2,560 hold buffers
global route overflow               0 on every layer, 40,623 um
detailed route                      0 violations, 31,048 um, 48,387 vias
=================================== ==========================================

The tree builder balanced the top's register branch, behind ``u_core_mux``,
against the copies' insertion as their views give it, so the slices clock
about 390 ps after the copies' pins, close to the copies' own registers.

3. Causes and fixes
===================

The slang reader wrote every parameter of the black box onto the copies'
instances, genvars included, and OpenSTA refused the netlist (STA-0171 at
the parameter list). ``synth-pair`` drops the list, since the copies take
no override.

``write_timing_model`` keeps only clocks that enter at a port, so the first
views had no arc at all on the AXI pins, whose registers run on the
divided ``cfg_clk``. The view session now moves the divider's output buffer
onto the divider's own clock net and drops ``cfg_clk``, so the AXI pins get
``core_clk`` arcs, as the two-cycle constraints of the top expect. The
divider's clock-to-output is missing from those arcs, and flat timing covers
it with the real ``cfg_clk``. The view SDC also keeps the driving cell off
the clock ports.

pdngen stops every core strap short of a macro, M9 included, and refuses
M9 straps over a macro's own pins in a macro grid (PDN-0232). The copies
therefore wait outside the die while the grid is drawn, and a hook puts them
back and clears every layer below M9 over them. The M9 straps then lie on
the copies' pins, and the bloated M9 obstruction is dropped from the
abstract, because the block has nothing on M9 but those pins.

The views of the placed block (``3_place.odb``) have no clock tree, so their
clock-to-output was up to 3.3 ns, and the tree step stopped in hold repair:

.. code-block:: text

   [INFO RSZ-0046] Found 1210 endpoints with hold violations.
       final |       0 |    1544 |            0 |    +0.3% | -28.244 | -186.471 | u_adapter1/rx_valid
   [ERROR RSZ-0060] Max buffer count reached.

The run before and after the change of views is compared below.

========================= ================= ==================
Figure                    ``3_place`` views ``4_cts`` views
========================= ================= ==================
setup WNS after the tree  -3,260 ps         0 ps
hold worst after the tree -28.2 ps, stopped +20.0 ps
hold buffers              1,544 (limit)     2,560
========================= ================= ==================

Most hold buffers sit on the PHY inputs. The top's PHY budget counts from
the clock port with a minimum of 0, while each copy's PHY registers clock
after its ``rx_clk`` pin and ask for up to 49 ps of hold at SS. Each of the
530 PHY inputs therefore takes one or two buffers, and the resizer's
default share of 20% was raised to 100%.

The routed top was timed with its extracted SPEF, one corner loaded per
session, against the same views. Both modes are listed below.

===== ====== ========== =========
Mode  Corner Setup (ps) Hold (ps)
===== ====== ========== =========
func  slow   +24.1      +28.3
func  fast   +213.1     +7.6
shift slow   +683.8     -93.2
shift fast   +799.5     -47.8
===== ====== ========== =========

Shift mode fails hold in two places. The D pins of the slices take the
copies' outputs, and the top's branch, balanced for ``core_clk``, clocks
about 90 ps too late for them at SS. The SI pins of the top's own chains
were never repaired, because the flow reads the ``func`` SDC with
``scan_en`` held at 0.

4. Not checked
==============

The GDS was not written and the full sign-off was not run, because the
block is not routed.
The IR drop was not measured, so the bump pitch (21.6 um in
``signoff/dpin_pair.toml``) is a first choice and not yet derived. Flat
timing was only run on the placed netlists without parasitics, to test the
script, and no figure from it is a result. The top has about 6,750 cells
with taps and buffers, against the planned 3,000.
