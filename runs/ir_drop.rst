====================================================
Block static IR drop, run full-6 and grid candidates
====================================================

1. Drop in run full-6
=====================

The block's limit is now 1.3% per rail. Run full-6 failed it in the
sign-off ``ir`` check, at the workload's power of 115.5 mW with 2 mW for
each register file:

.. code-block:: text

   fail drop/VDD: 1.549 % (at most 1.3), 10.8 mV at g_stream[0].u_stream_buffer/g_half[0].u_sram/u_macro (75.298, 87.696)
   fail drop/VSS: 1.6207 % (at most 1.3), 11.3 mV at g_stream[0].u_stream_buffer/g_half[0].u_sram/u_macro (75.298, 87.696)
   note: static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 19 pin shapes on M9

To split the drop by layer, the check's own analysis script for each net
was run again on full-6's final database, with OpenROAD's IR heat map
written out for each layer on 1 um tiles (the highest node drop in each
tile). The table below gives the highest drop on each layer at the worst
SRAM. M7 and M8 are taken within 5.4 um of the macro, because no VDD M7
strap crosses it.

=================================== ========= =========
Level at the worst SRAM             VDD (mV)  VSS (mV)
=================================== ========= =========
Macro terminal (M4 rails)           10.84     11.34
M5 straps over the macro            9.98      10.14
M6 straps over the macro            7.08      8.33
M7 straps                           3.48      5.63
M8 straps                           1.35      1.02
M9 pins                             0         0
=================================== ========= =========

Grouped by path, the worst drop splits as follows.

=================================== ============= =============
Part of the path                    VDD           VSS
=================================== ============= =============
M4 rails and V4 to the macro's M5   0.86 mV, 8%   1.20 mV, 11%
Macro M5 straps and V5 to M6        2.90 mV, 27%  1.81 mV, 16%
M6 straps and V6 to M7              3.60 mV, 33%  2.70 mV, 24%
M7 and M8 mesh to the M9 pins       3.48 mV, 32%  5.63 mV, 50%
=================================== ============= =============

The SRAM terminal and its V4 cuts are a small part. Most of the drop lies
above the macro's M5 straps. The core's M7 pairs stand every 10.8 um, so
some macros have no VDD strap over them (the worst one spans 71.1 to 79.5
um, between VDD straps at 69.7 and 80.5 um), and their 2.9 mA runs sideways
along the 0.288 um M6 straps. M7 met M8 only every 10.8 um.

The standard cells were close to the limit as well. The worst VDD cell,
``sram_clock_buffer_3`` at (87.8, 99.6), dropped 8.93 mV (1.28%), of which
4.8 mV lay between its M1 rail and the nearest M5 strap and 4.1 mV above
M6. The worst VSS cell, ``sram_clock_buffer_16``, dropped 10.06 mV (1.44%),
5.8 mV in the rails and 4.3 mV above M6. Both stand between two macros,
where the core's M5 straps are cut by the macro halos.

2. Candidate grids
==================

Each candidate was built on a copy of full-6's final database. ``pdngen
-ripup`` removed the grid and its pins, and ``pdngen`` built the candidate
from its own grid script. Signal wires were kept, because the power check
extracts them. ``pdngen`` placed the same shapes and vias with and without
the signal wires, and rebuilding full-6's own grid gave the check's
figures again.

The candidates were screened with the copy of the check's script (the same
instance powers, fed over the rebuilt M9 pins). Candidates B, D and F were
then judged by the check itself:

.. code-block:: text

   signoff run signoff/dpin_adapter.toml --only ir -D results=<candidate results> --out <own folder>

