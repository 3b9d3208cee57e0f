# ============================================================================
# post_cts.tcl : budgets on the built tree, then repair
# ============================================================================

# The hook that hands on the source SDC is the block's own
source [file join [file dirname $::env(DPIN_FLOW_DIR)] dpin_adapter sdc_after_tree.tcl]

set ::clock_tree_built 1
read_sdc $::env(DPIN_SDC)
estimate_parasitics -placement

report_clock_latency
report_clock_skew -setup

# Each of the 530 PHY inputs needs one or two hold buffers, because the
# copies' rx registers clock after the top's clock port, from which the PHY
# budget counts. That is more than the resizer's default share of 20%.
repair_timing_helper -max_buffer_percent 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
