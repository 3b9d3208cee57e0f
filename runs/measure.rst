======================================
dpin_adapter measurements on the block
======================================

1. Scripts
==========

``make measure`` runs the five scripts below on the block of the base
variant, and ``make measure-cases`` runs each of them on its bad input, which
must fail with the miss named. Each script fails when a tool, a file or a
figure is missing. Outputs go to ``build/measure/NAME/``.

================== ====================================== ==============================================
Script             Measures                               Bad input
================== ====================================== ==============================================
``clock_table``    insertion and skew by region and       ``tests/cases/clock_table_skew_20.conf``
                   domain, SS and FF, routed with SPEF    (20 ps skew limit)
``gating_share``   ``core_clk`` flops behind a regional   ``tests/cases/gating_share_minimum_99.conf``
                   gate, at least 85%                     (99.9% minimum)
``vt_mix``         SLVT share of cells, at most 32%       ``tests/cases/vt_mix_limit_20.conf``
                                                          (20% limit)
``utilization``    placed utilization, 52% with 2 points  ``tests/cases/utilization_tolerance_half.conf``
                   either way                             (half a point)
``scan_shift``     every chain of the routed netlist      ``tests/cases/scan_shift_cut_chain.sh``
                   flushed in Verilator                   (chain 3 cut at its input)
================== ====================================== ==============================================

The clock table takes the latency of each clock pin as the mean of its early
and late arrival of the rising edge, from the clock port, in a session with
one corner loaded. Every flop but the divider and every SRAM clock pin is a
sink. The insertion targets are 350 ps for ``core_clk`` and ``rx_clk`` and
420 ps for ``cfg_clk``, and 80 ps bounds the skew in each domain and the
``cfg_clk`` mean against the ``core_clk`` mean.

The tolerance of 2 points on the utilization allows for the repair buffers
and resized cells of placement on a core sized for 52%.

``scan_shift`` models every cell flavour from its typical Liberty with Yosys,
adds a latch model for the ICG cells, and shifts a random pattern through all
chains with ``test_mode`` and ``scan_en`` at 1. A chain passes when its
output follows its input exactly chain-length cycles later, either true or
inverted, because each SDFH stage inverts.

2. Results on run full-2
========================

Run full-2 is the routed block of commit 906d55f (``route_full.rst``). The
clock table at both corners with its SPEF is below.

.. code-block:: text

   corner domain region    sinks srams     min     max    mean    skew
   slow   core   all        5326    28   273.9   308.4   291.3    34.5
   slow   cfg    all         393     0   328.3   339.7   333.6    11.4
   slow   rx     all         745     4   103.6   153.7   138.1    50.1
   slow   cfg_clk mean against core_clk mean +42.3 ps
   fast   core   all        5326    28   152.1   181.2   168.4    29.1
   fast   cfg    all         393     0   190.2   197.2   193.2     7.0
   fast   rx     all         745     4    59.8    87.6    79.0    27.8
   fast   cfg_clk mean against core_clk mean +24.8 ps
   clock table: PASS insertion within 350 ps (core_clk, rx_clk) and 420 ps (cfg_clk), skew and cfg_clk balance within 80 ps

The other four scripts passed:

.. code-block:: text

   gating_share: PASS 5286 of 5298 core_clk flops (99.77%) behind a regional gate, at least 85.0%
   vt_mix: PASS SLVT 24.75% of 41718 cells against at most 32.0%
   utilization: PASS placed utilization 53.32% against 52.0% +- 2.0 points
   scan shift: chain  0   369 flops  173 bits compared  inverted
   scan shift: chain  1   370 flops  172 bits compared  true
   scan shift: PASS every one of 16 chains flushed

Each bad input was rejected:

.. code-block:: text

   clock table: FAIL slow core skew 34.5 ps over 20 ps
   gating_share: FAIL 5286 of 5298 core_clk flops (99.77%) behind a regional gate, at least 99.9%
   vt_mix: FAIL SLVT 24.75% of 41718 cells against at most 20.0%
   utilization: FAIL placed utilization 53.23% against 52.0% +- 0.5 points
   scan shift: FAIL chain  3 (469 flops): 0 unknown outputs, output does not follow the input
   scan shift case: the cut chain was rejected

