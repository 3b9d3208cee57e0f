====================================
``make signoff`` from clean checkouts
====================================

1. Run of cea8655, the start of 1.1.1
=====================================

Commit cea8655 was cloned into an empty folder under ``/var/cache``, its
``build`` linked to an empty folder beside it, and ``make -k -j3
signoff`` was run once. It rebuilt release 1.0 (block full-13, top
pair-11) and release 1.1 (eco-4, pair-eco-4) from the RTL, and its 1.1
database is the start of the 1.1.1 ECO (``eco_1_1_1.rst``). It started at
15:37 and ended at 20:43, in 5 hours 6 minutes, with exit status 0. The
development runs of 1.1.1 shared the machine with it for most of that
time. The clone did not stand beside the folder of the locked limits, so
``lock`` read N/A in every sign-off run, and this run is not a release
run. The lines below are taken from its log, in order.

.. code-block:: text

   packet_count_proof: PASS
   final timing: slow  setup WNS 72.9 ps TNS 0.0 ps  hold WNS 44.1 ps TNS 0.0 ps
   final timing: fast  setup WNS 242.4 ps TNS 0.0 ps  hold WNS 19.2 ps TNS 0.0 ps
   SIGNOFF PASS dpin_adapter: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   measure: every script passed
   SIGNOFF PASS dpin_pair: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   final timing: slow  setup WNS 10.2 ps TNS 0.0 ps  hold WNS 41.3 ps TNS 0.0 ps
   final timing: fast  setup WNS 233.9 ps TNS 0.0 ps  hold WNS 16.9 ps TNS 0.0 ps
   flat timing: pass (summary in build/flat_timing/summary.txt)
   SIGNOFF PASS dpin_adapter_1_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   measure 1.1: every script passed
   SIGNOFF PASS dpin_pair_1_1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   flat timing: pass (summary in build/flat_timing_1_1/summary.txt)
   make signoff exit 0

The repair line of 1.1 passed there with the count of cea8655, which left
the ECO's buffers out. Counted with them, eco-4 holds 9,067 cells
(``scripts/macro_hold`` of the next commit), and that miss of 1.1 is
listed in ``signoff/pending``.

2. Release 1.1 run
==================

Commit ed5ea2f was cloned into an empty folder, its ``build`` linked to an
empty folder under ``/var/cache``, and ``make -k -j3 signoff`` was run once
with the Makefile's defaults (8 threads for the block's flow and the ECO,
4 for the top's). It built release 1.0 from the RTL at both levels (the
block as run full-12, the top as pair-10), signed both off, ran the
measurement scripts and the flat timing of 1.0, then ran the ECO stage on
full-12's routed database (run eco-3), signed off 1.1 at both levels (the
top as pair-eco-3), and ran the measurement scripts and the flat timing of
1.1. It started at 10:55 and ended at 13:46, in 2 hours 51 minutes, with
exit status 0. CI ran beside it for its first 20 minutes.

The lines below are taken from its log, in order.

