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
1.0     d57aec7 full-8
======= ======= =========

.. end release

The figures in the package come from that run, which one ``make
signoff`` built from a clean checkout of the commit. The block is not
signed off. Its sign-off ended FAIL on the ``record`` check alone, whose
stored figures were those of the run before (setup +10.9 ps and 7,841 um2
of cells against +75.5 ps and 7,523 um2), and the top's on the ``levels``
check alone, which reads the block's verdict. The stored figures are now
those of full-8 and pair-5, and a second clean run has not been made, so
version 1.0 is not released as signed off. The release bars were not run.
The items still open are listed in section 3.

2. Contents
===========

The package is built by ``make handoff`` under ``build/handoff``. Its files
are listed below, with the SHA-256 sum of the layout and of the netlist.

.. begin contents

========================== =========================== ====================================================================
File                       Contents                    SHA-256
========================== =========================== ====================================================================
``clock_table.rst``        clock table
``dpin_adapter.gds``       layout                      ``b28d178b81442ae869c27b73dcb2750dcbf694537c3da72e85f89b6debef3bf9``
``dpin_adapter.lef``       abstract
``dpin_adapter.v``         routed netlist              ``d77f393ef62a5eda283e93a86e398a11f5418e4aff42a654b697de3343ac9b1e``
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

.. end contents

The Liberty views and the abstract are written from the routed database,
each Liberty view in a session with its corner alone. The SPEF is the same
file at every corner, because the kit has one set of extraction rules. The
SDC files read no file outside the package, and their port budgets count
from the register clock pins that sign-off picked at the SS corner. Their
use is described in the Arda-DPIN Integration Notes.

3. Pending items
================

The items below fail the project's sign-off, each with its figure and
cause. An item of ``dpin_pair`` or of the flat timing concerns the project's
own top level, and it is listed because the router's top level meets the
same points.

.. begin pending

============== =======================================================================
Item           Figure and cause
============== =======================================================================
``macro_hold`` 11,658 cells added by the flow in run full-8 against the plan's repair
               line of 9,000 (full-7: 8,545); the shift-mode hold sessions after the
               tree run with scan_en free, so they pad D and SI paths that are idle in
               shift, and the 30 ps margin at FF added about 3,100 such cells
============== =======================================================================

.. end pending
