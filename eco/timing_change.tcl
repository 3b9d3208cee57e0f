# ============================================================================
# timing_change.tcl : tap sizes and hold buffer removal on the 1.1 block
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(DPIN_ECO_INPUT)
set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

set resizes [dict create]
set removals {}
set channel [open $::env(DPIN_ECO_PLAN)]
foreach line [split [string trim [read $channel]] "\n"] {
  if { [regexp {^\s*(#|$)} $line] } {
    continue
  }
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    resize  { dict set resizes [lindex $fields 1] [lindex $fields 2] }
    remove  { lappend removals [lindex $fields 1] }
    default { utl::error FLW 960 "unreadable plan line: $line" }
  }
}
close $channel
puts "timing change: [dict size $resizes] cells to resize, [llength $removals] hold buffers to remove"

# ----------------------------------------------------------------------------
# State before the change
# ----------------------------------------------------------------------------

# Each net is described by its pins and by the master, place and orientation
# of their cells. A net whose description changes loses its wires below.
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

remove_fillers
set signatures_before [net_signatures $block]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if { ![grt::have_routes] } {
  utl::error FLW 961 "[file tail $::env(DPIN_ECO_INPUT)] holds no route guides"
}
global_route -start_incremental

set record [open $::env(DPIN_ECO_RECORD) w]

# ----------------------------------------------------------------------------
# Resize
# ----------------------------------------------------------------------------

dict for {name master_name} $resizes {
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if { $inst eq "NULL" || $master eq "NULL" } {
    utl::error FLW 962 "cannot resize $name to $master_name"
  }
  set old [[$inst getMaster] getName]
  if { [$inst isDoNotTouch] || [string match "*DFF*" $old] || [string match "ICG*" $old] } {
    utl::error FLW 963 "$name ($old) is a register, clock gate or held cell"
  }
  if { ![$inst swapMaster $master] } {
    utl::error FLW 964 "swapMaster refused $name to $master_name"
  }

  # The router's access points of the old master stay on the pins after the
  # swap, and the router then stops when it writes its own (SIGSEGV in
  # dbITerm::setAccessPoint). They are cleared, so that it computes new ones.
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
  puts $record "resized $name $old $master_name"
}

# ----------------------------------------------------------------------------
# Remove hold buffers
# ----------------------------------------------------------------------------

# The buffer's loads move to its input net, which keeps its name, and its
# output net goes.
foreach name $removals {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 965 "hold buffer $name is not in the block"
  }
  if { [odb::dbBoolProperty_find $inst dpin_eco_cell] eq "NULL" } {
    utl::error FLW 966 "$name carries no ECO mark, so it is not a hold buffer of 1.1"
  }
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if { [llength [$output getBTerms]] > 0 } {
    utl::error FLW 967 "$name drives a port"
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $inst } {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  puts $record "removed $name [$input getName]"
}

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------

# Only resized cells may move. Every other cell is locked around the
# legalizer and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $resizes [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set dbu [[$db getTech] getDbUnitsPerMicron]
set largest 0.0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $locations $name] } {
    continue
  }
  lassign [dict get $locations $name] x0 y0
  lassign [$inst getLocation] x1 y1
  if { $x0 == $x1 && $y0 == $y1 } {
    continue
  }
  if { ![dict exists $resizes $name] } {
    utl::error FLW 968 "$name moved, though only resized cells are free"
  }
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set largest [expr {max($largest, $distance)}]
  incr moved
  puts $record [format "moved %s %.3f" $name $distance]
}
puts [format "timing change: %d resized cells moved, largest move %.3f um" $moved $largest]

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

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
  puts $record "rerouted $name"
  incr rebuilt
}
puts "timing change: $rebuilt nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_timing_change_congestion.rpt

close $record
write_db $::env(DPIN_ECO_OUTPUT)
puts "timing change: done"