.. code-block:: text

   ed5ea2f make_signoff.rst, README: the clean run had started the block's 1.1 sign-off at the stop
   packet_count_proof: PASS
   cts hold: func mode, slow corner, hold WNS 43.1 ps, setup WNS 76.2 ps
   eco: shift fast, 456 nets to route again
   eco route: detailed route took 26.9 min
   eco route: 0 DRC markers
   final timing: slow  setup WNS 72.9 ps TNS 0.0 ps  hold WNS 44.1 ps TNS 0.0 ps
   final timing: fast  setup WNS 242.4 ps TNS 0.0 ps  hold WNS 19.2 ps TNS 0.0 ps
   netlist_change: u_register_file: 1336 endpoints compared, 81 differ in function, 128 new
   frozen_except: 128 counters, 17 read data bits, 13 chain successors, 514 removed cells
   eco: shift fast before, hold WNS 6.5 ps TNS 0.0 ps, setup WNS 882.1 ps TNS 0.0 ps, 0 slew and 0 cap violations
   [INFO RSZ-0046] Found 197 endpoints with hold violations.
   eco: func slow before, hold WNS 27.9 ps TNS 0.0 ps, setup WNS 83.3 ps TNS 0.0 ps, 0 slew and 0 cap violations
   eco route: 57873 signal nets, 1798 without wires
   eco route: every signal net is routed again from its guides
   SIGNOFF PASS dpin_adapter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   measure: every script passed
   eco route: detailed route took 33.3 min
   eco route: 0 DRC markers
   SIGNOFF PASS dpin_pair: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing: pass (summary in build/flat_timing/summary.txt)
   clock table: PASS insertion within 350 ps (core_clk, rx_clk) and 420 ps (cfg_clk), skew and cfg_clk balance within 80 ps
   gating_share: PASS 6187 of 6202 core_clk flops (99.76%) behind a regional gate, at least 85.0%
   vt_mix: PASS SLVT 24.30% of 56589 cells against at most 32.0%
   macro_hold: PASS 887 cells in front of the SRAM inputs, 8991 cells added by the flow against a repair line of 9000
   scan shift: PASS every one of 20 chains flushed
   latency: PASS worst 7 cycles, limit 9
   reset_xcheck: PASS no control output X after settling (rtl)
   measure 1.1: every script passed
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpin_adapter_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dpin_pair_1_1: 31 passed; not applicable: antenna, rebuilt, faults
   flat timing: func  slow setup worst     10.2 ps TNS       0.0 ps  hold worst    37.6 ps TNS      0.0 ps
   flat timing: func  fast setup worst    230.1 ps TNS       0.0 ps  hold worst    14.4 ps TNS      0.0 ps
   flat timing: shift fast setup worst    845.9 ps TNS       0.0 ps  hold worst    14.4 ps TNS      0.0 ps
   flat timing: pass (summary in build/flat_timing_1_1/summary.txt)
   make signoff exit 0

Both releases are signed off at both levels by this run. The 1.0 builds
reproduce full-10 and pair-8 (the same lines of the flow, the same
sign-off figures), and the 1.1 builds reproduce eco-2 and pair-eco-2: the
same 81 changed endpoints, the same frozen table, the same 197 hold
endpoints in the shift session at FF, 0 router markers, and the same
sign-off figures (setup +10.2 ps at SS, hold +16.9 ps at FF, 56,589 cells,
cells added, removed and moved 1,325, 514 and 0, nets rerouted 28,221).
Of the 100 figures in the report of eco-3's sign-off, only the
simulation's run time differs from eco-2's, and the same holds for the
96 figures of pair-eco-3 against pair-eco-2 and for the reports of full-12
and pair-10 against full-10 and pair-8. ``record`` held both 1.1 levels to
the rows of eco-2 and pair-eco-2 in ``signoff.csv`` and passed. The clock table of eco-3 equals eco-2's (at
SS, ``core_clk`` insertion 308.6 ps and skew 47.8 ps, ``cfg_clk`` 326.0
ps, ``rx_clk`` 155.3 ps).

3. Release bars and package of 1.1
==================================

``signoff run --release`` was run afterwards on each 1.1 configuration in
the same checkout, each with an ``--out`` of its own, on the builds of this
run, and ``make handoff VERSION=1.1 RUN=eco-3`` built the 1.1 package.

.. code-block:: text

   SIGNOFF PASS dpin_adapter_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dpin_pair_1_1: 31 passed; not applicable: antenna, rebuilt, faults
   handoff notes: doc/release_notes.rst updated, 14 files, 0 pending items
   handoff: package of run eco-3, commit ed5ea2f, in build/handoff/dpin_adapter_1.1

4. Earlier release 1.1 run (not finished)
=========================================

Commit b8c2059 was cloned into an empty folder at 07:20, its ``build``
linked to an empty folder under ``/var/cache``, and ``make -k -j3 signoff``
was started once. Its ``runs/signoff.csv`` held the 1.1 figures of run
eco-1, which eco-2 would have failed by 44.8 ps of setup in ``record``. At
08:41, before any 1.1 sign-off had started, the clone was moved to commit
ed34a13, which differs from b8c2059 only in ``runs/signoff.csv`` and in
documents (README, design review, run records, the ECO picture and its
script), none of them an input of a stage. The run was still going when
this work stopped, and the stop ended it. The lines below are from its log
up to that point.

.. code-block:: text

   SIGNOFF PASS dpin_adapter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   measure: every script passed
   netlist_change: u_register_file: 1336 endpoints compared, 81 differ in function, 128 new
   frozen_except: 128 counters, 17 read data bits, 13 chain successors, 514 removed cells
   [INFO RSZ-0046] Found 197 endpoints with hold violations.
   [INFO DRT-0199]   Number of violations = 21837.
   [INFO DRT-0199]   Number of violations = 3614.
   eco route: 0 DRC markers
   SIGNOFF PASS dpin_pair: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing: pass (summary in build/flat_timing/summary.txt)

