======================
dpin_adapter flow runs
======================

1. Runs
=======

Runs up to full-7 used flow files that were not yet committed. Timing is at
the slow corner for setup and the fast corner for hold. Up to placement it
is on placement parasitics with ideal clocks and overflow is the global
placer's estimate. For routed runs it is on extracted parasitics, read for
one corner a session, overflow is global route's, and DRC counts the
detailed router's markers.

========= ============= ================ ========= ====== ======== ========= ===== ========== ======
Run       Commit        Stage reached    WNS (ps)  TNS    Hold     Overflow  DRC   Area (um2) Cells
========= ============= ================ ========= ====== ======== ========= ===== ========== ======
synth-1   uncommitted   1_synth          n/a       n/a    n/a      n/a       n/a   5,133      39,860
place-1   uncommitted   3_1 (GPL-0301)   n/a       n/a    n/a      n/a       n/a   n/a        n/a
place-2   uncommitted   3_1 (GPL-0301)   n/a       n/a    n/a      n/a       n/a   n/a        n/a
place-3   uncommitted   3_5 (DPL-0033)   n/a       n/a    n/a      n/a       n/a   n/a        n/a
place-4   uncommitted   3_5, gate failed +102.2    0      n/a      n/a       n/a   5,293      41,547
place-5   uncommitted   3_5, gate failed +164.8    0      -12.6    1.75%     n/a   5,281      36,655
place-6   uncommitted   3_5, gate passed n/a       n/a    n/a      n/a       n/a   5,281      36,655
cts-1..7  uncommitted   4_1 (scratch)    n/a       n/a    n/a      n/a       n/a   n/a        n/a
place-7   906d55f       3_5, gate passed +137.2    0      -11.3    n/a       n/a   5,617      39,160
full-1    906d55f       5_2, stopped     n/a       n/a    n/a      0         n/a   n/a        n/a
full-2    906d55f       6_final, GDS     +41.1     0      -4.4     0         0     5,935      41,718
full-3    620c1c6       6_final, GDS     +13.7     0      +10.6    0         0     7,446      54,896
place-v2  1caed9d       3_5, gate passed +145.6    0      -8.9     n/a       n/a   6,630      47,555
full-4    9cbe38c       6_final          +13.7     0      +10.6    0         0     7,446      54,896
full-5    8e890d3       6_final, GDS     +22.2     0      +6.4     0         0     7,444      54,897
full-6    9c9f801       6_final, GDS     +29.3     0      +5.2     0         0     7,458      55,136
full-7    cd4ba0f       6_final, GDS     +75.0     0      +7.2     0         0     7,523      55,515
full-8    d57aec7       6_final, GDS     +10.8     0      +20.3    0         0     7,841      58,628
full-9    4f6d3e2       6_final, GDS     +72.7     0      +19.2    0         0     7,550      55,778
full-10   2044256       6_final, GDS     +72.7     0      +19.2    0         0     7,550      55,778
full-11   b8c2059       6_final, GDS     +72.7     0      +19.2    0         0     7,550      55,778
eco-1     2429536       6_final, GDS     +55.0     0      +16.8    0         0     7,635      56,461
eco-2     b8c2059       6_final, GDS     +10.2     0      +16.9    0         0     7,647      56,589
full-12   ed5ea2f       6_final, GDS     +72.7     0      +19.2    0         0     7,550      55,778
eco-3     ed5ea2f       6_final, GDS     +10.2     0      +16.9    0         0     7,647      56,589
full-13   cea8655       6_final, GDS     +72.9     0      +19.2    0         0     n/a        n/a
eco-4     cea8655       6_final, GDS     +10.2     0      +16.9    0         0     n/a        n/a
timing-1  working tree  6_final, GDS     +70.5     0      +16.9    n/a       0     n/a        56,508
rel-1     7294b5e       6_final, GDS     +93.3     0      +11.6    n/a       n/a   n/a        n/a
rel-2     cad75a2       6_final, GDS     +88.8     0      +11.6    n/a       0     7,615      56,275
rel-3     8520cb3       6_final, GDS     +88.8     0      +11.6    n/a       0     7,615      56,275
rel-4     228a4be       6_final, GDS     +88.8     0      +11.6    n/a       0     7,615      56,275
========= ============= ================ ========= ====== ======== ========= ===== ========== ======

