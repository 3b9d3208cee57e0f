============================
check_place on two bad cases
============================

1. Cases
========

``make check-place-cases`` runs ``scripts/check_place.py`` on two inputs that
break a rule, and passes only if each run fails with the rule named. Both use
the placed block of place-5.

============================================== =================================
Case                                           Rule broken
============================================== =================================
``tests/cases/check_place_bad_layer.mk``       settings with MAX_ROUTING_LAYER M9
``tests/cases/check_place_r90.tcl``            one stream-buffer macro in R90
============================================== =================================

2. Result
=========

Both runs failed, and the target passed:

.. code-block:: text

   check_place: settings tests/cases/check_place_bad_layer.mk
   check_place: FAIL MAX_ROUTING_LAYER is M9, not M7
   check_place: 1 failures

   check_place_r90: g_stream\[0\].u_stream_buffer/g_half\[0\].u_sram/u_macro turned to R90
   check_place: FAIL macro g_stream[0].u_stream_buffer.g_half[0].u_sram.u_macro is in R90
   check_place: FAIL macro g_stream[0].u_stream_buffer.g_half[0].u_sram.u_macro is not fixed
   check_place: FAIL cell u_register_file._3717_ is inside the halo of g_stream[0].u_stream_buffer.g_half[0].u_sram.u_macro
   check_place: 3 failures
   check-place-cases: both bad cases were rejected

The turned macro also lost its fixed status and now reaches over cells that
sat outside its old halo, so the halo rule fails with it.
