# ============================================================================
# timing_repair.tcl : hold repair on the paths that the 1.1.1 stage changed
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
set mode   $::env(DPIN_ECO_MODE)
set sdc    $::env(DPIN_ECO_SDC)
if { [llength $corner] != 1 } {
  utl::error FLW 950 "the ECO repairs with exactly one corner loaded, got '$corner'"
}

read_db $::env(DPIN_ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The SPEF comes from an extraction session on this same database. Nets
# without wires are read as pin loads only.
set ::clock_tree_built 1
set ::dpin_scan_en_free [expr {$mode eq "shift"}]
read_sdc $sdc
read_spef $::env(DPIN_ECO_SPEF)
read_sdc $sdc

proc summary { label } {
  puts [format "timing repair: %s %s %s, hold WNS %.1f ps, setup WNS %.1f ps, %d slew and %d cap violations" \
    $::mode $::corner $label [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
summary before

# ----------------------------------------------------------------------------
# Changed paths
# ----------------------------------------------------------------------------

# A path changed if it passes a resized cell, the driver of a net whose
# load changed, or a hold cell of an earlier session of this stage.
proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set lines {}
foreach file $::env(DPIN_ECO_RECORDS) {
  set channel [open $file]
  lappend lines {*}[split [string trim [read $channel]] "\n"]
  close $channel
}
set sources {}
foreach line $lines {
  lassign $line kind name
  switch -- $kind {
    resized {
      set inst [$block findInst $name]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
          continue
        }
        if { [$iterm isOutputSignal] } {
          lappend sources [pin_name $iterm]
        } elseif { [driver_iterm $net] ne "" } {
          lappend sources [pin_name [driver_iterm $net]]
        }
      }
    }
    removed {
      set driver [driver_iterm [$block findNet [lindex $line 2]]]
      if { $driver ne "" } {
        lappend sources [pin_name $driver]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if { [string match "hold_eco_*" [$inst getName]] } {
    lappend sources "[$inst getName]/Y"
  }
}
set sources [lsort -unique $sources]
set endpoints [get_pins -quiet [all_fanout -from [get_pins $sources] -endpoints_only -flat]]
puts "timing repair: [llength $sources] changed drivers reach [llength $endpoints] endpoints"

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# The floors of the 1.1 sessions: before routing, shift endpoints below
# 10 ps are repaired to 20 ps and functional ones below 0 ps to 10 ps,
# because routing takes some back. Each repair is a named delay cell in
# front of the endpoint, so that no other endpoint of the block is touched.
set floor  [expr {$mode eq "shift" ? 10.0 : 0.0}]
set target [expr {$mode eq "shift" ? 20.0 : 10.0}]
set delay_cell [get_lib_cells */HB1xp67_ASAP7_75t_R]
unset_dont_use $delay_cell

proc hold_ps { pin } {
  set slack [get_property $pin slack_min]
  if { $slack eq "" || [string is double -strict $slack] == 0 } {
    return 1e9
  }
  return $slack
}

set index 0
foreach inst [$block getInsts] {
  if { [regexp {^hold_eco_(\d+)$} [$inst getName] -> number] } {
    set index [expr {max($index, $number + 1)}]
  }
}

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set repaired 0
set inserted {}
foreach pin $endpoints {
  if { [hold_ps $pin] >= $floor } {
    continue
  }
  incr repaired
  set name [get_full_name $pin]
  lassign [[$block findInst [file dirname $name]] getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set count 0} {$count < 6 && [hold_ps $pin] < $target} {incr count} {
    set buffer "hold_eco_$index"
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -location $location \
      -buffer_name $buffer -net_name "${buffer}_net"
    lappend inserted $buffer
    incr index
  }
  puts [format "timing repair: %s %.1f ps after %d cells" $name [hold_ps $pin] $count]
}
puts "timing repair: $mode $corner, $repaired endpoints below $floor ps, [llength $inserted] hold cells"
summary after

set record [open $::env(DPIN_ECO_RECORD_OUT) w]
if { [llength $inserted] == 0 } {
  close $record
  file copy -force $::env(DPIN_ECO_INPUT) $::env(DPIN_ECO_OUTPUT)
  puts "timing repair: $mode $corner done"
  exit
}

# ----------------------------------------------------------------------------
# Legalize and mark
# ----------------------------------------------------------------------------

foreach name $inserted {
  odb::dbBoolProperty_create [$block findInst $name] dpin_eco_cell 1
}

set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $inserted [$inst getName]] < 0 } {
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

foreach name $inserted {
  puts $record "added $name"
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      puts $record "rerouted [$net getName]"
    }
  }
}
close $record

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_timing_repair_congestion_${mode}_${corner}.rpt
write_db $::env(DPIN_ECO_OUTPUT)
puts "timing repair: $mode $corner done"
