=====================================
Interface Timing of the Copies' Views
=====================================

1. Cause
========

Flat timing of run pair-3 on run full-6 failed functional hold at the AXI
inputs into the copies' ``cfg_clk`` registers, while the top's sign-off,
which reads the copies as Liberty views, passed them with margin. The worst
path is ``a1_axi_wdata[10]`` to ``u_axi_slave/reg_write_data[10]``. Its hold
arc in the view, the same path in a block-only sta session and the flat path
were compared at FF and SS.

The view of pair-3 is written with the divider's output buffer moved onto the
divider's own clock net, because ``write_timing_model`` keeps only clocks that
enter at a port. The move drops the divider's clock-to-output from every
``cfg_clk`` arc. The view was also written with a ``BUFx2_ASAP7_75t_L`` driver
on every data port, whose delay the model subtracts from each hold arc,
although the top's own input buffer drives the pin. The hand-off view of
full-6 kept ``cfg_clk`` as a generated clock and so carried no AXI arc at all.
The FF session gave these hold arcs (falling data) for the bit:

====================================================== ========
Source                                                 Hold arc
====================================================== ========
pair-3 view, moved buffer, data port driver            101.8 ps
new view, divider delay kept, no port driver           152.7 ps
block-only sta, derate 1.0, same SDC and SPEF          152.7 ps
block-only sta, SDC derates                            164.0 ps
====================================================== ========

The divider's clock-to-output with its buffer is 58.8 ps (FF) and 112.4 ps
(SS) late. Two smaller causes remain. ``write_timing_model`` writes the arcs
without the SDC's 5% derates, which the top applies to the views' delay arcs
but not to their check arcs (11.3 ps on this bit at FF). The view gives the
block's side of each AXI net as a lumped pin capacitance of about 7 fF at the
top's input buffer, while flat timing, which reads the top's SPEF after the
copies', keeps only the top's side of the net. The data then reaches the pin
8 ps (FF) to 15 ps (SS) later at the top than in flat timing.

2. Fix
======

``views.tcl`` now reads the block's SDC without any port driver and writes the
``cfg_clk`` registers as ``core_clk`` registers with the divider kept in their
latency. It measures the divider's delay before moving its output buffer onto
the divider's clock net, annotates the buffer's arc with that delay and checks
that every ``core_clk`` and ``cfg_clk`` register keeps its latency within
1 ps. In both sessions the 6,542 registers stayed within 0.05 ps. The port
budgets are read without their reference pins, because OpenSTA crashed in
``enqueueRefPinInputDelays`` once ``cfg_clk`` was deleted with them in place.
The view of full-6 then has 41 more arcs, those of the AXI outputs and inputs.

The top's ``scan_in`` ports now have an input delay on the ideal ``core_clk``
edge in ``dpin_pair.sdc``, which starts a timed path at the first SI pin of
each of the top's chains. In ``shift``, flat timing moves the ``scan_en``
constant from the port to the SE pins of the 15,060 scan flops and gives
``scan_en`` a tester arrival, so the copies' clock gates pass ``scan_clk``.

3. Results
==========

The views were written from full-6 by hand, one corner a session, as the
``views`` target does. Pair-3's routed top (``final.v`` and SPEF of its full
sign-off run) was timed in sta with ``dpin_pair.sdc`` and each view. Flat
timing is ``scripts/flat_timing`` on the sign-off netlists and parasitics of
full-6 and pair-3. The table gives the hold slack of ``a1_axi_wdata[10]``.

======================================= ========= =========
Timing                                  FF        SS
======================================= ========= =========
pair-3 sign-off, pair-3 views           +57.0 ps  +117.7 ps
sta, pair-3 view                        +56.5 ps  not run
sta, new view                           +5.7 ps   +17.3 ps
flat timing                             -17.3 ps  -21.4 ps
block alone, own SDC                    +22.6 ps  +51.9 ps
======================================= ========= =========

The top now reads this hold 23.0 ps (FF) and 38.7 ps (SS) better than flat
timing, against 74.3 ps and 139.1 ps before. The worst hold of the whole top
in sta fell from +16.7 ps to +5.7 ps at FF. Flat check_setup lists these
unconstrained endpoints:

