===================================
Runs cts-1 to cts-7: the clock tree
===================================

1. Change
=========

The clock tree is built by ``cts_prepare.tcl`` and ``cts_finish.tcl``
around the flow's own ``clock_tree_synthesis``, and hold is repaired by
``cts_hold.tcl`` in one-corner sessions. Runs cts-1 to cts-7 were made on
the placed database of place-6 in a scratch variant. The full run full-1
repeats the last of them on place-7, which is synthesized from the committed
RTL.

2. Findings and fixes
=====================

The tree builder pulls every clock driver towards its sinks. The gates,
placed on the spine by script, and both root multiplexers, placed at the
``core_clk`` pin, were found up to 45 um away after the tree. All cells that
the script places are now held FIRM through ``clock_tree_synthesis`` and
released afterwards.

.. code-block:: text

   SHOW u_clock_reset/u_core_mux/u_mux    94176  2430 PLACED     (after the script)
   SHOW u_clock_reset/u_core_mux/u_mux   107557 45628 PLACED     (after the tree)

With both corners loaded, hold repair after the tree inserted 8,372 buffers
and stopped on the buffer limit. OpenSTA gives ``cfg_clk`` the slow corner's
latency up to the divider at the fast corner too (354 ps against 143 ps), so
every ``core_clk`` to ``cfg_clk`` path looked 200 ps short of hold. Hold is now
repaired in a session with the fast corner alone, then in one with the slow
corner alone, which also repairs setup again. The kit's hold cells
(``HB*xp67``) are freed for that step.

.. code-block:: text

   [INFO RSZ-0032] Inserted 8372 hold buffers.          (two corners)
   [ERROR RSZ-0060] Max buffer count reached.
   [INFO RSZ-0032] Inserted 1608 hold buffers.          (fast corner alone)
   cts hold: fast corner, hold WNS 7.6 ps, setup WNS 141.4 ps

The divider's output is a clock net, which ``repair_timing`` does not buffer,
so the phase flops that it feeds were left about 80 ps short of hold at the
fast corner. Five hold cells are inserted on their D inputs by script.

``cfg_clk`` landed 142 ps after the ``core_clk`` leaves at the slow corner.
Its source passes an AO22x2 multiplexer, the divider register, the divider's
buffer and the cfg multiplexer before a trunk to the north edge. Three
changes brought it to 50 ps: a BUFx16f beside each root multiplexer, the
multiplexers moved to the ``core_clk`` pin, and the LVT twins of the three
RVT cells that the RTL instantiates on the ``cfg_clk`` source. A repeater
halfway along the ``cfg_clk`` trunk was tried and made it 6 ps worse.

3. Before and after
===================

The clock table below is at the slow corner, on placement parasitics,
latency in ps from the clock port.

=============================== ======= ======= ======= ======= ======
Run                             core    core    cfg     cfg     hold
                                max     skew    max     against buffers
                                                        core
=============================== ======= ======= ======= ======= ======
cts-3, drivers pulled by CTS    347.9   70.4    469.4   +142    8,372
cts-5, FIRM, root buffers       330.4   70.4    397.2   +88     n/a
cts-6, trunk repeater           330.4   70.4    403.7   +94     n/a
cts-7, LVT cfg_clk source       330.5   70.4    348.4   +39     1,668
full-1 (place-7)                332.9   50.1    362.0   +50     1,608
=============================== ======= ======= ======= ======= ======

4. Open
=======

The SRAM clock pins are hung on twins of the nearest leaf buffer. Such a
buffer is driven from its leaf's input net, which can be up to 23 um away,
so the pin lands within the region's skew but not at its mean.