Release 1.0 signed off again: the block (run full-11) ended SIGNOFF PASS
with the figures of full-10 (setup +72.9 ps and hold +44.1 ps at SS, hold
+19.2 ps at FF in the final report), and every measurement script passed.
The top (run pair-9) ended SIGNOFF PASS with 30 checks, and flat timing of
1.0 passed. The ECO stage
reproduced eco-2 as far as it ran: the same changed endpoints, the same
frozen table (its ``cmp`` against the committed copy passed), the same 197
hold endpoints at FF in shift mode, the same violation counts in the route
iterations, and 0 markers. When the work stopped, the 1.1 views were being
written and the block's 1.1 sign-off had started, while the top's 1.1
sign-off and the flat timing of 1.1 had not, so that run signed off 1.0
only.

5. Release 1.0 run
==================

Commit 2044256 was cloned into an empty folder, its ``build`` linked to an
empty folder under ``/var/cache``, and ``make -k -j3 signoff`` was run once
with the Makefile's defaults (8 threads for the block's flow, 4 for the
top's). It built the block (run full-10) and the top (run pair-8) from the
RTL, ran the full sign-off of both levels, the measurement scripts and the
flat timing script. It started at 22:58 and ended at 00:52, in 1 hour 54
minutes, with exit status 0. CI ran beside it for its first 28 minutes.

The lines below are taken from its log, in order.

.. code-block:: text

   2044256 Top: far registers of a leaf move to a nearer leaf; record of full-9 and pair-7; pending list empty
   cts hold: func mode, fast corner, hold WNS 18.3 ps, setup WNS 229.2 ps
   cts hold: shift mode, fast corner, hold WNS 19.8 ps, setup WNS 875.8 ps
   cts hold: shift mode, slow corner, hold WNS 43.1 ps, setup WNS 822.7 ps
   cts hold: func mode, slow corner, hold WNS 43.1 ps, setup WNS 76.2 ps
   eco: shift fast before, hold WNS 7.2 ps TNS 0.0 ps, setup WNS 881.5 ps TNS 0.0 ps, 0 slew and 0 cap violations
   eco: shift fast, 456 nets to route again
   eco route: detailed route took 21.6 min
   eco route: 0 DRC markers
   final timing: slow  setup WNS 72.9 ps TNS 0.0 ps  hold WNS 44.1 ps TNS 0.0 ps
   final timing: fast  setup WNS 242.4 ps TNS 0.0 ps  hold WNS 19.2 ps TNS 0.0 ps
   views: 1271 check tables moved for the derates, by up to 49.8 ps
   clock table: PASS insertion within 350 ps (core_clk, rx_clk) and 420 ps (cfg_clk), skew and cfg_clk balance within 80 ps
   macro_hold: PASS 887 cells in front of the SRAM inputs, 8808 cells added by the flow against a repair line of 9000
   SIGNOFF PASS dpin_adapter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   idle_power: total at TT, full 105.761 mW, idle 65.496 mW, saving 40.265 mW (38.1%)
   measure: every script passed
   SIGNOFF PASS dpin_pair: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing: pass (summary in build/flat_timing/summary.txt)

Both levels are signed off by this run. The figures of both sign-off
reports equal those of full-9 and pair-7 in ``signoff.csv``, so the
``record`` checks passed. Full-10 reproduces full-9. The flow's lines quoted
above are the same as full-9's, of the 95 figures of the block's report
only the simulation's run time differs, and the same holds for the top's
report against pair-7 and for the flat timing summary.

6. Release bars of 1.0
======================

``signoff run --release`` was run afterwards on each level in the same
checkout, each with an ``--out`` of its own, on the builds of this run.

.. code-block:: text

   SIGNOFF PASS dpin_adapter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpin_pair: 30 passed; not applicable: frozen, antenna, rebuilt, faults

7. Checks run after the 1.0 run
===============================

``make measure-cases``, ``make flat-timing-cases`` and ``make handoff
RUN=full-10`` followed by ``make handoff-cases`` were run in the same
checkout on the same builds. Each bad input was rejected, and the
hand-off package was built. ``make handoff-cases`` and the two other case
targets are not part of ``make signoff``.

