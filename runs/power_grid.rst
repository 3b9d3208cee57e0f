=============================
Block power grid, runs full-5
=============================

1. Change
=========

Run full-3 dropped 4.08% on VDD and 3.93% on VSS at sign-off, against the
block's share of 0.8%, with the worst point at a stream SRAM. The grid had
M7, M8 and M9 straps every 21.6 um, and the SRAMs drew from the core's M5
straps, which cross an 8.4 um macro only once or twice. The macros' end
rails were missed by some of those straps (74 ``PDN-0110`` warnings, "No
via inserted between M4 and M5").

The grid of run full-5 (commit 8e890d3) differs as follows.

============================== ================= =================
Layer                          full-3            full-5
============================== ================= =================
M5 over each macro             core straps only  own straps, 2.7 um
M7 straps (0.544 um)           21.6 um pitch     10.8 um pitch
M8 and M9 straps (1.6 um)      21.6 um pitch     10.8 um pitch
M9 supply pins                 9 per net         18 VDD, 19 VSS
``PDN-0110`` warnings          74                0
============================== ================= =================

M8 and M9 carry no signals, and M7 keeps nine tracks in ten for signals.
Routing of full-5 ended with 0 router markers, as full-3 did.

2. Result
=========

The sign-off trial of full-5 (``signoff run signoff/dpin_adapter.toml``,
all checks) gave the figures below, at 2 mW a macro and the workload's
power of 115.5 mW.

.. code-block:: text

   fail drop/VDD: 1.551 % (at most 0.8), 10.9 mV at g_stream[0].u_stream_buffer/g_half[0].u_sram/u_macro (75.298, 87.696)
   fail drop/VSS: 1.6227 % (at most 0.8), 11.4 mV at g_stream[0].u_stream_buffer/g_half[0].u_sram/u_macro (75.298, 87.696)
   note: static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 19 pin shapes on M9

============ ========= =========
Rail         full-3    full-5
============ ========= =========
VDD          4.08%     1.55%
VSS          3.93%     1.62%
============ ========= =========

The worst point is still a stream SRAM on the north edge. The five worst
instances are all SRAMs, from 10.9 to 9.6 mV. Sign-off takes each macro's
2 mW at its supply terminal, so the path from the macro's M4 rails through
V4 to the M5 straps and on to M6 carries the largest currents. The drop
within the M7 to M9 mesh was not separated from that path, because the
sign-off tool reports voltages at instance terminals only.

3. Open
=======

The drop is still twice the block's share. The next grid puts M5 straps
over the macros every 1.35 um and widens them so that each crossing of a
rail holds more V4 cuts. That changes the floorplan stage and needs a full
run. The flow's own drop map (``final_ir_drop``) is not comparable, because
the final report places its own sources instead of the block's pins.
