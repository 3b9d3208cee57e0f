==================================
Arda-DPIN Reset X Check Run Record
==================================

1. Check
========

``scripts/reset_xcheck.sh`` simulates ``dpin_pair`` in Icarus Verilog 13
with four-state logic, so every register starts unknown. The ASAP7 cell
models are read from the kit in place. All five reset inputs are asserted
from time 0 for 32 core cycles (30.176 ns) with every clock running, and
are then released together. ``test_mode``, ``scan_en`` and every other
input are held at 0. The clocks are given below.

============== ======== ====================================
Clock          Period   Note
============== ======== ====================================
``core_clk``   943 ps   471 ps high, 472 ps low
``a0_rx_clk``  3.3 ns
``a1_rx_clk``  3.3 ns   starts 1.1 ns late
``scan_clk``   10 ns
============== ======== ====================================

Both ``core_clk`` edges are sampled. The check fails if a control output
of either copy is X or Z after the settling point, 64 core cycles after
release, or if ``pkt_valid`` or an AXI ready or valid output is anything
but 0 while the resets are asserted. It also fails if a copy's
``cfg_clk``, ingress clock or ``rx_clk`` root stops, or if an internal
reset or port enable is not released at the end. The script prints a
verdict line that starts with ``reset_xcheck: PASS`` or
``reset_xcheck: FAIL`` and exits with 1 on failure.

2. Result
=========

Icarus 13 first refused three RTL files: a bit select on a row of a packed
two-dimensional array indexed by a loop variable (``crossbar_slice.sv``,
``slot_mapper.sv``) and a comparison on a genvar in a port connection
(``packet_buffer.sv``). These lines were rewritten in ``rtl/`` as equal
forms that both simulators read, and the latency bench gives the same table
after the change. The check then passes. The outputs that were X at any
sample are listed below. All others were 0 from the first sample.

========================================= ======== ======== ===========
Output (both copies)                      First X  Last X   X-free from
========================================= ======== ======== ===========
``aN_cfg_phase``                          1 ps     944 ps   1415 ps
``aN_pkt_first``, ``aN_pkt_last``         1 ps     1887 ps  2358 ps
``aN_status_irq``, ``aN_status_link_up``  1 ps     1887 ps  2358 ps
========================================= ======== ======== ===========

Every output is X-free after the second or third core edge, while the
resets are still asserted. ``pkt_valid`` and the AXI ready and valid outputs
are 0 from the first sample, as their port enables clear without a clock.
The report ends as follows. ::

  reset_xcheck: edges after settling, copy 0: cfg 256, ingress 512, rx 147
  reset_xcheck: edges after settling, copy 1: cfg 256, ingress 512, rx 146
  reset_xcheck: PASS no control output X after settling (rtl)

No register without reset was found to feed a control output. The
``cfg_phase`` flip-flops in ``clock_reset.sv`` have no reset by design and
follow the divider, which is cleared while ``core_rst_n`` and ``cfg_rst_n``
are both asserted.

3. Failing input
================

``tests/cases/reset_xcheck_bvalid_no_reset.patch`` removes the reset of
``bvalid_q`` in ``axi_slave.sv``. With both patches the check fails as
intended. ::

  scripts/reset_xcheck.sh --patch tests/cases/reset_xcheck_bvalid_no_reset.patch

  reset_xcheck: a0_axi_bvalid             39135     572873          never  FAIL X after settling
  reset_xcheck: a1_axi_bvalid             39135     572873          never  FAIL X after settling
  reset_xcheck: FAIL 2 outputs X or reset fault (patched copy build/reset_xcheck/patched/rtl)

The X appears at 39.1 ns, when the ``cfg_clk`` port enable opens, and
stays to the end. The exit status was 1. A run with ``iverilog`` 12 or
without ``iverilog`` on the path also fails, by name.

4. Notes
========

A variant in which ``a0_cfg_rst_n`` is never asserted was run by hand and
fails. The divider of that copy is then never cleared, so its ``cfg_clk``,
``cfg_phase`` and every AXI ready and valid output stay X. In silicon the
divider starts in either state, so this is a simulation effect only. Every
four-state bench must assert ``cfg_rst_n`` together with ``core_rst_n`` at
power-up, as the integration notes require.

The check covers one reset sequence with all resets together. A reset of
one domain alone, and the data outputs (``pkt_data``, ``pkt_bytes``,
``axi_rdata`` and the responses), were not checked.
