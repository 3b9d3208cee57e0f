=================================
Arda-DPIN Hand-off Release Notes
=================================

1. Releases
===========

Each release delivers the hard block ``dpin_adapter``, the DisplayPort IN
tunnel adapter of the router, as a routed ASAP7 layout with its views. The
releases, the commits they were built from and their routed runs are listed
below.

.. begin release

======= ======= =========
Version Commit  Block run
======= ======= =========
1.0     2044256 full-10
1.1     ed5ea2f eco-3
1.2     228a4be rel-4
======= ======= =========

.. end release

Release 1.1 is an ECO on the routed database of release 1.0. Nothing
changes at the pins, so the abstract, the pin map and the constraints of
1.0 stay valid, and the router's top level needs only the new GDS, netlist,
Liberty views and parasitics. Release 1.2 is a new layout of the 1.0 RTL
with the 1.1 and 1.2 patches. Its pins are those of 1.0, but they lie where
the new run placed them, so the router's top level takes every view of the
1.2 package, the abstract and pin map included.

2. Release 1.2
==============

2.1 Change for software
-----------------------

ID reads ``32'h4450_0102``. Release 1.2 mends eight function defects of
1.1, which the Arda-DPIN DisplayPort IN Adapter Datasheet lists in section
14: the descrambler steps the Galois register of DisplayPort 2.1;
``status_irq``, ``status_link_up``, LANE_LOCK and LINK_UP follow while the
ingress gate is closed; SWAP commands given while it is closed are kept
and acted on; the FIFO's words from before the gate opened are flushed;
the discontinuity flag survives a stop; a stop ends at the end of the MTP
in progress when no further word comes; and one stream may start a packet
in every core cycle.
No register or field is added (Arda-DPIN Ports and Registers, section 5).

2.2 Build and sign-off
----------------------

The block was laid out again from the patched RTL as run rel-4, with the
top level as run pair-rel-4, by one ``make -j3 signoff`` in a clean clone
of commit 228a4be with an empty build folder. Both levels ended SIGNOFF
PASS there: the block with 28 passed (setup +88.8 ps at SS, hold +11.6 ps
at FF), the top with 29 passed (setup +51.2 ps at SS, hold +15.5 ps at
FF). Every measurement script passed, and flat timing of both levels passed
in both modes at SS and FF (the project's README, section Release 1.2,
gives the figures). ``signoff run --release`` then passed on both levels
on the same builds (29 and 30 passed, ``record`` included).

2.3 Contents
------------

The package is built by ``make handoff VERSION=1.2 RUN=NAME`` under
``build/handoff``. Its files are listed below, with the SHA-256 sum of the
layout and of the netlist.

.. begin contents 1.2

========================== =========================== ====================================================================
File                       Contents                    SHA-256
========================== =========================== ====================================================================
``clock_table.rst``        clock table
``dpin_adapter.gds``       layout                      ``1d46a7cfd070f48b1269477c1e79daeb3cdb0ee5b146a6ba26d57fc6c90d146d``
``dpin_adapter.lef``       abstract
``dpin_adapter.v``         routed netlist              ``abd9d194778cbc11bb51668a0f10a7e979c40ebf5f8a9b95e71eee3d486d98bf``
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

.. end contents 1.2

The views are written as for 1.0 (section 4.1): each Liberty view in a
session with its corner alone, from constraints without a driving cell.

2.4 Pending items
-----------------

The rows below are those of ``signoff/pending`` when the package was
built. Both concern releases 1.1 and 1.1.1, not 1.2.

.. begin pending 1.2

============================== =======================================================================
Item                           Figure and cause
============================== =======================================================================
``macro_hold_1_1``             9,067 cells added against the repair line of 9,000 in release 1.1 (run
                               eco-4), once its 72 tap and 4 scan enable buffers are counted by their
                               ECO mark; release 1.1.1 removes the 1.1 hold buffers that the change
                               never needed
``dpin_adapter_1_1_1:routing`` 25 spacing violations (corner spacing on M2 and M3, end of line on M4)
                               between the 96 nets of the scratch route and held nets in run timing-1;
                               the router of the scratch session did not apply these rules against
                               special wiring
============================== =======================================================================

.. end pending 1.2

3. Release 1.1
==============

3.1 Change for software
-----------------------

