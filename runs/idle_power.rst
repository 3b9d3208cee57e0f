==================================
Arda-DPIN Idle Stream Power Record
==================================

1. Measurement
==============

Unused streams are stopped for the host's idle display power budget. The
block's power was measured on the routed netlist of run
full-6 (commit 9c9f801) in two cases: stream 0 running with streams 1 to 3
stopped (idle), and all four streams running (full). ::

  scripts/idle_power --results RESULTS

``RESULTS`` is the results folder of the block run, from which the script
reads ``6_final.v``, ``6_final.spef`` and ``6_final.sdc``.

The method is the flow's power report: OpenSTA ``report_power`` at TT on
the netlist with its SPEF, with the activity of every pin read from a VCD
(``read_vcd``). The VCD comes from a zero-delay simulation of the same
netlist in the testbench, in Verilator 5.046 with cell models that Yosys
writes from the TT Liberty and the project's own clock gate model. Both
copies of ``dpin_pair`` run the netlist, and the nets of ``u_adapter0`` are
dumped.

The testbench's ``power`` run (``+test=power``, ``+power_streams=1`` or
``4``) brings the link up at UHBR20, enables the streams, holds
``pkt_ready`` high and sends MTPs without a break. Both cases use the same
time-slot table (30, 15, 10 and 5 slots for streams 0 to 3), so the link
carries the same data, and the slots of stopped streams are discarded. The
power window is 2,000 core cycles, from 600 cycles after the traffic
starts, and the run fails if the link falls idle inside it. Every packet is
still checked against the reference model, and both runs end in BENCH
PASS. The VCD is cut at the end of the window.

The sign-off power figure (115.5 mW on the run ``test=workload``) is taken
differently. It counts toggles per pin in a zero-delay simulation of the
netlist over the whole workload run, bring-up included, with random
``pkt_ready``. It is not comparable with the figures below.

2. Clock gates
==============

The gates' state is read from the simulation, as the duty of each enable
pin and the toggle rate of each gated clock over the window. A rate of 2.12
per ns is ``core_clk`` at 1.06 GHz.

======================== ============ ============ ============ ============
Gate                     Idle enable  Idle GCLK    Full enable  Full GCLK
======================== ============ ============ ============ ============
ingress                  1.000        2.1209       1.000        2.1209
stream 0                 1.000        2.1209       1.000        2.1209
stream 1                 0.000        0.0000       1.000        2.1209
stream 2                 0.000        0.0000       1.000        2.1209
stream 3                 0.000        0.0000       1.000        2.1209
egress                   1.000        2.1209       1.000        2.1209
======================== ============ ============ ============ ============

The stream gates of the three stopped streams stay closed for the whole
window. The ingress and egress gates stay open in both cases, because
INGRESS_ON is set and a stream is running.

3. Result
=========

Of 203,743 pins, 203,723 took their activity from the VCD. The other 20
are the outputs of tie cells. The report lines are given below. ::

  idle_power: total at TT, full 105.545 mW, idle 65.286 mW, saving 40.259 mW (38.1%)
  idle_power: pass

The power by group is given below in mW.

============= ======== ======== ========
Group         Full     Idle     Saving
============= ======== ======== ========
Sequential    9.749    6.764    2.985
Combinational 5.161    3.842    1.319
Clock         5.374    3.668    1.706
Macro         85.264   51.012   34.252
Total         105.545  65.286   40.259
============= ======== ======== ========

Stopping three streams saves 40.3 mW, or 13.4 mW for each stream. The
stream buffer macros carry 34.3 mW of it, because their clocks are on the
stream gates. Leakage is 2.25 mW in both cases.

4. Run full-10
==============

The script ran again on run full-10, inside the clean ``make signoff`` of
commit 2044256, with the same method and the same gates shut in the idle
case. Full-8's figures are kept for comparison. ::

  idle_power: total at TT, full 105.761 mW, idle 65.496 mW, saving 40.265 mW (38.1%)
  idle_power: pass

============= ======== ======== ======== ==========
Group         Full     Idle     Saving   Saving,
                                         full-8
============= ======== ======== ======== ==========
Sequential    9.755    6.773    2.982    2.979
Combinational 5.411    4.084    1.327    1.360
Clock         5.333    3.627    1.706    1.707
Macro         85.264   51.012   34.252   34.252
Total         105.761  65.496   40.265   40.296
============= ======== ======== ======== ==========

5. Failing input
================

``tests/cases/idle_power_no_stop.conf`` runs the idle case with all four
streams enabled, so no stream gate closes and the script must fail. ::

  scripts/idle_power --settings tests/cases/idle_power_no_stop.conf

The bench's check on sustained traffic was seen to fail with 20 MTPs in
place of the default, in a run on the RTL. ::

  +test=power +power_mtps=20

  BENCH ERROR at  3933.253 ns: link traffic ended inside the power window

The script also fails, by name, when a tool, the netlist, the SPEF, the SDC
or a Liberty file is missing, when a cell of the netlist has no model, when
a build, a run or OpenSTA fails, when a run prints no power window, and
when more than 100 pins lack activity from the VCD.

6. Not checked
==============

The macro power comes from the kit's register-file Liberty, which charges
each clock edge the same energy whatever the enables, so it is an estimate.
The activity has no glitches, because the simulation has no delays. Only
the TT corner was run, on one copy of the block, with stream 0 as the
running stream. A case with every stream stopped and INGRESS_ON clear, where
the ingress and egress gates also close, was not measured.
