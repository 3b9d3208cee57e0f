# ============================================================================
# flat_timing_gates_closed.sdc : scan_en stuck at 1 in functional mode
# ============================================================================

# Every regional clock gate in the copies then passes no edge, so their
# registers are unclocked and flat timing must fail on check_setup.
set_case_analysis 1 [get_ports scan_en]