CNT_PKT[s] holds 32 bits and saturates at ``32'hFFFF_FFFF``, about 110 s
at the full rate of one stream, where the 16 bits of 1.0 saturated after
about 1.7 ms. ID reads ``32'h4450_0101``, and its low byte is the minor
revision. No other register, field or behaviour changes (Arda-DPIN Ports
and Registers, section 5).

3.2 ECO against its goals
-------------------------

The ECO ran on the routed database of run full-12 as run eco-3, in the
one clean ``make signoff`` of commit ed5ea2f, which built 1.0 from the RTL
and signed off both releases at both levels. Its goals were set before
the first ECO run from the size of the change and the routing method (ECO
run record, section 3). The figures are sign-off's ``frozen`` figures of
eco-3, whose ``frozen`` and ``goals`` checks pass.

============== ======= =======
Figure         Goal    eco-3
============== ======= =======
cells_added    1,450   1,325
cells_removed  514     514
cells_moved    0       0
cells_resized  none    0
nets_rerouted  58,000  28,221
============== ======= =======

The repair line of 1.1 is 9,067 cells against the limit of 9,000. It was
first reported as 8,991, because ``scripts/macro_hold`` counted cells by
name and left out the 72 tap and 4 scan enable buffers of the ECO. The
script now counts every buffer with the ECO mark, and the miss is listed
in ``signoff/pending``. Release 1.1.1, in progress, brings the line back
to 8,986.

Both levels of 1.1 ended SIGNOFF PASS on eco-3 and its top pair-eco-3, and
flat timing passed in both modes at SS and FF. ``signoff run --release``
then passed on both 1.1 configurations on the same builds. Setup at SS is
+10.2 ps, against +72.7 ps in 1.0, on a path through a tap buffer of the
change (ECO run record, section 6).

3.3 Contents
------------

The package is built by ``make handoff VERSION=1.1`` under
``build/handoff``. Its files are listed below, with the SHA-256 sum of the
layout and of the netlist.

.. begin contents 1.1

========================== =========================== ====================================================================
File                       Contents                    SHA-256
========================== =========================== ====================================================================
``clock_table.rst``        clock table
``dpin_adapter.gds``       layout                      ``cc565fb174ff4d7af5174619594d9379d72e068741830a4046de3ba7a514dbef``
``dpin_adapter.lef``       abstract
``dpin_adapter.v``         routed netlist              ``962cb0fe6b02756d160ed47abe8edb2da09b4c593bf6fb6104adab7f3ed81f4f``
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

.. end contents 1.1

An earlier package of 1.1 was built from run eco-2 in the working tree,
with the layout sum ``26fdafe6...``. Its layout differs from this one only
in the dates of the library and structure records, and its netlist is the
same.

The Liberty views hold the functional arcs as in 1.0 and, in the same cell,
the shift-mode arcs on ``scan_clk``, each with the condition
``test_mode = 1``. The router's top level times the copies in shift mode at
their ``scan_clk`` pins and must hold ``scan_clk`` at 0 in functional mode
(Arda-DPIN Integration Notes).

3.4 Pending items
-----------------

.. begin pending 1.1

No item is pending.

.. end pending 1.1

The section above was written when the package was built. The repair
line of 1.1 (``macro_hold_1_1``) has been listed in ``signoff/pending``
since the count was corrected (section 3.2).

4. Release 1.0
==============

The figures of the 1.0 package come from run full-10, which one ``make
signoff`` built from a clean checkout of commit 2044256, together with the
top level as run pair-8. Both levels ended SIGNOFF PASS in that run, the
measurement scripts and the flat timing script passed, and ``signoff run
--release`` then passed on both levels on the same builds. No item is
pending (section 4.2). ``make handoff VERSION=1.0`` still builds this
package from the 1.0 database.

4.1 Contents
------------

The package is built by ``make handoff VERSION=1.0`` under
``build/handoff``. Its files are listed below, with the SHA-256 sum of the layout and of the netlist.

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

4.2 Pending items
-----------------

Any item that fails the project's sign-off is listed below with its figure
and cause. An item of ``dpin_pair`` or of the flat timing would concern
the project's own top level, and would be listed because the router's top
level meets the same points.

.. begin pending 1.0

No item is pending.

.. end pending 1.0
