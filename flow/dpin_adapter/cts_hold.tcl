# ============================================================================
# cts_hold.tcl : hold repair after the tree, one corner a session
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(DPIN_FLOW_DIR)/sdc_after_tree.tcl

set corner $::env(CORNERS)
set mode   $::env(DPIN_HOLD_MODE)
if { [llength $corner] != 1 } {
  utl::error FLW 930 "hold is repaired with exactly one corner loaded, got '$corner'"
}

read_db $::env(DPIN_HOLD_INPUT)
set ::clock_tree_built 1
set ::dpin_scan_en_free [expr {$mode eq "shift"}]
read_sdc $::env(DPIN_HOLD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# In shift mode every root multiplexer passes scan_clk, so the cfg_clk
# leaves, which no longer wait for the divider, come about 100 ps before the
# core_clk ones. The shift SDC leaves scan_en free in this session, so the
# gated registers stay clocked and count in the mean arrival of the budgets.
estimate_parasitics -placement

# The budgets take their reference register from the mean arrival. Read
# before any parasitics, that fell on a register 25 ps later than sign-off's
# on the routed block of run full-5, so the SDC is read again on the
# estimated parasitics.
read_sdc $::env(DPIN_HOLD_SDC)
estimate_parasitics -placement

# Routed, the stream regions' trees arrive up to 60 ps later against that
# reference than estimated here, and scan_in reaches the first SI of a
# chain through two buffers only (run full-5: -55.7 ps at sign-off against
# +30.7 ps here). In shift mode the scan inputs are therefore repaired
# against a budget 80 ps earlier than the SDC's, which costs nothing in a
# 10 ns shift cycle. Routing also took up to 15 ps from the output ports'
# hold in shift mode at FF (run full-7: 19.8 to 5.2 ps), so the outputs are
# repaired against a strobe 15 ps later than the SDC's.
if { $mode eq "shift" } {
  set_input_delay  {*}[at_mean_arrival scan_clk] -min -80 [get_ports scan_in*]
  set_output_delay {*}[at_mean_arrival scan_clk] -min -15 [all_outputs]
}

# The SRAM inputs need about 50 ps of hold each, five buffers an input, so
# the kit's hold cells are freed here and the buffer limit is raised. Routing
# took up to 14 ps of hold from the SRAM inputs at the fast corner, hence the
# 20 ps margin there. With scan_en free the shift sessions also pad D paths,
# which stand for capture at scan_clk. A 30 ps shift margin at FF (run
# full-8) added about 3,100 such cells and took the setup slack after the
# tree from +76 to +2.5 ps, so shift mode keeps 20 ps at both corners and
# the ECO stage repairs what routing takes below 10 ps.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set margin [dict get {func,fast 20 func,slow 10 shift,fast 20 shift,slow 20} $mode,$corner]
repair_timing -hold -hold_margin $margin -max_buffer_percent 40 -verbose

# No session but the functional one at the slow corner sees what the others'
# buffers cost in setup, so it repairs setup once more after hold.
if { $mode eq "func" && $corner eq "slow" } {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set hold  [expr {1e12 * [sta::worst_slack_cmd min]}]
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
puts [format "cts hold: %s mode, %s corner, hold WNS %.1f ps, setup WNS %.1f ps" $mode $corner $hold $setup]

write_db $::env(DPIN_HOLD_OUTPUT)
orfs_write_sdc [file rootname $::env(DPIN_HOLD_OUTPUT)].sdc
puts "cts hold: $mode $corner done"
