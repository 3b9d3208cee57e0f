=================================
Arda-DPIN Hand-off Release Notes
=================================

1. Release
==========

This release delivers the hard block ``dpin_adapter``, the DisplayPort IN
tunnel adapter of the router, as a routed ASAP7 layout with its views. The
version, the commit it was built from and the routed run are listed below.

.. begin release

======= ======= =========
Version Commit  Block run
======= ======= =========
1.0     2044256 full-10
======= ======= =========

.. end release

The figures in the package come from that run, which one ``make
signoff`` built from a clean checkout of the commit, together with the top
level as run pair-8. Both levels are signed off. The block's sign-off and
the top's ended SIGNOFF PASS in that run, the measurement scripts and the
flat timing script passed, and ``signoff run --release`` then passed on
both levels on the same builds. No item is pending (section 3).

2. Contents
===========

The package is built by ``make handoff`` under ``build/handoff``. Its files
are listed below, with the SHA-256 sum of the layout and of the netlist.

.. begin contents 1.0

========================== =========================== ====================================================================
File                       Contents                    SHA-256
========================== =========================== ====================================================================
``clock_table.rst``        clock table
``dpin_adapter.gds``       layout                      ``538f5277a4caf7e1b412d905c94e2a36abef0b9a55456bce1954ea1ec17a7953``
``dpin_adapter.lef``       abstract
``dpin_adapter.v``         routed netlist              ``668b1f7a1d6a4e8602e5612596521547cf5e23cc15885a0cec5b0537f763a32d``
``dpin_adapter_ff.lib``    timing model, FF corner
``dpin_adapter_ff.spef``   parasitics, FF corner
``dpin_adapter_func.sdc``  constraints, mode ``func``
``dpin_adapter_shift.sdc`` constraints, mode ``shift``
``dpin_adapter_ss.lib``    timing model, SS corner
``dpin_adapter_ss.spef``   parasitics, SS corner
``dpin_adapter_tt.lib``    timing model, TT corner
``dpin_adapter_tt.spef``   parasitics, TT corner
``integration.rst``        integration notes
``pin_map.rst``            pin map
========================== =========================== ====================================================================

.. end contents 1.0

The Liberty views and the abstract are written from the routed database,
each Liberty view in a session with its corner alone. The Liberty writer
leaves out the SDC's 5% derates, so each input's setup and hold values
are raised afterwards by what the derates cost that input inside the
block. The top's own derates then apply to the views' delay arcs only.
The SPEF is the same
file at every corner, because the kit has one set of extraction rules. The
SDC files read no file outside the package, and their port budgets count
from the register clock pins that sign-off picked at the SS corner. Their
use is described in the Arda-DPIN Integration Notes.

3. Pending items
================

Any item that fails the project's sign-off is listed below with its figure
and cause. An item of ``dpin_pair`` or of the flat timing would concern
the project's own top level, and would be listed because the router's top
level meets the same points.

.. begin pending 1.0

No item is pending.

.. end pending 1.0
