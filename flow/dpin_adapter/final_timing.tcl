# ============================================================================
# final_timing.tcl : routed timing with parasitics, one corner a session
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(DPIN_SDC_FILE)

# The kit has one set of extraction rules, so the final SPEF serves every
# corner. It is read for each corner by name.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set corner $::env(CORNERS)
set report $::env(REPORTS_DIR)/6_timing_$corner.rpt

set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set hold_wns  [expr {1e12 * [sta::worst_slack_cmd min]}]
set hold_tns  [expr {1e12 * [sta::total_negative_slack_cmd min]}]
set summary [format "final timing: %s  setup WNS %.1f ps TNS %.1f ps  hold WNS %.1f ps TNS %.1f ps" \
  $corner $setup_wns $setup_tns $hold_wns $hold_tns]

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set channel [open $report a]
puts $channel $summary
close $channel

puts $summary
puts "final timing: paths in $report"
