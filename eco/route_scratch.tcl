# ============================================================================
# route_scratch.tcl : changed nets routed beside held nets made special
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(DPIN_ECO_INPUT)
set block [ord::get_db_block]

proc elapsed { start } {
  return [format "%.1f min" [expr {([clock seconds] - $start) / 60.0}]]
}

# ----------------------------------------------------------------------------
# Held nets as special wiring
# ----------------------------------------------------------------------------

# The router never rips up special wiring, so every signal net that keeps
# its wires is turned into special wiring with the same shapes, vias
# included. Its guides go, so that only the changed nets are routed. Its
# pins are disconnected and stay as fixed shapes, because the router
# crashes writing access points for pins of special signal nets (SIGSEGV
# in dbITerm::setAccessPoint). This database is a scratch copy and is never
# written back.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set held 0
set open_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
      if { [llength [$net getGuides]] == 0 } {
        utl::error FLW 940 "open net [$net getName] has no route guides"
      }
      lappend open_nets [$net getName]
    }
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        lassign [$shape getViaXY] x y
        if { [$shape getTechVia] ne "NULL" } {
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
  odb::delete_dbWirePathItr $iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  odb::dbWire_destroy $wire
  $net clearGuides
  $net setDoNotTouch 0
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  incr held
}
puts "route scratch: $held held nets made special, [llength $open_nets] nets to route"

set channel [open $::env(DPIN_ECO_NETS) w]
puts $channel [join [lsort $open_nets] "\n"]
close $channel

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $::env(REPORTS_DIR)/5_scratch_route_drc.rpt
file delete -force $drc_report

set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

set start [clock seconds]
log_cmd detailed_route -output_drc $drc_report {*}$route_args -verbose 1
puts "route scratch: detailed route took [elapsed $start]"

set markers 0
if { [file exists $drc_report] } {
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "route scratch: $markers DRC markers"
if { $markers > 0 } {
  utl::error FLW 941 "the scratch route left $markers DRC markers, see $drc_report"
}

# ----------------------------------------------------------------------------
# Wiring of the routed nets
# ----------------------------------------------------------------------------

# The decoder's rectangles cannot be read from Tcl, so the routed nets leave
# this session as DEF, which the splice session encodes into the real
# database.
foreach name $open_nets {
  if { [[$block findNet $name] getWire] eq "NULL" } {
    utl::error FLW 942 "net $name is left unrouted"
  }
}
write_def $::env(DPIN_ECO_WIRES)
puts "route scratch: wiring of [llength $open_nets] nets written"
puts "route scratch: done"