Cells of synth-1 are all standard cells of the netlist. Cells of place-4
include taps and end caps, and those of place-5 and later exclude them, and
fill and decaps too. Place-6 was placed from the RTL in the working tree
while it was being edited. Place-7 and full-1 and full-2 were built from the
RTL of commit 906d55f, and full-3 from commit 620c1c6 with its 20 scan
chains. The cts runs were made in a scratch variant on place-6, and cts-1
and cts-2 stopped in hold repair (RSZ-0060). Full-3 has no setup or hold
miss in the flow's own report, while sign-off finds shift-mode hold misses
(``signoff_full.rst``). Full-4 is ``make`` rerun from the committed files
of 9cbe38c after a hook of the clock-tree stage had changed: it rebuilt the
tree, routing and final report, and gave the same figures as full-3 (setup
+13.7 ps at SS, hold +34.8 ps at SS and +10.6 ps at FF, 0 router markers,
54,896 cells). Its GDS, views and sign-off run were not made.

Full-5 is the first run with the denser grid (``power_grid.rst``) and the
shift-mode and slew changes of commit 8e890d3. Its sign-off trial found the
cause of the gate-simulation failure (``gatesim_reset.rst``), and full-6
is built from the corrected RTL with the changed hold sessions
(``shift_hold.rst``). Full-5 and full-6 ran on 8 threads, from synthesis
to the hand-off views in 65 and 48 minutes (full-6 reused the synthesis,
floorplan and placement of its first start).

Full-7 was built in the working tree from the files of commit cd4ba0f, with
the ECO stage of a2d9b37 added after routing. It is the first run with the
fixed outline, the project's synthesis script, the new grid, the LVT clock
cells and the block budgets of that day. Its ECO sessions wrote back
extracted databases and so damaged the routed wires (``eco_stage.rst``,
section 4), which its sign-off found (``signoff_full.rst``, section 8).
Synthesis to routing took 52 minutes on 8 threads.

Full-8 was built by one ``make signoff`` in a clean checkout of d57aec7,
with the top as pair-5 (``make_signoff.rst``). Its ECO stage repaired 20
nets for shift-mode hold at FF and routed the block again. It carries
about 3,100 more cells than full-7, from the 30 ps shift-mode hold margin
at FF after the tree.

Full-9 was built in the working tree from the files of commit 4f6d3e2,
with the synthesis, floorplan and placement of full-8, whose inputs had
not changed. Its shift-mode hold sessions repair to 20 ps at both corners
and its views carry the derates in their check values. The tops built on
its views are pair-6, whose ``cfg_phase`` registers broke the clock slew
limit, and pair-7 from commit 2044256, with the leaf move of
``pair_regions.rst`` section 5. Full-10 and pair-8 were built by one
``make signoff`` in a clean checkout of 2044256 (``make_signoff.rst``).
The timing of full-9 and full-10 is sign-off's.

Full-11 and pair-9 are the 1.0 builds of the clean ``make signoff`` of
b8c2059 (``make_signoff.rst``, section 4), whose 1.1 sign-off had not
finished when the work stopped. Both ended SIGNOFF PASS with the figures of full-10
and pair-8.

Rel-1 to rel-4 are release 1.2, the 1.0 flow in the variant ``rel_1_2``
on the patched copy (``release_1_2.rst``). Rel-1 was built from the files
of 7294b5e on an earlier machine, whose build is gone; its figures are the
flow's final reports. Rel-2 was built by one ``make -j3 signoff`` in a clean
clone of cad75a2, 45 minutes from synthesis to views on 8 threads; its
timing, area and router markers are sign-off's, its cells the Vt script's
count. Rel-3 was built the same way from a clean clone of 8520cb3, after
the machine was replaced, in two hours while other runs shared the machine,
and repeats rel-2 in every column (``release_1_2.rst``, section 4).
Rel-4 and the top pair-rel-4 were built by one clean ``make -j3 signoff``
of 228a4be with nothing but release sign-off runs beside it, in 1 hour 43
minutes from the start to the block's views, and repeat rel-3 in every
column; that run signed off both levels (``release_1_2.rst``, section 5).

