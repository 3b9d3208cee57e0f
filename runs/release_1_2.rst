============================================
Release 1.2 Run Record (runs rel-1 to rel-4)
============================================

1. Change
=========

Release 1.2 mends eight function defects of release 1.1 at both levels and
sets ID to ``32'h4450_0102`` (datasheet, section 14). The 1.0 RTL stays as
it is. ``release_1_2/*.patch`` apply to a copy after the 1.1 patches of
``eco/`` (``make release-source``), and the copy is laid out by the 1.0
flow in the variant ``rel_1_2`` at both levels. The causes and the mends
are given below.

===== ============================================= =====================================================
Case  Cause in 1.1                                  Mend in 1.2
===== ============================================= =====================================================
1     ``lane_frontend`` stepped a Fibonacci         The Galois register of DisplayPort 2.1, in the RTL,
      register, which gives another key from the    the model and the bench. The datasheet gives the
      same seeds                                    first eight key bytes of each seed.
2a    the ``status_irq`` register ran on the        ``status_irq`` and ``status_link_up`` run on the
      ingress gate, which closes in the cycles in   ungated ``core_clk``
      which STOP_DONE is set
2b    the lane-lock synchronizers and the           the lane-lock synchronizers run on the ungated
      ``status_link_up`` register ran on the gate   ``core_clk``
2c    the command flops and the mapper's swap       a SWAP command on its way, an armed swap or a
      state ran on the gate                         pending load keeps the ingress gate open
2d    the FIFO kept 64 words from before the gate   the first ingress edge after a closing starts a FIFO
      closed, and the mapper read them when it      flush, and MTP lock starts again
      opened
3     ``break_pending`` cleared when ``stream_run`` it clears once the stream is no longer steered
      fell, while the MTP was still steered
4     ``steering`` cleared only at a header, on     a stopping stream is let go once the last word of an
      link loss or when MTP lock ended              MTP has left the mapper
5     the packetizer held a picked stream out for   packets are carved ahead of the pick into a queue of
      three cycles while its counters caught up     three per stream, so a stream can be picked in
                                                    consecutive cycles
===== ============================================= =====================================================

2. Bench cases
==============

Each case has a run of its own in ``tb/runs.txt`` (``+test=descrambler``,
``gate_irq``, ``gate_link``, ``gate_swap``, ``gate_stale``,
``stop_break``, ``stop_idle``, ``short_rate``), and ``+test=release_1_2``
runs all eight in one, because the sign-off bench takes twelve runs at
most. The stale-word case checks the MTP number of every slot that reaches
the stream (encoded slots) and accepts a start at a later header than the
one due at the enable, never an earlier one. The length sweep leaves out LEN
16, at which the port carries 8 payload bytes a cycle, less than the 9.0 of
UHBR20.

``make release-cases`` builds the 1.2 bench against the 1.1 RTL, with the
ID of 1.1, and runs the eight cases. The scrambler case runs with the
Galois register, and the other seven with the bench's register of 1.1
(``+scrambler_fibonacci``), so that each reaches the miss it was written
for. Every case failed on 1.1, each with its own miss:

.. code-block:: text

   release-cases: descrambler fails on 1.1: copy 1: MTP_LOCK after 20 MTPs reads 000009fe, expected 00000200 (mask 00000200)
   release-cases: gate_irq fails on 1.1: copy 1: status_irq is 0 with STOP_DONE[0] set and enabled, expected 1
   release-cases: gate_link fails on 1.1: copy 1: status_link_up is 1 with lane 1 out of lock and the gate closed, expected 0
   release-cases: gate_swap fails on 1.1: copy 0: LOAD_PENDING with the ingress gate closed reads 000003ff, expected 00000800 (mask 00000800)
   release-cases: gate_stale fails on 1.1: copy 0: stream 0 slot 1 of MTP 19 arrived where slot 1 of MTP 35 was due
   release-cases: stop_break fails on 1.1: copy 0: 4 packets had a wrong discontinuity flag, 260 packets were due one
   release-cases: stop_idle fails on 1.1: copy 1: STOPPED reads 0000, expected 1111
   release-cases: short_rate fails on 1.1: copy 0: LEN 32 dropped 6 MTPs at UHBR20
   release-cases: every 1.2 case fails on release 1.1 with its own miss

On the 1.2 copy all 22 runs of ``tb/runs.txt`` pass. The length sweep
reads no dropped MTP at LEN 12 and 20 to 64, and 50 of 50 cycles carry a
beat while one stream drains a backlog of LEN 12 packets. The stop case
saw 246 and 260 packets due a discontinuity flag in 30 stops (copies 1 and
0), all with the flag.

Three existing runs changed with the function. The FIFO overflow of
``streams`` now expects no count for words dropped while the gate is
closed, and a new step counts drops with ``rx_clk`` at 1000 ps, above the
stated rates, while the mapper searches. The descriptor coverage of
``streams`` gains four traffic phases, because back-to-back picks of one
stream changed the order of packets. The model ends a stop at the end of
the MTP in progress.

The interrupt case also clears CNT_PKT[0] and IRQ while the ingress gate is
closed, and expects both to hold, with ``status_irq`` still high, as
datasheet 6.3 says. This answers the block's mutant 13 of rel-2 (the
ingress gate's test enable held at 1, which keeps the region clocked): on a
copy of the 1.2 RTL with that pin tied high, ``gate_irq`` and
``release_1_2`` both fail on the held counter (``CNT_PKT[0] after a clear
with the ingress gate closed reads 00000000, expected 00000006``), and on the
1.2 copy they pass.

The stop case also fails a stream whose last word before the stop is not
the last word of its MTP. On an earlier draw of the mutants run, the mapper's
MTP boundary held at 1 (survivor 94) ended stops inside an MTP and passed;
the block's mutants run of rel-2 no longer lists it.

The DisplayPort 2.1 standard is not on this machine, so neither the
register nor the key bytes were checked against its text. The key bytes in
the datasheet and the bench come from the polynomial and seeds that the
datasheet gives.

3. Layout and sign-off
======================

Run rel-1 laid out the copy of commit 7294b5e's patches on an earlier
machine, whose build and logs are gone: its flow reports read +93.3 ps of
setup at SS and +11.6 ps of hold at FF. Run rel-2 (block) and pair-rel-2
(top) were built by one ``make -j3 signoff NUM_CORES=8`` in a clean clone of
commit cad75a2 with an empty build folder, and repeat rel-1's final timing
to the tenth of a picosecond. The block took 45 minutes from synthesis to
its views (14:29 to 15:14), and the top reached GDS while the block's
sign-off ran.

Block sign-off of rel-2, last lines (``build/signoff/dpin_adapter_1_2_full``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3732 s
   PASS  mutants      2 of 2 items passed, 3857 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS dpin_adapter_1_2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutants run caught 28 of 30 (93.3%) and 18 of 20 control mutants
(90%). Survivors: 13 (a regional gate's test enable held at 1), 21 and 99
(constants of ``u_packet_buffer.descriptor_last``), 105
(``u_packetizer.fetch_read`` held at 1). Survivor 13 has a better test
since: the interrupt case clears a counter and IRQ with the ingress gate
closed (section 2).

Survivors 21, 99 and 105 were probed by hand, and the probe is not in the
tree. Copies of the 1.2 copy had each mutation written into the RTL
(``descriptor_last`` reset to 2, reset to 1, ``fetch_read`` held at 1) and
a monitor in the bench that printed every beat that moved at both
adapters' transport ports. Eight runs (``workload``, ``saturation``,
``streams``, ``short_rate``, ``release_1_2``, ``ready_toggle``, ``swap``,
``errors``) moved 203,197 beats on each. Against the copy without a
mutation, 21 and 99 changed no moved beat. 105 changed 41,975 beats, each
only in bytes above ``pkt_bytes`` of a last beat, never a byte below it,
``pkt_bytes``, ``pkt_first`` or ``pkt_last``. Read from the RTL, 21 and 99
change the packet buffer's ``out_last`` and ``out_bytes`` only while no beat
is offered. Interface section 3 leaves both kinds of value undefined and
says that a check of the port must not depend on them, so these three have
no better test and stay as survivors.

Measurement scripts on rel-2, from the same run:

.. code-block:: text

   clock table: PASS insertion within 350 ps (core_clk, rx_clk) and 420 ps (cfg_clk), skew and cfg_clk balance within 80 ps
   slow   core   all        6248    28   261.9   305.7   277.4    43.9    44.3    36.1
   gating_share: PASS 6194 of 6220 core_clk flops (99.58%) behind a regional gate, at least 85.0%
   vt_mix: PASS SLVT 24.23% of 56275 cells against at most 32.0%
   utilization: PASS placed utilization 53.64% against 52.0% +- 2.0 points
   macro_hold: PASS 655 cells in front of the SRAM inputs, 8548 cells added by the flow and ECOs (0 of them ECO buffers by mark) against a repair line of 9000
   scan shift: PASS every one of 20 chains flushed
   latency: PASS worst 7 cycles, limit 9
   reset_xcheck: PASS no control output X after settling (rtl)
   idle_power: total at TT, full 105.659 mW, idle 65.426 mW, saving 40.233 mW (38.1%)
   packet_count_proof: FAIL build/eco/src has no RTL, run make eco-source first
   measure 1.2: FAIL packet_count_proof.sh

The proof failed on its path: run inside the copy, it looked for a 1.1
copy and the 1.0 RTL that the copy does not hold. Commit 53912da runs it from
the repository root with ``--src build/release_1_2/src``, where it proves
the 1.2 copy (``eco`` PASS, ``eco_cover`` PASS) and still finds the 16-bit
counter of 1.0 failing (``release_1_0`` FAIL as required); given the 1.0 RTL
as the copy, it fails. The clean ``make signoff`` of 1.2 is therefore still
to be run again at 53912da or later.

The top's sign-off of pair-rel-2 was still running when this record was
written: 25 checks had passed (among them ``equiv``, ``lvs``, ``rtl``,
``slack``, ``routing``, ``ir``, ``bench`` and ``coverage``) and none had
failed. Its verdict and flat timing of 1.2 are not known.

CI (``.ci/run``) in a clean clone of 53912da, with an empty HOME, the flow
at four threads and each sign-off run at three, passed all ten steps in
3,132 s beside that run.

4. Clean run of 8520cb3 and release bars
=========================================

The machine was replaced before this run, so the build folder began empty.
One ``make -j3 signoff NUM_CORES=8`` in a clean clone of commit 8520cb3
started at 18:09:51 and built block run rel-3 (views at 20:12) and top run
pair-rel-3 (GDS at 20:35). The block took two hours, against 45 minutes
for rel-2, because hand probes and a CI run shared the machine with it.
Rel-3 repeats rel-2 in every figure that sign-off records: no row of
``runs/signoff.csv`` changed.

Block sign-off of rel-3, last lines (``build/signoff/dpin_adapter_1_2_full``):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 6735 s
   PASS  drc          3 of 3 items passed, 6759 s
   PASS  mutants      2 of 2 items passed, 6980 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS dpin_adapter_1_2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.088773 hold_slack_ns=0.011578 timed_endpoints=32336 exceptions=16 ...

That run's bench is the one of 8520cb3, so its mutants run still lists
survivor 13. The run of 473142a's bench in CI catches it (29 of 30, control
18 of 20); 21, 99 and 105 stay (section 3).

Measurement scripts on rel-3, from the same run:

.. code-block:: text

   slow   core   all        6248    28   261.9   305.7   277.4    43.9    44.3    36.1
   clock table: PASS insertion within 350 ps (core_clk, rx_clk) and 420 ps (cfg_clk), skew and cfg_clk balance within 80 ps
   gating_share: PASS 6194 of 6220 core_clk flops (99.58%) behind a regional gate, at least 85.0%
   vt_mix: PASS SLVT 24.23% of 56275 cells against at most 32.0%
   utilization: PASS placed utilization 53.64% against 52.0% +- 2.0 points
   macro_hold: PASS 655 cells in front of the SRAM inputs, 8548 cells added by the flow and ECOs (0 of them ECO buffers by mark) against a repair line of 9000
   scan shift: PASS every one of 20 chains flushed
   latency: PASS worst 7 cycles, limit 9
   reset_xcheck: PASS no control output X after settling (rtl)
   idle_power: total at TT, full 105.659 mW, idle 65.426 mW, saving 40.233 mW (38.1%)
   packet_count_proof: eco PASS as required
   packet_count_proof: eco_cover PASS as required
   packet_count_proof: release_1_0 FAIL as required
   packet_count_proof: PASS
   measure 1.2: every script passed

``signoff run signoff/dpin_adapter_1_2.toml --release`` ran on rel-3 with
the sources of 473142a (its bench included), in a clone of that commit
whose build folder held a copy of the clean run's flow results
(``build/signoff/adapter_1_2_release``, 20:43 to 22:43):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 7143 s
           note: survivor 21 (all): bit 1 of a constant inverted in 'memwr_v2', in the logic of u_packet_buffer.descriptor_last (Yosys's $memwr_v2, pin DATA, bit 1 of 5)
           note: survivor 99 (control): .../rtl/packet_buffer.sv:80: bit 0 of a constant inverted in 'for (int i = 0; i < DESCRIPTORS; i++) begin', in the logic of u_packet_buffer.descriptor_last
           note: survivor 105 (control): .../rtl/packetizer.sv:577: u_packetizer.fetch_read stuck at 1
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpin_adapter_1_2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff VERSION=1.2 RUN=rel-3`` ran in the clean clone once the
block's sign-off had ended (23:04 to 23:09). Every stage reported its
inputs unchanged, both stand-alone SDC files matched the constraints as
sign-off read them, the pin map matched the netlist (558 signal pins) and
the clock table and gating share passed. It wrote ``doc/handoff/1.2`` and
the 1.2 rows of the release notes.

The top's sign-off of pair-rel-3 (``build/signoff/dpin_pair_1_2_full``) and
its release bars were still running when this record was written: 25 and 25
checks had passed, and none had failed. Flat timing of 1.2 had not started.

5. Clean run of 228a4be, both levels
====================================

The run of section 4 was stopped while the top's ``drc`` had 3 of its 116
windows left. One ``make -k -j3 signoff NUM_CORES=8 SIGNOFF_CORES=10`` in a
new clean clone of commit 228a4be, with an empty build folder, started at
02:33:16 on 2026-12-23 and ended at 05:58:19 (3 hours 25 minutes) with exit
status 0. It built block run rel-4 (views at 04:16, detailed route 2,716 s)
and top run pair-rel-4 (detailed route 507 s), signed off both levels, ran
the measurement scripts and flat timing. Only the release sign-off runs
below shared the machine with it. Commit 228a4be holds the RTL, bench, flow
and constraints of 473142a; the commits after it change documents and run
records only.

The block's final timing repeats rel-3 (slow setup +93.3 ps, fast hold
+11.6 ps in the flow's report). Its sign-off ran the bench of 228a4be,
whose interrupt case catches mutant 13 (section 3), so only 21, 99 and 105
survive:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2509 s
   PASS  gatesim      24 of 24 items passed, 2646 s
   PASS  mutants      2 of 2 items passed, 2697 s
           note: survivor 21 (all): bit 1 of a constant inverted in 'memwr_v2', in the logic of u_packet_buffer.descriptor_last (Yosys's $memwr_v2, pin DATA, bit 1 of 5)
           note: survivor 99 (control): .../rtl/packet_buffer.sv:80: bit 0 of a constant inverted in 'for (int i = 0; i < DESCRIPTORS; i++) begin', in the logic of u_packet_buffer.descriptor_last
           note: survivor 105 (control): .../rtl/packetizer.sv:577: u_packetizer.fetch_read stuck at 1
   SIGNOFF PASS dpin_adapter_1_2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.088773 hold_slack_ns=0.011578 timed_endpoints=32336 exceptions=16 ...

Its figures equal rel-3's, so the block rows of ``runs/signoff.csv`` did not
change. Every measurement script passed with the figures of rel-3
(section 4): clock table, gating share 99.58%, SLVT 24.23% of 56,275
cells, utilization 53.64%, 8,548 repair cells, 20 of 20 chains flushed,
latency 7 cycles, no control output unknown after reset, idle power 65.426
against 105.659 mW, and the counter proof (``eco`` and ``eco_cover`` PASS,
``release_1_0`` FAIL as required).

Top sign-off of pair-rel-4 (``build/signoff/dpin_pair_1_2_full``):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 860 s
   PASS  power        5 of 5 items passed, 1628 s
   PASS  bench        18 of 18 items passed, 1806 s
   PASS  coverage     3 of 3 items passed, 2054 s
   PASS  ir           2 of 2 items passed, 2056 s
   PASS  gatesim      24 of 24 items passed, 2152 s
   PASS  drc          3 of 3 items passed, 2831 s
   PASS  mutants      2 of 2 items passed, 2900 s
           note: survivor 23 (all): bit 4 of a constant inverted in 'memwr_v2', in the logic of u_adapter1.g_stream[0].u_stream_buffer.break_mask (Yosys's $memwr_v2, pin ADDR, bit 4 of 6)
           note: survivor 28 (all): bit 1 of a constant inverted in 'memwr_v2', in the logic of u_adapter1.g_stream[2].u_stream_buffer.break_mask (Yosys's $memwr_v2, pin ADDR, bit 1 of 6)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=231.76 period_ns=0.943 setup_slack_ns=0.051219 hold_slack_ns=0.015465 timed_endpoints=4302 exceptions=24 ...
   SIGNOFF PASS dpin_pair_1_2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The 16 ``dpin_pair_1_2`` rows that this run wrote are the first top rows of
1.2 in ``runs/signoff.csv``. Survivors 23 and 28 invert bits of a reset
address of ``break_mask`` in one stream buffer of the second adapter; they
were not probed, and are listed as a weakness in the README.

Flat timing of 1.2 (``build/flat_timing_1_2/summary.txt``), both netlists
with their parasitics, one corner a session:

.. code-block:: text

   flat timing: func  slow setup worst     51.3 ps TNS       0.0 ps  hold worst    33.5 ps TNS      0.0 ps
   flat timing: func  fast setup worst    216.6 ps TNS       0.0 ps  hold worst    11.6 ps TNS      0.0 ps
   flat timing: AXI inputs  hold  worst slack 88.6 ps, captured by a0_cfg_clk
   flat timing: shift slow setup worst    760.4 ps TNS       0.0 ps  hold worst    33.5 ps TNS      0.0 ps
   flat timing: shift fast setup worst    846.2 ps TNS       0.0 ps  hold worst    11.6 ps TNS      0.0 ps
   flat timing: pass (summary in build/flat_timing_1_2/summary.txt)
   make signoff exit 0

``make handoff VERSION=1.2 RUN=rel-4`` ran in the same clone afterwards,
in 7 minutes 38 seconds: every stage reported its inputs unchanged, both stand-alone SDC files matched the constraints as
sign-off read them, the pin map matched the netlist (558 signal pins), and
the clock table and gating share passed. It rewrote ``doc/handoff/1.2`` and
the 1.2 rows of the release notes. The routed netlist has the SHA-256 of
rel-3; the GDS differs from rel-3's in 1,760 bytes, every one of them in
the date fields of its library and structure records.

Release bars. Before the clean run's top had recorded its figures,
``signoff run signoff/dpin_pair_1_2.toml --release -j 6`` was run once more
on pair-rel-3 (the build of section 4, with the sources of b6b8f7f), from
02:38 to 03:43. Every check passed but ``record``, which failed because
``runs/signoff.csv`` then held no ``dpin_pair_1_2`` row:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3900 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dpin_pair_1_2: run once with --record, and commit it
   SIGNOFF FAIL dpin_pair_1_2 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Its figures are those that pair-rel-4 recorded afterwards. In the clean
clone, ``signoff run --release`` then ran on rel-4 (from 04:49, four
threads, ``build/signoff/adapter_1_2_release``) and on pair-rel-4 (from
05:48, ten threads, ``build/signoff/pair_1_2_release``), the top's with the
rows that pair-rel-4 had just written:

.. code-block:: text

   rel-4, 04:49 to 06:47:
   PASS  drc          3 of 3 items passed, 6756 s
   PASS  mutants      2 of 2 items passed, 7025 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpin_adapter_1_2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   pair-rel-4, 05:48 to 06:43:
   PASS  drc          3 of 3 items passed, 3219 s
   PASS  mutants      2 of 2 items passed, 3286 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpin_pair_1_2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their survivors are those of the full runs above. The top's ``record``
compared the figures with the rows that pair-rel-4 had written into the
clone's ``runs/signoff.csv``, which are the rows committed with this record.
Release 1.2 is therefore signed off at both levels by one clean ``make
signoff``, and its release bars pass at both levels on the same builds.
