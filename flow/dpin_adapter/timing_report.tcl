# ============================================================================
# timing_report.tcl : setup and hold of the placed block
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_timing_slow.rpt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# The scene queries return seconds.
set setup_wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]
set hold_wns  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
puts [format "timing: setup WNS %.1f ps  TNS %.1f ps (slow)  hold WNS %.1f ps (fast)" \
  $setup_wns $setup_tns $hold_wns]

# ----------------------------------------------------------------------------
# Worst paths with their depth
# ----------------------------------------------------------------------------

# Depth counts the cells between the launching register and the endpoint.
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 20 \
  -endpoint_path_count 1 -sort_by_slack]
puts "timing: worst setup paths at the slow corner"
puts [format "  %8s  %5s  %-60s  %s" slack depth startpoint endpoint]
foreach path_end $paths {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [get_full_name [sta::Pin_instance $pin]]
    if { [lindex $cells end] ne $inst } {
      lappend cells $inst
    }
  }
  puts [format "  %8.1f  %5d  %-60s  %s" [get_property $path_end slack] \
    [expr {max([llength $cells] - 2, 0)}] \
    [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}

report_checks -path_delay max -scenes slow -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes fast -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 >> $report
set channel [open $report a]
puts $channel [format "setup WNS %.1f ps  TNS %.1f ps (slow)  hold WNS %.1f ps (fast)" \
  $setup_wns $setup_tns $hold_wns]
close $channel
puts "timing: paths in $report"
