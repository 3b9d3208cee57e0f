==================================
Shift-mode hold at the scan inputs
==================================

1. Failure
==========

The sign-off trial of run full-5 (commit 8e890d3) passed every
functional-mode timing check, and the shift-mode output hold and slew
misses of full-3 were gone (the shift SDC now leaves ``scan_en`` free in
the flow's hold sessions, and repair after global route keeps a 15% slew
margin). The hold misses at the scan inputs stayed:

.. code-block:: text

   fail hold/shift/SS: -0.055662 ns (at least 0), scan_in[4] to g_stream[1].u_accumulator/line_valid$_SDFF_PP0_/SI; 13 of 15780 endpoints miss
   fail hold/shift/TT: -0.038087 ns (at least 0), ... 15 of 15780 endpoints miss
   fail hold/shift/FF: -0.028478 ns (at least 0), ... 16 of 15780 endpoints miss

Each path runs from a ``scan_in`` port through two buffers to the first SI
of a chain in a stream region. Its budget counts from the mean arrival of
``scan_clk``, which sign-off takes from ``u_slot_mapper/b_data[52]`` at
324.6 ps. The capturing register's clock arrives at 411.6 ps.

2. Diagnosis
============

The flow's shift-mode hold sessions after the tree reported +30.7 ps at
SS on the same paths. Two differences add up to the 86 ps between them.

* The SDC picks its reference register when it is read, and the flow read
  it before any parasitics. On the routed database that gave
  ``u_packetizer/align_carry[10]`` at 349.6 ps, 25 ps later than sign-off's
  register. Read again after the parasitics, it gives sign-off's register.
* Routed, the stream regions' trees arrive up to about 60 ps later against
  that reference than the placement estimate of the tree's session shows.

3. ECO attempt
==============

An ECO on the routed database was written first: extraction, the shift
SDC, ``repair_timing -hold``, incremental global route, and detailed route
of the touched nets. On full-5 the repair added 23 cells on 46 nets, and
detailed route then reported a connectivity break on about 8,000 nets it
had not been asked to touch and stopped with a segmentation fault, twice
(about 11 minutes each). The script was dropped and is not in the
repository.

4. Flow change and result
=========================

The hold sessions after the tree now read the SDC a second time once the
parasitics are estimated, and in shift mode they repair the scan inputs
against a budget 80 ps earlier than the SDC's (commit 9c9f801). In run
full-6 the two shift sessions did so (a scan input to its first SI read
+45.4 ps against that budget at FF after them), but sign-off still found
the same misses:

.. code-block:: text

   fail hold/shift/SS: -0.056394 ns (at least 0), scan_in[11] to u_packetizer/beat_data[13]$_SDFF_PP0_/SI; 16 of 15784 endpoints miss

Timing each session's database on its own showed the cause. The last
session, functional mode at SS, repairs setup as well, and it found 23
endpoints up to 443 ps short, all of them SI pins behind ``scan_in``. The
functional SDC gives ``scan_in`` an input delay of 472 ps, so the long hold
chains of the shift sessions failed setup there, and the repair removed 39
buffers, which were those chains. The SI pins are deselected in functional
mode, so that setup check guards nothing real.

5. Open
=======

The miss stays open in ``signoff/pending``. The functional budget of
``scan_in`` (472 ps, half a period, set only so that the input is
constrained) and the shift-mode margin have to change together, and the
shift sessions should repair at SS, where one hold buffer is worth about
twice its delay at FF. That needs another run from the tree.
