# ============================================================================
# route_incremental.tcl : the ECO replayed and routed in the router's session
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

# The routed 1.1 database is read and the router builds its access points
# for every pin before anything changes. The ECO is then replayed from the
# repaired database, so that the router sees each edit as it is made and
# routes the changed nets beside the kept wires in the same session.
read_db $::env(DPIN_ECO_START)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc elapsed { start } {
  return [format "%.1f min" [expr {([clock seconds] - $start) / 60.0}]]
}

set target_db [odb::dbDatabase_create]
odb::read_db $target_db $::env(DPIN_ECO_INPUT)
set target [[$target_db getChip] getBlock]

set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

remove_fillers
set start [clock seconds]
set access_args ""
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
puts "route incremental: pin access of the start took [elapsed $start]"

# ----------------------------------------------------------------------------
# Replay
# ----------------------------------------------------------------------------

proc net_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set signatures_before [net_signatures $block]

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set db [ord::get_db]
set created 0
set resized 0
set moved 0
foreach inst [$target getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] getType] in {CORE_SPACER} } {
    continue
  }
  set master [$db findMaster [[$inst getMaster] getName]]
  set own [$block findInst $name]
  if { $own eq "NULL" } {
    set own [odb::dbInst_create $block $master $name]
    if { [odb::dbBoolProperty_find $inst dpin_eco_cell] ne "NULL" } {
      odb::dbBoolProperty_create $own dpin_eco_cell 1
    }
    incr created
  } elseif { [[$own getMaster] getName] ne [$master getName] } {
    $own swapMaster $master
    incr resized
  }
  if { [$own getLocation] ne [$inst getLocation] || [$own getOrient] ne [$inst getOrient] } {
    $own setOrient [$inst getOrient]
    $own setLocation {*}[$inst getLocation]
    incr moved
  }
  $own setPlacementStatus [$inst getPlacementStatus]
}

set removed 0
foreach inst [$block getInsts] {
  if { [$target findInst [$inst getName]] eq "NULL" && [[$inst getMaster] getType] ne "CORE_SPACER" } {
    odb::dbInst_destroy $inst
    incr removed
  }
}

foreach net [$target getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set own [$block findNet [$net getName]]
  if { $own eq "NULL" } {
    set own [odb::dbNet_create $block [$net getName]]
    $own setSigType [$net getSigType]
  }
  foreach iterm [$net getITerms] {
    set own_iterm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
    if { [$own_iterm getNet] eq "NULL" || [[$own_iterm getNet] getName] ne [$net getName] } {
      $own_iterm disconnect
      $own_iterm connect $own
    }
  }
}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$target findNet [$net getName]] eq "NULL" } {
    odb::dbNet_destroy $net
  }
}
puts "route incremental: $created cells created, $resized resized, $moved moved, $removed removed"

set signatures_after [net_signatures $block]
set rebuilt 0
dict for {name pins} $signatures_after {
  if { [dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins } {
    continue
  }
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rebuilt
}
set signatures_target [net_signatures $target]
if { [dict size $signatures_target] != [dict size $signatures_after] } {
  utl::error FLW 939 "the replayed block has [dict size $signatures_after] nets, [file tail $::env(DPIN_ECO_INPUT)] [dict size $signatures_target]"
}
dict for {name pins} $signatures_target {
  if { ![dict exists $signatures_after $name] || [dict get $signatures_after $name] ne $pins } {
    utl::error FLW 936 "net $name differs from [file tail $::env(DPIN_ECO_INPUT)] after the replay"
  }
}
puts "route incremental: $rebuilt nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_incremental_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $::env(REPORTS_DIR)/5_incremental_route_drc.rpt
file delete -force $drc_report

set start [clock seconds]
log_cmd detailed_route -output_drc $drc_report {*}$route_args -verbose 1
puts "route incremental: detailed route took [elapsed $start]"

if { ![design_is_routed] } {
  utl::error FLW 937 "nets are left unrouted"
}
set markers 0
if { [file exists $drc_report] } {
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "route incremental: $markers DRC markers"
if { $markers > 0 } {
  utl::error FLW 938 "detailed route left $markers DRC markers, see $drc_report"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(DPIN_ECO_OUTPUT)
puts "route incremental: done"
