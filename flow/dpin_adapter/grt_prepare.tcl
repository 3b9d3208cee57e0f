# ============================================================================
# grt_prepare.tcl : setup-only repair and source SDC for global route
# ============================================================================

source $::env(DPIN_FLOW_DIR)/sdc_after_tree.tcl

# The stage repairs setup only. Hold was repaired one corner at a time after
# the tree, and a two-corner session misjudges it on cfg_clk paths.
if { [info commands repair_timing_both] eq "" } {
  rename repair_timing_helper repair_timing_both
  proc repair_timing_helper { args } {
    repair_timing_both -setup {*}$args
  }
}