``signoff.csv`` had been written from the sign-off reports of full-9 and
pair-7. A full run of each level with ``--record`` in the same checkout
afterwards wrote the same file, byte for byte.

8. Earlier run, full-8 and pair-5
=================================

Commit d57aec7 was cloned into an empty folder, its ``build`` linked to an
empty folder under ``/var/cache``, and ``make -k -j3 signoff`` was run once
with the Makefile's defaults (8 threads for the block's flow, 4 for the
top's). It built the block (run full-8) and the top (run pair-5) from the
RTL, and ran the block's sign-off and measurement scripts. It started at
17:58 and ended at 19:34, in 1 hour 36 minutes, with exit status 2.

The lines below are taken from its log, in order.

.. code-block:: text

   d57aec7 Shift hold after the tree: 30 ps at FF only, 20 ps at SS
   cts hold: func mode, fast corner, hold WNS 18.3 ps, setup WNS 229.2 ps
   cts hold: shift mode, fast corner, hold WNS 26.9 ps, setup WNS 875.8 ps
   cts hold: shift mode, slow corner, hold WNS 49.0 ps, setup WNS 822.7 ps
   cts hold: func mode, slow corner, hold WNS 56.1 ps, setup WNS 2.5 ps
   eco: shift slow before, hold WNS 26.5 ps TNS 0.0 ps, setup WNS 828.8 ps TNS 0.0 ps, 0 slew and 0 cap violations
   eco: shift fast before, hold WNS 8.7 ps TNS 0.0 ps, setup WNS 880.6 ps TNS 0.0 ps, 0 slew and 0 cap violations
   eco: func fast before, hold WNS 20.3 ps TNS 0.0 ps, setup WNS 227.0 ps TNS 0.0 ps, 0 slew and 0 cap violations
   eco: func slow before, hold WNS 44.7 ps TNS 0.0 ps, setup WNS 9.7 ps TNS 0.0 ps, 0 slew and 0 cap violations
   eco route: detailed route took 23.1 min
   final timing: slow  setup WNS 10.8 ps TNS 0.0 ps  hold WNS 44.5 ps TNS 0.0 ps
   final timing: fast  setup WNS 235.1 ps TNS 0.0 ps  hold WNS 20.3 ps TNS 0.0 ps
   clock table: PASS insertion within 350 ps (core_clk, rx_clk) and 420 ps (cfg_clk), skew and cfg_clk balance within 80 ps
   macro_hold: FAIL 889 cells in front of the SRAM inputs, 11658 cells added by the flow against a repair line of 9000
   SIGNOFF FAIL dpin_adapter (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   make: *** [Makefile:253: signoff-adapter] Error 1
   idle_power: total at TT, full 105.925 mW, idle 65.629 mW, saving 40.296 mW (38.0%)
   measure: FAIL macro_hold
   make: Target 'signoff' not remade because of errors.

The ECO stage ran for real in this run. Routing left the worst shift-mode
hold at FF at +8.7 ps, under the 10 ps that shift endpoints keep, so the
shift session at FF repaired 20 nets and the route session routed every
signal net again, with 0 markers in 23 minutes.

9. What failed in full-8 and pair-5
===================================

The block's sign-off failed on its ``record`` check alone: its setup slack
(+10.9 ps) and cell area (7,841 um2) lay outside 2% of ``signoff.csv``,
which held the figures of run full-7 (+75.5 ps, 7,523 um2). The 30 ps
shift-mode hold margin at FF after the tree padded idle D and SI paths in
shift mode and took that setup and area. Because the block's sign-off
failed, make did not start the top's sign-off or flat timing. Both were
run by hand in the same checkout afterwards, on the same builds
(``signoff_full.rst``, section 9).

``scripts/macro_hold`` failed: the flow added 11,658 cells against the
plan's repair line of 9,000, where full-7 added 8,545. The same shift-mode
hold margin accounts for the difference (58,628 cells placed against
55,515). Every other measurement script passed.

10. Not run in full-8 and pair-5
================================

``make measure-cases``, ``make flat-timing-cases`` and ``make
handoff-cases`` are not part of ``make signoff``. They were run afterwards
in the same checkout on the same build, and each rejected every bad input.
``signoff run --release`` was not run, because neither level passed, and
no second clean run was made after ``signoff.csv`` took the new figures.
