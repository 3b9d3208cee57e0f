# ============================================================================
# dpin_adapter_shift.sdc : dpin_adapter scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: the three root multiplexers pass scan_clk to every domain.
set_case_analysis 1 [get_ports test_mode]

# OpenSTA passes no edge through a clock gate whose SE is held at 1, so the
# flow's hold sessions set dpin_scan_en_free and leave scan_en switching. The
# port budgets below then count from the same registers as at sign-off.
if {![info exists ::dpin_scan_en_free] || !$::dpin_scan_en_free} {
    # Shift mode: every scan flop takes SI and every clock gate is held open.
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The register-file macros have only a typical Liberty view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# The tester drives and strobes every data port on scan_clk. The functional
# clock inputs are deselected at the root multiplexers and carry no delay.
set scan_reference [at_mean_arrival scan_clk]
set data_inputs    [concat [get_ports {rx_data[*] rx_valid pkt_ready scan_in[*]}] \
                       [get_ports axi_* -filter {direction == input}]]

set_input_delay  {*}$scan_reference -max 2107 $data_inputs
set_input_delay  {*}$scan_reference -min 0    $data_inputs
set_output_delay {*}$scan_reference -max 2107 [all_outputs]
set_output_delay {*}$scan_reference -min 0    [all_outputs]

# ----------------------------------------------------------------------------
# Asynchronous ports
# ----------------------------------------------------------------------------

set reset_inputs [get_ports {core_rst_n cfg_rst_n rx_rst_n}]

# The reset inputs stay asynchronous in shift mode and keep the functional
# bound of one core period, with no hold check.
set_max_delay 943 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
