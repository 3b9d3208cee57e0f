=========================================
Shift-Mode Arcs in the dpin_adapter Views
=========================================

1. Design
=========

The top ``dpin_pair`` places ``dpin_adapter`` twice (``u_adapter0``,
``u_adapter1``) and times both copies with the block's Liberty views, one
per corner. In shift mode the copies take ``scan_clk`` at their own
``scan_clk`` pin, from which a port buffer and the three root
multiplexers (``u_core_mux``, ``u_rx_mux``, ``u_cfg_mux``) pass it to
every domain. The 1.0 views carry only functional arcs, on ``core_clk``
and ``rx_clk``. ``dpin_pair_shift.sdc`` therefore also defines
``scan_clk`` on the copies' ``core_clk`` and ``rx_clk`` pins. The copies
are then clocked at those pins with no latency from the top's
``scan_clk`` buffer, their port buffer or their multiplexers, and no hold
is checked at their ``scan_in`` pins, because the functional SDC cuts it.

2. Views with both modes
========================

``eco/views.tcl`` writes one Liberty per corner session holding both
modes. It takes the environment of ``views.tcl`` and, in addition,
``DPIN_SHIFT_SDC_FILE`` (``constraints/dpin_adapter_shift.sdc``). A
session runs these steps:

#. The shift model is written first, on the netlist as routed.
   ``scan_en`` stays free at the regional clock gates and the constant
   goes on the SE pins of the 7,265 scan flops, as in flat timing. The
   check tables are moved by the derate cost, as for the functional
   model.
#. The shift constraints are removed. A ``write_sdc`` dump must then hold
   nothing but the port loads.
#. The functional model is written exactly as by ``views.tcl``.
#. Every ``timing()`` group of the shift model, all of them on
   ``scan_clk``, is copied into its pin of the functional cell with
   ``when : "test_mode"``, and ``scan_clk`` is marked as a clock.

The three sessions on full-10's database logged the figures below. The
shift model has no arc on ``test_mode``, which is constant in shift mode.

========================================= ======= ======= =======
Session figure                            SS      TT      FF
========================================= ======= ======= =======
shift check tables moved                  1,315   1,315   1,315
largest shift move (ps)                   45.3    32.2    25.5
functional check tables moved             1,271   1,271   1,271
shift groups merged (on 529 pins)         858     858     858
========================================= ======= ======= =======

With the 858 groups and the added clock flag removed again, each merged
view is byte for byte the 1.0 hand-off view of full-10, at every corner.
The abstract is also unchanged.

3. Top shift constraints
========================

``constraints/dpin_pair_shift_1_1.sdc`` defines ``scan_clk`` on the
top's ``scan_clk`` port alone, so the copies are clocked at their
``scan_clk`` pins through the top's tree. It holds ``core_clk``,
``a0_rx_clk`` and ``a1_rx_clk`` at 0 instead of budgeting them as data.
The copies' ``core_clk`` and ``rx_clk`` pins are clock pins of the views,
and sign-off lists a clock pin without a clock unless it is constant.

4. Runs
=======

The views were written with the ``run`` target of the flow
(``DESIGN_CONFIG=flow/dpin_adapter/backend.mk``, ``RUN_SCRIPT=eco/views.tcl``,
``CORNERS`` set to ``slow``, ``typ`` and ``fast``) on a copy of full-10's
``6_final.odb`` and ``6_final.spef``. The top was timed in one sta session
per mode and corner, on pair-8's sign-off netlist and parasitics, with
the kit Liberty of the corner, the register-file Liberty and one view.
Flat timing is ``scripts/flat_timing`` with ``MODES=shift`` on the
sign-off outputs of full-10 and pair-8. It passed at SS and FF with the
same figures as the 1.0 build (setup +769.7 and +845.9 ps, hold +37.6 and
+14.0 ps). The group figures below come from the same sta setup with
extra reports.

4.1 Shift mode
--------------

The tables give the worst setup and hold slack (ps) of each group. The
1.0 columns are the 1.0 views with ``dpin_pair_shift.sdc``, the 1.1
columns the new views with ``dpin_pair_shift_1_1.sdc``, and the flat
columns flat timing with ``dpin_pair_shift.sdc``. Flat's worst slack over
all endpoints includes the copies' own paths, which no view shows.

SS:

============================== ======= ====== ======= ====== ======= ======
Group                          1.0     1.0    1.1     1.1    flat    flat
                               setup   hold   setup   hold   setup   hold
============================== ======= ====== ======= ====== ======= ======
all endpoints                  778.6   37.6   778.6   37.6   769.7   37.6
top's SI pins                  7237.0  37.6   7237.3  37.6   7235.2  37.6
top's ``scan_out``             7505.1  115.9  7506.6  114.5  7507.5  113.8
copies' ``scan_in``            7002.8  none   7123.8  188.5  7135.8  170.0
copies' ``pkt_ready``          8857.1  238.3  9003.3  98.8   9011.8  87.8
``aN_scan_out`` ports          7347.7  177.9  7197.3  236.8  7230.5  152.3
every ``aN_`` output port      7208.6  92.3   7197.3  90.9   7230.5  90.2
============================== ======= ====== ======= ====== ======= ======

