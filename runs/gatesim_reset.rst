=========================================
Gate simulation after a joint reset
=========================================

1. Failure
==========

Sign-off simulates the final netlist from three random starts and from all
ones. In run full-3 one start (seed 2) failed in every bench run with the
same first error, and the cause was not found then. The netlist of the
floorplan stage of run full-5 (scan flip-flops in place, no clock tree)
fails the same way from seed 3, so the clock tree is not involved:

.. code-block:: text

   fail final/test=workload: fails from seed3: BENCH FAIL with 2 errors, after:
   BENCH ERROR at 99.015 ns: copy 1: IRQ after reset reads 00000f00, expected 00000000

2. Diagnosis
============

A copy of the flattened netlist that sign-off simulates was given display
statements on the reset synchronizers, the state of stream 0's control
machine, its STOP_DONE flip-flop, the IRQ flag and the ``cfg_clk`` net, and
the failing run was repeated from its command file. The trace of copy 1
shows the sequence below.

* Both ``core_rst_n`` and ``cfg_rst_n`` are low from time 0 to 41 ns, so the
  divider is held and ``cfg_clk`` has no edge at all. The ``cfg_clk``
  registers keep their random start values through the whole reset,
  because their reset is synchronous.
* Both resets rise at 41 ns. The core side leaves reset at 45 ns, while
  the ``cfg_clk`` reset synchronizer needs four ``cfg_clk`` edges and
  clears the enable register only at 48 ns.
* In between, stream 0's machine sees the random enable bit, goes from
  STOPPED to CLEAR and START, then to STOP, FLUSH and DRAIN when the bit
  clears, and returns to STOPPED with STOP_DONE at 64 ns.

The same happens after a joint reset in traffic, where the enable bits hold
their values from before the reset. The bench had allowed for it as an
unknown STOP_DONE after a joint reset, so it passed on the RTL.

3. Fix
======

The core side now takes nothing from the ``cfg_clk`` registers until the
``cfg_clk`` port enable, which the raw reset clears at once, has risen and
passed two ``core_clk`` flip-flops (``cfg_ready``). Until then it sees every
enable bit as 0, the ingress as on, and no command. The datasheet states
this in section 7.2, and the bench now expects no STOP_DONE after a joint
reset.

============================================== ============ ===========
Check                                          Before fix   After fix
============================================== ============ ===========
bench ``reset_both`` (RTL)                     FAIL, IRQ    pass
                                               0x0F00
bench, other nine runs (RTL)                   pass         pass
sign-off ``gatesim``, floorplan netlist of     FAIL from    see
full-5 / final netlist of full-6               seed 3       ``signoff_full.rst``
``scripts/reset_xcheck.sh``                    pass         pass
============================================== ============ ===========

The bench check was seen to fail on the RTL without the fix, with IRQ
0x0F00 after each of the three joint resets of ``reset_both``.
