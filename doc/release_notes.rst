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
1.0     9c9f801 full-6
======= ======= =========

.. end release

The figures in the package come from that run. The block is not signed
off, and the items still open are listed in section 3.

2. Contents
===========

The package is built by ``make handoff`` under ``build/handoff``. Its files
are listed below, with the SHA-256 sum of the layout and of the netlist.

.. begin contents

========================== =========================== ====================================================================
File                       Contents                    SHA-256
========================== =========================== ====================================================================
``clock_table.rst``        clock table
``dpin_adapter.gds``       layout                      ``e4020bac5b4f960d76718fb305855a5de8dd62a4b24db9bbf3f90c98bbd1db63``
``dpin_adapter.lef``       abstract
``dpin_adapter.v``         routed netlist              ``e59e1945512819d84274d5bafc203be994be9f73c60d153e476e2dc4234700ef``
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

=================================== ========================================================================
Item                                Figure and cause
=================================== ========================================================================
``dpin_adapter:ir:drop/*``          1.55% on VDD and 1.62% on VSS against 0.8%, at the stream 0 SRAM (75.3,
                                    87.7 um), after the M7 to M9 straps went to a 10.8 um pitch and each
                                    macro got M5 straps every 2.7 um (4.08% before); the macro rails' V4
                                    cuts and M5 straps carry each SRAM's 2 mW, and a denser macro grid needs
                                    a new floorplan
``dpin_adapter:rtl:*``              cfg_phase, 1,108 registers and the packet buffer's ren_in differ or find
                                    no partner; the floorplan netlist fails the same way, so the difference
                                    comes from synthesis, where registers were merged or found constant
                                    (cfg_phase with cfg_strobe, rx pointer top bits, packetizer
                                    issue_bytes[1], slot mapper b_used and b_valid, crossbar xbar_rank[2])
                                    and the packet buffer's pop_pointer and read_index find no partner; the
                                    1,024 accumulator word_store bits behind them stay unmatched; equiv of
                                    the final netlist against the synthesized one passes; not resolved
``dpin_adapter:slack:hold/shift/*`` -56.4 ps at SS (-40.4 TT, -30.2 FF), 16 scan_in ports to the first SI of
                                    their chains; the shift sessions after the tree added hold buffers
                                    there, and the functional session at SS then removed them again, because
                                    the functional budget of 472 ps on scan_in put those SI pins 443 ps
                                    short of setup; the functional scan_in budget and the shift-mode margin
                                    need to change together
``dpin_pair:electrical:slew/*``     1 pin, the SE pin of a1_cfg_phase at 391 ps at SS against 320; that
                                    register stands in the 7 um strip south of the mirrored copy, which its
                                    scan_en wire reaches only around the copy
``dpin_pair:clocks:slew/*``         2 clock pins at 123.5 ps at TT against 60, a1_cfg_phase and a0_cfg_phase
                                    at the south and north edges; the tree reaches each over one long wire
                                    around its copy
``dpin_pair:gatesim:*``             every run fails from seeds 2 and 3 at 1 ns, before reset has acted: the
                                    copies run as RTL at the top, and the packetizer's assertions on its
                                    free-line and descriptor counts are gated by a reset that is itself
                                    random until its synchronizer has been clocked; they need a guard that
                                    holds before the first reset, which is an RTL change not yet made
``flat_timing``                     func hold -21.4 ps at SS and -17.3 ps at FF, on AXI inputs into the
                                    copies' cfg_clk registers timed against the real cfg_clk (-19.4 and
                                    -16.4 ps); check_setup finds 4 unconstrained SI pins of the top's chains
                                    in func and 14,258 unconstrained endpoints in shift, the copies' scan
                                    outputs first
=================================== ========================================================================

.. end pending