FF:

============================== ======= ====== ======= ====== ======= ======
Group                          1.0     1.0    1.1     1.1    flat    flat
                               setup   hold   setup   hold   setup   hold
============================== ======= ====== ======= ====== ======= ======
all endpoints                  847.7   14.4   847.7   14.4   845.9   14.0
top's SI pins                  7482.6  14.4   7482.9  14.4   7481.7  14.4
top's ``scan_out``             7595.1  54.9   7595.8  54.0   7596.3  53.7
copies' ``scan_in``            7349.3  none   7415.1  73.8   7416.2  64.5
copies' ``pkt_ready``          9216.4  97.0   9296.8  21.8   9299.8  17.4
``aN_scan_out`` ports          7494.5  91.2   7412.9  145.8  7435.9  90.7
every ``aN_`` output port      7427.7  42.2   7412.9  41.3   7435.9  41.0
============================== ======= ====== ======= ====== ======= ======

The hold of the copies' ``pkt_ready`` input shows the 1.0 error. Its
capture clock was taken at the ``core_clk`` pin with no latency, and the
top read 150.5 ps (SS) and 79.6 ps (FF) more hold than flat timing. The
new views read 11.0 and 4.4 ps more, which is the split boundary net of
``interface_timing.rst``, section 1. The copies' ``scan_in`` hold is now
checked at the top and reads 18.5 ps (SS) and 9.3 ps (FF) more than flat
timing, for the same reason. In flat timing the top's buffer
``input710`` drives 1.1 fF, against 5.6 fF in the view.

The new views read ``a0_scan_out[19]`` hold 84.5 ps (SS) and 55.1 ps (FF)
higher than flat timing. Its last flop drives the pin through
``output1622``, which in the block alone drives 20.0 fF and reaches the
pin 84 ps (min, SS) after its input. Flat timing keeps only the top's
side of that net (0.5 fF at ``output1622``, 24.5 ps), so its arrival is
early and its hold low here. The view keeps the block's side.

Flat timing with ``dpin_pair_shift_1_1.sdc`` also passed, within 2.0 ps
of the flat figures above in every group (hold +37.6 ps at SS, +14.2 ps at
FF).

4.2 Functional mode
-------------------

The top was timed with ``dpin_pair.sdc`` on the 1.0 views and on the new
views. Every figure of the groups above agreed exactly, at all three
corners, including the unclocked bound on ``aN_scan_out``, which the
``test_mode`` condition keeps clear of the ``scan_clk`` arcs. The worst
slacks were:

====== ============ ============ ============ ============
Corner 1.0 setup    1.0 hold     1.1 setup    1.1 hold
====== ============ ============ ============ ============
SS     69.2         37.6         69.2         37.6
TT     176.5        22.6         176.5        22.6
FF     229.9        14.4         229.9        14.4
====== ============ ============ ============ ============

Without the condition, the copies' ``scan_clk`` pins launched an
unclocked path to ``a1_scan_out[10]`` under the 943 ps bound, which
lowered that group's setup from +269.7 to +221.9 ps at SS.

5. Not run and open points
==========================

* ``signoff`` was not run with the new views. Its unconstrained filter
  (check_timing findings, less pins held constant) was repeated in sta
  at SS. With ``dpin_pair.sdc`` as it stands, the copies' ``scan_clk``
  pins are listed in functional mode as clock pins without a clock, so
  the constrained check would fail there. The functional SDC must hold
  ``scan_clk`` at 0 for the new views. With that line added, the pins
  drop out, and the top's functional setup at SS moves from +69.2 to
  +70.8 ps, because the top's own ``u_core_mux`` then sees a constant
  input. The shift SDC of section 3 leaves no such pin.
* In each mode, check_setup lists 660 copy input pins as unconstrained,
  because each also has checks against the other mode's clock. Sign-off
  excuses an endpoint that another mode times, and both modes time these
  pins. This was not confirmed by a sign-off run.
* The ``views`` target, ``pair-views``, ``PAIR_SDC`` and the shift hold
  step of ``pair-cts`` in ``pair.mk``, the shift mode of
  ``signoff/dpin_pair.toml`` and ``scripts/flat_timing`` still name
  ``views.tcl`` and ``dpin_pair_shift.sdc``.
* TT was compared between the two sets of views only, because flat timing
  runs SS and FF.
* A view's clock-to-output arc is one table for early and late paths. In
  the block alone, at 4 fF, ``scan_clk`` to ``scan_out[19]`` is 356.6 ps
  (min, falling) and 381.3 ps (max, rising), while the SS view gives
  about 350 ps. The cause was not studied. It is harmless in shift mode,
  where setup has more than 7 ns of slack.