The utilization case ran on the placement of place-6. The ungated
``core_clk`` flops are the six enable flip-flops, the five of the core reset
synchronizer and the phase flop.

3. Results on run full-3
========================

Run full-3 is the routed block of commit 620c1c6. Every script passed, and
the clock table at both corners with its SPEF is below.

.. code-block:: text

   corner domain region    sinks srams     min     max    mean    skew
   slow   core   egress     1866     8   305.6   347.1   318.7    41.5
   slow   core   ingress    1436     4   303.3   333.2   310.9    29.9
   slow   core   stream0     711     4   314.1   328.7   319.7    14.6
   slow   core   stream1     711     4   304.3   325.9   313.4    21.6
   slow   core   stream2     711     4   320.0   339.9   325.3    19.9
   slow   core   stream3     711     4   303.4   321.2   309.1    17.8
   slow   core   ungated      12     0   316.2   320.1   318.1     3.9
   slow   core   all        6158    28   303.3   347.1   316.0    43.8
   slow   cfg    register    393     0   320.1   328.7   324.3     8.5
   slow   rx     ingress     745     4   104.8   155.2   139.1    50.3
   slow   cfg_clk mean against core_clk mean +8.3 ps
   fast   core   all        6158    28   173.1   207.9   182.5    34.8
   fast   cfg    register    393     0   188.8   195.3   192.0     6.5
   fast   rx     ingress     745     4    60.4    89.3    79.5    29.0
   fast   cfg_clk mean against core_clk mean +9.5 ps
   clock table: PASS insertion within 350 ps (core_clk, rx_clk) and 420 ps (cfg_clk), skew and cfg_clk balance within 80 ps
   gating_share: PASS 6118 of 6130 core_clk flops (99.80%) behind a regional gate, at least 85.0%
   vt_mix: PASS SLVT 23.97% of 54896 cells against at most 32.0%
   utilization: PASS placed utilization 53.06% against 52.0% +- 2.0 points
   scan shift: PASS every one of 20 chains flushed

The egress leaves reach 347.1 ps at the slow corner, 2.9 ps inside the
insertion target. The bad cases were run on full-2 and not again on full-3.

4. Results on run full-6
========================

``make measure`` ran every script on full-6 (commit 9c9f801), the latency
and four-state reset checks included, and all passed. The clock table at
the slow corner, in ps from the clock port, and the script verdicts follow.

.. code-block:: text

   corner domain region    sinks srams     min     max    mean    skew
   slow   core   egress     1866     8   310.0   347.1   324.6    37.2
   slow   core   ingress    1436     4   270.1   323.9   308.3    53.8
   slow   core   stream0     711     4   298.7   324.3   307.8    25.6
   slow   core   stream1     711     4   293.5   313.7   302.7    20.2
   slow   core   stream2     711     4   321.0   341.8   327.0    20.8
   slow   core   stream3     711     4   309.4   323.6   314.2    14.2
   slow   core   ungated      14     0   317.3   332.4   321.6    15.1
   slow   core   all        6160    28   270.1   347.1   315.4    77.1
   slow   cfg    register    393     0   315.3   324.5   320.2     9.2
   slow   rx     ingress     745     4   103.8   156.3   138.1    52.4
   slow   cfg_clk mean against core_clk mean +4.8 ps
   clock table: PASS insertion within 350 ps (core_clk, rx_clk) and 420 ps (cfg_clk), skew and cfg_clk balance within 80 ps
   gating_share: PASS 6118 of 6132 core_clk flops (99.77%) behind a regional gate, at least 85.0%
   vt_mix: PASS SLVT 24.08% of 55120 cells against at most 32.0%
   utilization: PASS placed utilization 53.09% against 52.0% +- 2.0 points
   scan shift: PASS every one of 20 chains flushed
   latency: PASS worst 7 cycles, limit 9
   reset_xcheck: PASS no control output X after settling (rtl)

The skew of ``core_clk`` across all regions is 77.1 ps against 80, and the
egress leaves reach 347.1 ps against 350, so both margins are small.
``make measure-cases`` ran on full-6 as well, and every script rejected its
bad input, the latency limit of 5 and the reset patch included
("measure-cases: every bad input was rejected").