================ ====== ====== ====== ======
Run              func   func   shift  shift
                 SS     FF     SS     FF
================ ====== ====== ====== ======
before           4      4      14,258 14,258
after            0      0      0      0
================ ====== ====== ====== ======

The registers that ``shift`` now times show a hold miss of -153.0 ps (SS)
and -81.7 ps (FF) from ``aN_scan_in`` into the copies' first chain flops,
which ``scan_clk`` reaches 502 ps after the edge while the port budget
counts from the top's mean arrival of 278 ps.

4. Runs full-7 and pair-4
=========================

The block of run full-7 closes the AXI input hold itself against an
arrival 80 ps ahead of its mean ``cfg_clk`` arrival, budgets the PHY
inputs from its ``rx_clk`` pin, and repairs shift hold at its scan inputs
against an arrival 80 ps early. The top of run pair-4 was built on
full-7's hand-off views, which ``pair-views`` now copies, so the top reads
the views of ``views.tcl``. Flat timing of the two runs passes in both
modes at SS and FF, with no unconstrained endpoint. The worst AXI input
hold is listed below, from flat timing and from the top's sign-off timing
on the views, re-run with a report of the AXI inputs added.

================================ ========== ==========
Worst AXI input hold (ps)        SS         FF
================================ ========== ==========
flat timing                      +167.7     +63.2
top sign-off, on the views       +206.5     +84.3
================================ ========== ==========

The top still reads 21 to 39 ps more hold than flat timing, for the
reasons of section 1 (the views carry no derate on their check arcs, and
the boundary nets are split between the two parasitic files). Both pass
with margin, and flat timing is the figure that counts. The ``shift`` hold
at the copies' scan inputs passes in flat timing too (worst shift hold
+7.2 ps at FF). The top carries no hold cell on its PHY or AXI inputs any
more: of its 1,154 hold cells, 843 sit on the SI pins of its own transport
slices.

5. Derates in the check values
==============================

Of the two causes above, the missing derate could be measured in the block
alone. ``write_timing_model`` writes every arc without the SDC's 5%
derates, and the top's own derates reach only the views' delay arcs, not
their setup and hold values. ``views.tcl`` now reads each input's worst
slack, rising and falling, early and late, with the derates and again
without them, and adds the difference to that input's check values after
the model is written. The AXI inputs, whose budgets name ``cfg_clk``, are
timed from the ``core_clk`` edge for this step only. On full-8 the fast
session moved 1,271 check tables, by up to 26.4 ps, and the slow session
by up to 50.2 ps. The hold value of ``axi_wdata[10]`` at FF went from
23.5 to 40.7 ps (rising data).

The new views of full-8 were timed at the top in sta sessions on pair-5's
sign-off layout and parasitics with ``dpin_pair.sdc``. The worst AXI input
hold is listed below.

================================ ========== ==========
Worst AXI input hold (ps)        SS         FF
================================ ========== ==========
flat timing (full-8, pair-5)     +171.0     +67.9
top on the earlier views         +206.9     +90.7
top on the new views             +177.1     +74.1
================================ ========== ==========

The top now reads 6 ps more AXI hold than flat timing at both corners,
against 23 and 36 ps before. The rest is the split boundary net, which
flat timing reads without the block's side. The top's worst hold and
setup over all paths did not change in these sessions (+23.5 ps at FF,
+43.5 ps at SS).

Runs full-9 and pair-7 were built with the new views, and the same sta
sessions were repeated on pair-7's sign-off layout and parasitics.

================================ ========== ==========
Worst AXI input hold (ps)        SS         FF
================================ ========== ==========
flat timing (full-9, pair-7)     +168.2     +61.1
top on full-9's views            +175.3     +65.3
================================ ========== ==========

The two now differ by 7.1 ps at SS and 4.2 ps at FF. The worst slacks of
the top's sign-off and of flat timing agree to 0.1 ps in functional mode
(setup +68.0 ps at SS, hold +14.4 ps at FF).

6. Open items
=============

The views and flat timing still differ by 4 to 7 ps on the AXI inputs.
The views give the top no ``scan_clk`` arcs of their own.
