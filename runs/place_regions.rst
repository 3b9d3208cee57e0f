=====================================
Run place-1 and place-2: unit regions
=====================================

1. Change
=========

The first placements held the units in regions of the floorplan (section 9
of the datasheet). Place-1 gave ingress (west 30%), each stream quadrant of
the middle 45% and egress (east 25%) an inclusive region. Place-2 kept only
the four stream quadrants, each as an inclusive region with its own group,
made after tapcell so that the taps and end caps inside could join.

2. Result
=========

Both runs stopped in global placement without IOs. Place-1 covered the whole
core with regions, so the cells outside every group had no room:

.. code-block:: text

   [ERROR GPL-0301] Utilization 101.464 % exceeds 100%.

On a scratch netlist with the same regions, detailed placement rejected
every end cap that lay in a region it did not belong to:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (1748).
   [ERROR DPL-0033] detailed placement checks failed.

In place-2 a stream quadrant could not hold its own logic, because the two
macros, their row halos and the pin channel take most of it:

.. code-block:: text

   [INFO GPL-0015] Region area:                  1737.579 um^2
   [INFO GPL-0017] Fixed instances area:         1195.327 um^2
   [INFO GPL-0018] Movable instances area:        560.578 um^2
   [INFO GPL-0019] Utilization:                   103.379 %

3. Diagnosis
============

The placer treats every group region as a fence for the cells outside it,
whatever its type. A quadrant large enough for its stream would also cover
the north and south middle, where the AXI, status, clock and scan pins sit
between the stream pairs, and would push the register block, the clock
root and every repair buffer out of the middle 45%.

4. Fix
======

The flow places no unit regions. The units are guided by the fixed macro
pairs, the pin groups on each edge and the half-density blockages over the
pin channels, and the placed result is checked against the regions by the
macro positions and pin sides in ``scripts/check_place.py``.

======= ======================== ==================== ==============
Run     Regions                  Stage reached        Failure
======= ======================== ==================== ==============
place-1 ingress, streams, egress 3_1 global place     GPL-0301
place-2 four stream quadrants    3_1 global place     GPL-0301
place-3 none                     3_5 detailed place   (runs.rst)
======= ======================== ==================== ==============
