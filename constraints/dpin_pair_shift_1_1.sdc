# ============================================================================
# dpin_pair_shift_1_1.sdc : dpin_pair scan shift mode, release 1.1
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives scan_clk alone. The top's own registers take it through
# u_core_mux, and each copy at its scan_clk pin, on which the copies' views
# carry their shift arcs. The copies' core_clk and rx_clk pins carry no clock
# in this mode, so their functional arcs stay unused.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: the copies' root multiplexers pass scan_clk to every domain.
set_case_analysis 1 [get_ports test_mode]

# Shift mode: every scan flop takes SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# The tester holds the functional clock inputs still. The copies' core_clk
# and rx_clk pins are clock pins of their views, so they are held at 0 here
# rather than budgeted as data, which would leave them as clock pins
# without a clock.
set_case_analysis 0 [get_ports {core_clk a0_rx_clk a1_rx_clk}]

# Bit 0 of every AXI response is tied low inside the copies, because OKAY and
# SLVERR both have it clear. Their views carry no arc for these pins, so the
# constant is stated here.
set_case_analysis 0 [get_pins {u_adapter*/axi_bresp[0] u_adapter*/axi_rresp[0]}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# The tester drives and strobes every data port on scan_clk.
set scan_reference [at_mean_arrival scan_clk]
set data_inputs    [concat [get_ports {scan_in[*] a*_scan_in[*] a*_rx_data[*] a*_rx_valid a*_pkt_ready}] \
                       [get_ports a*_axi_* -filter {direction == input}]]

set_input_delay  {*}$scan_reference -max 2000 $data_inputs
set_input_delay  {*}$scan_reference -min 0    $data_inputs
set_output_delay {*}$scan_reference -max 2000 [all_outputs]
set_output_delay {*}$scan_reference -min 0    [all_outputs]

# ----------------------------------------------------------------------------
# Asynchronous ports
# ----------------------------------------------------------------------------

# core_rst_n stays asynchronous in shift mode and keeps the functional bound
# of one core period, with no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

set copy_resets [get_pins {u_adapter*/core_rst_n u_adapter*/cfg_rst_n u_adapter*/rx_rst_n}]

# The copies' reset pins keep the same bound at the copies' edge.
set_max_delay 943 -ignore_clock_latency -to $copy_resets
set_false_path -hold -to $copy_resets