Eco-1 and eco-2 are the release 1.1 ECO on full-10's routed database,
built in the working tree in the flow variant ``eco_1_1`` (``eco_1_1.rst``).
Eco-1 failed sign-off on slew, and eco-2 adds the tap buffers and the slew
repair of the new nets. Their timing is the final report's, one corner a
session.

Full-12 and eco-3, with the tops pair-10 and pair-eco-3, were built by one
``make signoff`` in a clean checkout of ed5ea2f (``make_signoff.rst``,
section 1). All four ended SIGNOFF PASS. Full-12 reproduces full-10 and
eco-3 reproduces eco-2, in every sign-off figure but the simulation's run
time. The timing of full-12 and eco-3 in the table is sign-off's.

Full-13 and eco-4, with the tops pair-11 and pair-eco-4, were built by the
clean ``make signoff`` of commit cea8655 (``make_signoff.rst``, section 1).
Their timing in the table is the flow's final report. Timing-1 is the
1.1.1 ECO on eco-4, built in the working tree by the stage's sessions run
one by one (``eco_1_1_1.rst``). Its timing is the flow's final report,
global route was not run again, and its DRC column counts the scratch
route's markers.

2. Records
==========

The runs that decided something are described in these records:

* ``synth_streams.rst``: cells by unit and by stream count (synth-1).
* ``place_regions.rst``: why the flow places no unit regions (place-1 to 3).
* ``place_gate.rst``: the place gate's first findings and their fixes (place-3 and place-4).
* ``place_final.rst``: the placed block, its timing and what is not checked (place-5).
* ``check_place_cases.rst``: the two bad cases that ``check_place`` must reject.
* ``cts_tree.rst``: the clock tree, its hold repair and the ``cfg_clk`` balance (cts-1 to 7, full-2).
* ``route_full.rst``: routing to GDS and the flow faults found by sign-off (full-1 to 3).
* ``measure.rst``: the block's measurement scripts, their results and bad cases (full-2, full-3).
* ``signoff_full.rst``: the full sign-off runs, their verdicts and open items (full-2, full-3, full-5, full-6, pair-3).
* ``mutants.rst``: the surviving mutants and the bench changes that catch two of them.
* ``power_grid.rst``: the block's denser grid and its IR drop (full-3, full-5).
* ``gatesim_reset.rst``: the joint-reset fault that the gate simulation found, and its fix (full-5, full-6).
* ``shift_hold.rst``: the scan-input hold misses in shift mode, an ECO attempt and the flow changes (full-5, full-6).
* ``pair_full.rst``: the top level to GDS on the routed block's views (pair-2, pair-3).
* ``ir_drop.rst``: where the block's drop sat, the grids tried on full-6's placement, and the drop map ``ir_drop.png``.
* ``interface_timing.rst``: the views' missing divider delay, flat timing against the top, and the unconstrained endpoints (full-6, pair-3).
* ``pair_regions.rst``: fences for the top's own registers (fence-1 to fence-6).
* ``make_signoff.rst``: the clean ``make signoff`` runs (full-8 and pair-5, full-10 and pair-8, full-11 and pair-9, full-12 to pair-eco-3).
* ``hold_cells.rst``: the shift-mode hold margin and the repair line of 9,000 cells (full-8, full-9).
* ``eco_stage.rst``: the scripted ECO stage on the routed block and the cause of the first attempt's failure (full-6).
* ``eco_1_1_1.rst``: the release 1.1.1 timing ECO, its tap sizes, the hold buffers it removed and the three route methods (timing-1).
* ``eco_1_1.rst``: the release 1.1 functional ECO, its goals and the incremental route that was tried (eco-1 to eco-3).
* ``eco_counter_test.rst``: the bench run and the proof of the 32-bit CNT_PKT, and the mutants of 1.1.
* ``views_both_modes.rst``: one Liberty per corner with both modes' arcs, against flat timing.

The layout of the latest placement is in ``placed.png``. The routed block,
its clock tree and the routed top are drawn in ``routed.png``,
``clock_tree.png`` and ``routed_top.png`` by the scripts that each
picture's title names, and ``routed_small.png`` is the README's picture.
