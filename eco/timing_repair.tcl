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

# A path changed if it passes a pin of a resized cell, a pin on a net whose
# loads changed, or a hold cell of an earlier session of this stage.
# Names are compared without escapes, as odb and STA escape differently.
proc pin_name { iterm } {
  return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [pin_name $iterm]
  }
  return $pins
}

set lines {}
foreach file $::env(DPIN_ECO_RECORDS) {
  set channel [open $file]
  lappend lines {*}[split [string trim [read $channel]] "\n"]
  close $channel
}
set changed [dict create]
foreach line $lines {
  set fields [split $line " "]
  lassign $fields kind name
  switch -- $kind {
    resized {
      foreach iterm [[$block findInst $name] getITerms] {
        dict set changed [pin_name $iterm] 1
      }
    }
    removed {
      foreach pin [net_pins [$block findNet [lindex $fields 2]]] {
        dict set changed $pin 1
      }
    }
  }
}
foreach inst [$block getInsts] {
  if { [odb::dbBoolProperty_find $inst dpin_eco_cell] ne "NULL" && [string match "*hold_eco*" [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      dict set changed [pin_name $iterm] 1
    }
  }
}
puts "timing repair: [dict size $changed] pins on changed paths"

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

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Every endpoint below the floor is listed, and one whose worst path passes
# a changed pin is repaired. A cell in front of one load speeds up the
# driver's other loads, so the search runs again, at most three times.
proc changed_endpoints { changed floor } {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $floor] {
    foreach point [get_property $path_end points] {
      if { [dict exists $changed [string map {\\ ""} [get_full_name [get_property $point pin]]]] } {
        lappend endpoints [get_full_name [get_property $path_end endpoint]]
        break
      }
    }
  }
  return [lsort -unique $endpoints]
}

# insert_buffer names the cell after its own fashion, so the new cell is
# found as the driver of the load pin.
proc inserted_cell { pin } {
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      if { ![string match "HB*" [[$inst getMaster] getName]] } {
        utl::error FLW 951 "[get_full_name $pin] is driven by [$inst getName] after insert_buffer"
      }
      return $inst
    }
  }
  utl::error FLW 953 "[get_full_name $pin] has no driver after insert_buffer"
}

set repaired 0
set inserted {}
for {set round 1} {$round <= 3} {incr round} {
  set endpoints [changed_endpoints $changed $floor]
  puts "timing repair: round $round, [llength $endpoints] endpoints below $floor ps on changed paths"
  if { [llength $endpoints] == 0 } {
    break
  }
  foreach name $endpoints {
    set pin [get_pins $name]
    incr repaired
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set count 0} {$count < 6 && [hold_ps $pin] < $target} {incr count} {
      insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -location $location \
        -buffer_name hold_eco_ -net_name hold_eco_net_
      set cell [inserted_cell $pin]
      lappend inserted $cell
      foreach iterm [$cell getITerms] {
        dict set changed [pin_name $iterm] 1
        if { [$iterm getNet] ne "NULL" } {
          foreach other [net_pins [$iterm getNet]] {
            dict set changed $other 1
          }
        }
      }
    }
    puts [format "timing repair: %s %.1f ps after %d cells" $name [hold_ps $pin] $count]
  }
}
if { [llength [changed_endpoints $changed $floor]] > 0 } {
  utl::error FLW 952 "endpoints on changed paths are still below $floor ps after three rounds"
}
puts "timing repair: $mode $corner, $repaired endpoint repairs, [llength $inserted] hold cells"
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

foreach inst $inserted {
  odb::dbBoolProperty_create $inst dpin_eco_cell 1
}

set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $inserted $inst] < 0 } {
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

foreach inst $inserted {
  puts $record "added [$inst getName]"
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