The figures of all candidates are listed below. VDD and VSS come from the
copy of the script, the last column from the check itself (for A, on
full-6's own database). A dash means the check was not run on that
candidate.

=== =========================================== =========== =========== =============
ID  Change from full-6                          VDD         VSS         ``--only ir``
=== =========================================== =========== =========== =============
A   none, full-6's grid rebuilt                 1.55%       1.62%       1.549 / 1.621
B   M8 straps of 1.2 um every 5.4 um            1.35%       1.40%       1.349 / 1.400
C   two M7 pairs over each macro, M8 as full-6  1.17%       1.23%       \-
D   B and two M7 pairs over each macro          0.94%       1.02%       0.944 / 1.020
E   B and one M7 pair at each macro's centre    1.18%       1.23%       \-
F   D with M7 pairs of 0.288 um                 0.93%       1.16%       0.934 / 1.159
G   D and macro M5 straps every 1.35 um         0.91%       1.03%       \-
=== =========================================== =========== =========== =============

Denser M8 alone (B) gained 1.4 mV at the worst SRAM, and M7 over the macros
alone (C) lowered the worst point by about 2.6 mV. Only the two together
reach the 1.15% aimed at. A single M7 pair (E) was worse than two, because
``pdngen`` removes the core's M7 straps inside each macro's halo, and a
central pair left the cells beside the macro without M7. Narrow pairs (F)
left VSS at 1.16%. Denser macro M5 straps (G) gained 0.2 mV on VDD and
nothing on VSS.

3. Chosen grid
==============

Candidate D is the new grid. It differs from full-6 as listed below.

=============================== ======================= ==========================
Layer                           full-6                  new grid
=============================== ======================= ==========================
M8 straps                       1.6 um, every 10.8 um   1.2 um, every 5.4 um
M7 over each macro              core pairs, if any      two pairs of 0.544 um
Macro grid connections          M4-M5, M5-M6            M4-M5, M5-M6, M6-M7, M7-M8
M9 pins                         18 VDD, 19 VSS          unchanged
M1 to M6, core M7               as before               as before
=============================== ======================= ==========================

M8 carries no signals, so its change is free. M9 is left as it was, since
the top's M9 straps are laid exactly on the block's pins. Over each macro,
M7 now holds four straps, which block about 38 of the 130 M7 tracks across
the macro against 10 to 19 before, over the macro's height only. The macro grid's V6
arrays use the core's cut pitch of 0.078 um.

4. Result
=========

The check's figures before and after are listed below. Both are on
full-6's placement and routing, with only the grid replaced in the second.

=============================== ============================ ============================
Figure                          full-6                       new grid on full-6
=============================== ============================ ============================
VDD drop                        1.549%, 10.8 mV              0.944%, 6.61 mV
VSS drop                        1.621%, 11.3 mV              1.020%, 7.14 mV
Worst VDD point                 stream 0 SRAM, half 0        stream 0 SRAM, half 1
Worst VSS point                 stream 0 SRAM, half 0        ``sram_clock_buffer_10``
M8 straps, VDD / VSS            9 / 9                        18 / 18
M7 straps, VDD / VSS            19 / 19                      51 / 51
V6 arrays, VDD / VSS            361 / 361                    449 / 445
V7 arrays, VDD / VSS            171 / 171                    423 / 426
=============================== ============================ ============================

.. code-block:: text

   pass drop/VDD: 0.94371 % (at most 1.3), 6.61 mV at g_stream[0].u_stream_buffer/g_half[1].u_sram/u_macro (93.658, 87.696)
   pass drop/VSS: 1.0197 % (at most 1.3), 7.14 mV at sram_clock_buffer_10 (87.642, 28.08)

.. figure:: ir_drop.png
   :width: 100%

   Static drop on VSS at instance terminals, run full-6 (top) and the new
   grid on full-6's placement (bottom), drawn by ``scripts/drop_map.py``
   from the two ``--only ir`` runs. Macros are outlined and filled with the
   drop at their terminal.

The worst VSS point is now a standard cell between two macros, fed through
its M1 and M2 rails, and no longer an SRAM. On the same database the
``grid`` and ``macros`` checks passed (``--only grid,macros``, 7 of 7 and
11 of 11 items), so both nets are in one piece and every macro reaches the
grid.

5. Open
=======

The grid changes the floorplan stage, so the figures above must be
confirmed by a full run of the block. Routing with fewer M7 tracks over the
macros, DRC of the new via arrays (V6 and V7 in the macro grid, V7 and V8
on the 1.2 um M8 straps), timing, and the ``ir`` check on the new placement
have not been run. The top was not rebuilt. Its M9 pattern is unchanged,
so its grid script needs no change.
