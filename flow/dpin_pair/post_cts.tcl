# ============================================================================
# post_cts.tcl : budgets on the built tree, then repair
# ============================================================================

# The hook that hands on the source SDC is the block's own
source [file join [file dirname $::env(DPIN_FLOW_DIR)] dpin_adapter sdc_after_tree.tcl]

set ::clock_tree_built 1
read_sdc $::env(DPIN_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# The SDC holds scan_en and test_mode by case analysis, so placement left
# them unbuffered (scan_en drives 547 SE pins and both copies), and both
# still switch on the tester. Their case analysis is lifted while
# repair_design builds their buffer trees.
# The extracted slew at the far cfg_phase registers came out 20% above the
# estimate, hence the margin.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin 25
set_case_analysis 0 $test_ports

# ----------------------------------------------------------------------------
# Functional timing
# ----------------------------------------------------------------------------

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
