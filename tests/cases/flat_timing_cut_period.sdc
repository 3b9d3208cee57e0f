# ============================================================================
# flat_timing_cut_period.sdc : core_clk cut to 400 ps, flat timing must fail
# ============================================================================

create_clock -name core_clk -period 400 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
