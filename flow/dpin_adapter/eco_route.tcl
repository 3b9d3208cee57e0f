# ============================================================================
# eco_route.tcl : detailed route and fill after the timing ECO
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(DPIN_ECO_INPUT)
set block [ord::get_db_block]

proc elapsed { start } {
  return [format "%.1f min" [expr {([clock seconds] - $start) / 60.0}]]
}

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------

# A repair session destroys the wires of each net that it rebuilt, so a
# signal net without wires is the mark of a repair.
set signal_nets {}
set open_nets 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  if { [llength [$net getGuides]] == 0 } {
    utl::error FLW 970 "net [$net getName] has no route guides"
  }
  lappend signal_nets $net
  if { [$net getWire] eq "NULL" } {
    incr open_nets
  }
}
set repaired [expr {[odb::dbBoolProperty_find $block dpin_eco_repaired] ne "NULL"}]
puts "eco route: [llength $signal_nets] signal nets, $open_nets rebuilt, repaired $repaired"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Every signal net is routed again from its guides. Routing the rebuilt nets
# beside the kept wires left hundreds of thousands of markers on the kept
# nets, with or without their guides.
set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
set antenna_report $::env(REPORTS_DIR)/5_eco_antennas.log
file delete -force $drc_report $antenna_report

if { $repaired } {
  set start [clock seconds]
  foreach net $signal_nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }

  # Same options as the flow's route stage
  set route_args ""
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
    set route_args $::env(DETAILED_ROUTE_ARGS)
  }
  log_cmd detailed_route -output_drc $drc_report {*}$route_args -verbose 1
  puts "eco route: detailed route took [elapsed $start]"

  set start [clock seconds]
  check_antennas -report_file $antenna_report
  puts "eco route: antenna check took [elapsed $start]"

  if { ![design_is_routed] } {
    utl::error FLW 971 "nets are left unrouted after the ECO"
  }

  set markers 0
  if { [file exists $drc_report] } {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  puts "eco route: $markers DRC markers"
  if { $markers > 0 } {
    utl::error FLW 972 "detailed route left $markers DRC markers, see $drc_report"
  }
} else {
  puts "eco route: nothing to route"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# A session that found nothing to repair leaves the fillers in place, and
# then none is added here.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(DPIN_ECO_OUTPUT)
puts "eco route: done"
