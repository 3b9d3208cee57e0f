# ============================================================================
# route.tcl : incremental route of the ECO's nets, then fill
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

# The change and repair sessions destroy the wires of each net whose pins
# changed, so a signal net without wires is exactly a net to route. Every
# other net keeps the wires of the 1.0 route.
set signal_nets 0
set open_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  incr signal_nets
  if { [$net getWire] eq "NULL" } {
    if { [llength [$net getGuides]] == 0 } {
      utl::error FLW 990 "net [$net getName] has neither wires nor route guides"
    }
    lappend open_nets [$net getName]
  }
}
puts "eco route: $signal_nets signal nets, [llength $open_nets] without wires"

# Routing only the open nets beside the kept wires stopped twice on kept
# nets' pins (DRT-1231): the router computes access points only for the
# pins of open nets, yet rips up kept nets that the new wires cross. Every
# signal net is therefore routed again from its guides, unless the
# incremental route is asked for.
set route_all [expr {![info exists ::env(DPIN_ECO_INCREMENTAL)] || $::env(DPIN_ECO_INCREMENTAL) != 1}]
set to_route [llength $open_nets]
if { $route_all && $to_route > 0 } {
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    if { [llength [$net getGuides]] == 0 } {
      utl::error FLW 994 "net [$net getName] has no route guides"
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set to_route $signal_nets
  puts "eco route: every signal net is routed again from its guides"
}

# A kept net whose pin the router found without an access point in an
# earlier attempt (DRT-1231) is routed again from its guides.
set retried {}
if { [file exists $::env(DPIN_ECO_RETRY)] } {
  set channel [open $::env(DPIN_ECO_RETRY)]
  foreach pin [split [string trim [read $channel]] "\n"] {
    if { ![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name] } {
      continue
    }
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" } {
      utl::error FLW 993 "pin $pin of an earlier attempt is not in the block"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      lappend open_nets [$net getName]
      lappend retried [$net getName]
    }
  }
  close $channel
}
puts "eco route: [llength $retried] kept nets routed again after DRT-1231: $retried"

# The router takes every net that has guides. The kept nets lose theirs, so
# that their wires stay as they are and only the open nets are routed.
set cleared 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" && [llength [$net getGuides]] > 0 } {
    $net clearGuides
    incr cleared
  }
}
puts "eco route: guides of $cleared routed nets cleared"

set channel [open $::env(DPIN_ECO_NETS) w]
puts $channel [join [lsort -unique $open_nets] "\n"]
close $channel

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $::env(REPORTS_DIR)/5_eco_route_drc.rpt
set antenna_report $::env(REPORTS_DIR)/5_eco_route_antennas.log
file delete -force $drc_report $antenna_report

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

if { $to_route > 0 } {
  set start [clock seconds]
  log_cmd detailed_route -output_drc $drc_report {*}$route_args -verbose 1
  puts "eco route: detailed route took [elapsed $start]"

  set start [clock seconds]
  check_antennas -report_file $antenna_report
  puts "eco route: antenna check took [elapsed $start]"

  if { ![design_is_routed] } {
    utl::error FLW 991 "nets are left unrouted after the ECO"
  }

  set markers 0
  if { [file exists $drc_report] } {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  puts "eco route: $markers DRC markers"
  if { $markers > 0 } {
    utl::error FLW 992 "detailed route left $markers DRC markers, see $drc_report"
  }
} else {
  puts "eco route: nothing to route"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(DPIN_ECO_OUTPUT)
puts "eco route: done"
