=========================================
Arda-DPIN CNT_PKT Counter Test Run Record
=========================================

1. Change
=========

Release 1.1 widens CNT_PKT[s] (``packet_count_q`` in ``register_file.sv``)
from 16 to 32 bits. The counter saturates at ``32'hFFFF_FFFF`` and any write
clears it, and a clear still beats a packet event in the same core cycle.
ID reads ``32'h4450_0101``. The other counters stay at 16 bits. The 1.0
sources in ``rtl/``, ``model/`` and ``tb/`` are unchanged, and ``make
eco-source`` applies the patches below, in name order, to a copy in
``build/eco/src``.

=================== ==========================================================
Patch               Contents
=================== ==========================================================
``eco/bench.patch`` expected ID, run ``packet_count``, a 32-bit compare in the
                    read at the clear edge, a longer watchdog for the new run,
                    and ticket waits on the shared done counts
``eco/model.patch`` ``FRAME_COUNT_MAX`` (65,535) and ``PACKET_COUNT_MAX``
                    (``32'hFFFF_FFFF``) in place of one ``COUNTER_MAX``, and
                    an unsigned 32-bit packet count
``eco/rtl.patch``   the RTL change itself
=================== ==========================================================

2. Run packet_count
===================

Each copy drives one stream at LEN 4, the smallest length that LEN accepts,
so every slot of the stream becomes one packet. Copy 0 uses stream 0 and
copy 1 uses stream 2, and the other streams stay disabled. The packetizer
picks a stream at most every fourth core cycle, because a stream is held
out for three cycles after each pick. 65,536 packets on one stream
therefore take at least 262,144 core cycles, four times the one packet
event a cycle that the counter itself allows. Six slots in the 28 core
cycles of an MTP at UHBR20 stay below that rate. The run simulates 295 us,
so its watchdog is raised from 120 us to 400 us. The other runs keep
120 us.

The phases of the run are given below. Every stop flushes the accumulator,
so the count is exact there. A checkpoint compares every register with the
model, CNT_PKT[s] with the packets received at the port, and the model's
formed packets with those received and held.

============= ======= ======================= ==================================
Phase         Slots   CNT_PKT[s] at its end   Check at its end
============= ======= ======================= ==================================
Bulk          6       65,532 (10,922 MTPs)    checkpoint with the stream running
Single slot   1       65,535                  stop, checkpoint, exact read
Single slot   1       65,536                  stop, checkpoint, exact read
Single slot   1       65,537                  stop, checkpoint, exact read
Above         6       65,717 (30 MTPs)        stop, checkpoint, exact read
Clear         none    0                       read after a write of random data
============= ======= ======================= ==================================

From the bulk to the end of the last phase, a second process reads
CNT_PKT[s] back to back while packets flow. A read must return at least the
packets received before its request and at most the packets the model had
formed by its response, and it must never fall below the read before. The
model is kept at most three MTPs ahead of the PHY, so the upper bound has
little slack. Copy 0 made 45,935 such reads and copy 1 made 45,996, of
which 401 and 402 were above 65,535. The run fails if none is.

3. Bench speed
==============

Verilator gave ``wait (reads_done > ticket)`` and the two waits like it in
the AXI and helper queues a trigger of their own at each inlined call site,
about 1,000 in all, and evaluated every one of them at each scheduling
step. The waits now loop on
``@(writes_done)``, ``@(reads_done)`` and ``@(helps_done)``, which share
one trigger each. Without this change ``packet_count`` ran at about 5 us of
simulated time a second and would have needed about 60 s, well beyond the
40 s limit of a run. The times below are the wall times that the sign-off
bench check logged for each run.

====================== ======================== ========================
Runs                   1.0 bench, 1.0 RTL       1.1 bench, 1.1 RTL
====================== ======================== ========================
The ten runs of 1.0    15.2 s                   2.4 s
``packet_count``       none                     6.2 s (295 us)
====================== ======================== ========================

The simulated time of each of the ten runs, which the logs give in whole
microseconds, is the same in both columns. A scratch copy of the bench that
also printed the end time was built with and without the change and run on
the 1.1 RTL. Eleven of the twelve runs in ``tb/runs.txt`` gave identical
logs. In ``errors`` the run ends two core cycles later and three of its
drop coverage notes count one case more or less, which points to processes
that now resume in another order within one time step. Its coverage bars
are still met and it passes.

4. Results in simulation
========================

The bench was run on the patched copy, and on a scratch copy (OUT) of it
whose ``rtl/`` was replaced by the 1.0 ``rtl/``, so that bench and model are
patched and the RTL is not. ::

  make eco-source
  bash build/eco/src/tb/run.sh

  cp -r build/eco/src/model build/eco/src/tb build/eco/src/sim rtl OUT/
  bash OUT/tb/run.sh

The results are given below.

=================== ================= ========================================
RTL                 ``tb/run.sh``     ``packet_count``
=================== ================= ========================================
1.1 (patched copy)  13 passed         BENCH PASS in 6.0 s
1.0                 0 of 13 passed    BENCH FAIL with 12 errors, run not
                                      complete
=================== ================= ========================================

On 1.0 every run fails on ID, and ``packet_count`` also fails on CNT_PKT as
soon as the count passes 65,535. Its log holds the lines below. ::

  BENCH ERROR at    78.269 ns: copy 0: ID reads 44500100, expected 44500101 (mask ffffffff)
  BENCH NOTE copy 0: CNT_PKT[0] reads 65535 while packets flow (65534 to 65535)
  BENCH ERROR at 291431.321 ns: copy 0: CNT_PKT[0] reads 65535 while packets flow, expected 65536 to 65536 and at least 65535, further cases counted
  BENCH ERROR at 291542.595 ns: copy 1: CNT_PKT[2] reads 65535 while packets flow, expected 65536 to 65536 and at least 65535, further cases counted
  BENCH ERROR at 291697.247 ns: copy 0: 65536 packets stopped CNT_PKT[0] reads 0000ffff, expected 00010000 (mask ffffffff)
  BENCH ERROR at 291787.775 ns: copy 0: CNT_PKT[0] stopped at 65536 reads 0000ffff, expected 00010000 (mask ffffffff)
  BENCH ERROR at 292349.803 ns: copy 0: 65537 packets stopped CNT_PKT[0] reads 0000ffff, expected 00010001 (mask ffffffff)
  BENCH ERROR limit of 12 errors reached
  BENCH FAIL with 12 errors, run not complete

On 1.1 the same reads return 65,536 and 65,537, and the stops read
``00010000``, ``00010001`` and 65,717 exactly. ::

  BENCH NOTE copy 0: CNT_PKT[0] reads 65536 while packets flow (65535 to 65536)
  BENCH NOTE copy 0: CNT_PKT[0] reads 65537 while packets flow (65536 to 65537)
  BENCH NOTE copy 0: 45935 reads of CNT_PKT[0] while packets flowed, 401 of them above 65535
  BENCH PASS

The run took between 4.6 s and 6.2 s of wall time in the runs above,
depending on the load of the machine. The model self-test
(``tests/model/run.sh``), run from a scratch copy with the patched model,
gave 236 passed and 0 failed.

5. Saturation proof
===================

Saturation cannot be reached in simulation. 2^32 packets at four core
cycles each are 16.2 s of chip time, which the bench would need about four
days to simulate. It is therefore proved with SymbiYosys instead.
``tests/cases/packet_count_saturation.sv`` wraps ``register_file`` with
``cfg_clk`` and ``core_clk`` on one clock and ``cfg_strobe`` free, which
admits every command timing that the divided ``cfg_clk`` can give. The read
address is fixed at CNT_PKT of a stream that the solver picks and then
holds, so all four counters are covered. Every register starts at any
value, so the proof covers every state and not only those reached from
reset. The wrapper keeps its own copy of the pending clear, one cycle after
a write to the counter's address, and the assertions are checked from the
third cycle on. The properties are listed below, each for the cycle after
the condition.

=================================================== ================================
Condition                                           Required CNT_PKT[s]
=================================================== ================================
core reset                                          0
clear taken (``cfg_strobe`` and ``cfg_ready``)      0, whether or not an event came
event, no clear, count ``32'hFFFF_FFFF``            ``32'hFFFF_FFFF``
event, no clear, count below ``32'hFFFF_FFFF``      count + 1
no event and no clear                               count
count falls to 0                                    a clear was taken
=================================================== ================================

``scripts/packet_count_proof.sh`` runs the job
``tests/cases/packet_count_saturation.sby`` (engine ``smtbmc yices``,
depth 4) from the repository root, writes to ``build/eco/formal`` and exits
with 1 unless every task gives its required result. An undecided or missing
result fails. The task ``eco_cover`` reaches an event at
``32'hFFFF_FFFF``, an event with a clear at ``32'hFFFF_FFFF``, and an event
at ``32'h0000_FFFF``, so none of the assertions holds vacuously. With
``--patch`` the script applies a patch to a private copy of
``build/eco/src/rtl`` and runs the ``eco`` task alone. ::

  scripts/packet_count_proof.sh
  scripts/packet_count_proof.sh --patch tests/cases/packet_count_saturation_wrap.patch
  scripts/packet_count_proof.sh --patch tests/cases/packet_count_saturation_event_first.patch

The results are given below. Each proof took about one second.

========================== ======== =========================================
Input                      Result   Detail
========================== ======== =========================================
1.1, task ``eco``          PASS     basecase and induction pass,
                                    "successful proof by k-induction"
1.1, task ``eco_cover``    PASS     all three covers reached at step 2
1.0, task ``release_1_0``  FAIL     counterexample at step 2, count + 1
                                    assertion (line 136), as required
1.1 with ``_wrap``         FAIL     top hold (line 131) and fall to 0
                                    (line 146) at step 2
1.1 with ``_event_first``  FAIL     clear beats event (line 126) at step 2
========================== ======== =========================================

The 1.0 counterexample starts at ``16'hFFFF`` with an event, where 1.1 must
step to ``32'h0001_0000`` and the 16-bit counter holds. The two patches
remove the saturation guard and let an event win over a clear. The script
reports the first run and each patched run as follows. ::

  packet_count_proof: eco PASS as required
  packet_count_proof: eco_cover PASS as required
  packet_count_proof: release_1_0 FAIL as required
  packet_count_proof: PASS

  packet_count_proof: eco FAIL where PASS is required, log in .../packet_count_saturation_eco/logfile.txt
  packet_count_proof: FAIL see build/eco/formal/report.txt

6. Sign-off
===========

The function checks were run on both configurations, each into an output
folder of its own. ::

  signoff run signoff/dpin_adapter_1_1.toml --only lock,design,bench,coverage,mutants -j 3 --out build/eco/signoff_function
  signoff run signoff/dpin_adapter.toml --only lock,design,bench -j 2 --out build/eco/signoff_function_1_0

Both ended SIGNOFF PARTIAL, which is the verdict of an ``--only`` run, with
every check run passing. The items are given below.

============ ======================================= ==========================
Check        1.1                                     1.0
============ ======================================= ==========================
lock         PASS, 1 of 1                            PASS, 2 of 2
design       PASS, 14 of 14                          PASS, 14 of 14
bench        PASS, 16 of 16 (11 runs)                PASS, 15 of 15 (10 runs)
coverage     PASS, lines 99.502 % (1199 of 1205),    not run
             branches 98.585 % (418 of 424)
mutants      PASS, 29 of 30 all, 18 of 20 control    not run
             (1 proved equivalent)
============ ======================================= ==========================

The uncovered branches include the saturation arm of
``saturating_increment`` (``register_file.sv`` line 134), which section 5
proves, and that of ``saturating_add`` for the 16-bit counters (line 130).
No mutant of the draw fell in the packet counter. The three survivors are
those of 1.0, numbered 21, 97 and 102 in this draw, and no bench change can
catch them (Arda-DPIN Mutant Run Record, section 4). They are listed below.

===== ============================================= ======================================
ID    Mutation                                      Reason it survives
===== ============================================= ======================================
21    reset write of ``descriptor_last`` with bit   ``pkt_last`` and ``pkt_bytes`` change
      1 of its value inverted                       only while ``pkt_valid`` is low, where
                                                    they are not defined
97    descriptor write enabled in reset             one stale descriptor, seen as in 21
                                                    at most
102   ``fetch_read`` stuck at 1                     only bytes past ``pkt_bytes`` in a
                                                    short last beat and ``pkt_data`` while
                                                    ``pkt_valid`` is low change
===== ============================================= ======================================

7. Not checked
==============

The table above is from the function runs before the ECO. Gate-level
simulation, the later checks of both 1.1 configurations and the top's bench
on the patched copy ran afterwards in the full sign-off of eco-3 and
pair-eco-3 (``make signoff`` from clean checkouts, section 1), and all
passed. The top's mutants of 1.1 caught 28 of 30 (all) and 20 of 20
(control), and its two survivors, 23 and 29, are the clear addresses of the
drop mask that survive at the top of 1.0 too. The ``power`` runs are in
``tb/runs.txt`` only, so the sign-off bench does not run them.
``packet_count`` takes streams 0 and 2 past 65,535, so the upper bits of
CNT_PKT[1] and CNT_PKT[3] are checked by the proof alone.
