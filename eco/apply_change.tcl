# ============================================================================
# apply_change.tcl : 1.1 register cones into the routed 1.0 block
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
package require json

read_db $::env(DPIN_ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set channel [open $::env(DPIN_ECO_CHANGE)]
set changes [json::json2dict [read $channel]]
close $channel

set record [open $::env(DPIN_ECO_RECORD) w]

proc record { kind name } {
  puts $::record "$kind $name"
}

# ----------------------------------------------------------------------------
# State before the change
# ----------------------------------------------------------------------------

# Each net is described by its pins. A net whose pins change loses its
# wires and gets new guides from the incremental global route.
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Fillers go back in after routing.
remove_fillers

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if { ![grt::have_routes] } {
  utl::error FLW 980 "[file tail $::env(DPIN_ECO_INPUT)] holds no route guides"
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Net references
# ----------------------------------------------------------------------------

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 981 "instance $name is not in the routed block"
  }
  return $inst
}

proc pin_net { inst_name pin } {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 982 "pin $inst_name/$pin is missing or unconnected"
  }
  return [$iterm getNet]
}

set constant_nets [dict create]
set new_insts {}

proc constant_net { value prefix } {
  if { [dict exists $::constant_nets $value] } {
    return [dict get $::constant_nets $value]
  }
  set master_name [expr { $value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R" }]
  set pin [expr { $value ? "H" : "L" }]
  set name "${prefix}eco_tie_$value"
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  set net [odb::dbNet_create $::block "${name}_net"]
  [$inst findITerm $pin] connect $net
  lappend ::new_insts $inst
  record added $name
  dict set ::constant_nets $value $net
  return $net
}

proc resolve { reference prefix } {
  switch -- [dict get $reference kind] {
    new {
      set name [dict get $reference name]
      set net [$::block findNet $name]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
    pin {
      return [pin_net [dict get $reference inst] [dict get $reference pin]]
    }
    any {
      foreach candidate [dict get $reference candidates] {
        set inst [$::block findInst [dict get $candidate inst]]
        if { $inst eq "NULL" } {
          continue
        }
        set iterm [$inst findITerm [dict get $candidate pin]]
        if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
          return [$iterm getNet]
        }
      }
      utl::error FLW 983 "no layout net found for input [dict get $reference port]"
    }
    constant {
      return [constant_net [dict get $reference value] $prefix]
    }
  }
  utl::error FLW 984 "unknown net reference [dict get $reference kind]"
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

# The scan enable nets span whole regions, and each one that gains a pin is
# routed again. The new flops therefore take scan enable from buffers of
# their own, one for each register vector, which all hang on the scan
# enable net of the first reference register.
set enable_nets [dict create]
set enable_source ""

proc scan_enable_net { reference name } {
  regsub {\\\[[0-9]+\\\][^\[]*$} $name "" vector
  if { [dict exists $::enable_nets $vector] } {
    return [dict get $::enable_nets $vector]
  }
  if { $::enable_source eq "" } {
    set ::enable_source [[$reference findITerm SE] getNet]
  }
  set buffer_name "[file dirname $name]/eco_scan_enable_[dict size $::enable_nets]"
  set buffer [odb::dbInst_create $::block [$::db findMaster BUFx4_ASAP7_75t_R] $buffer_name]
  set net [odb::dbNet_create $::block "${buffer_name}_net"]
  [$buffer findITerm A] connect $::enable_source
  [$buffer findITerm Y] connect $net
  lappend ::new_insts $buffer
  record added $buffer_name
  dict set ::enable_nets $vector $net
  puts "eco change: scan enable buffer $buffer_name for $vector"
  return $net
}

set touched_nets {}
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]

foreach change $changes {
  set prefix "[dict get $change instance]/"

  foreach cell [dict get $change cells] {
    set master [$db findMaster [dict get $cell master]]
    if { $master eq "NULL" } {
      utl::error FLW 985 "cell [dict get $cell master] is not in the libraries"
    }
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    lappend new_insts $inst
    record added [dict get $cell name]
    dict for {pin reference} [dict get $cell pins] {
      [$inst findITerm $pin] connect [resolve $reference $prefix]
    }
  }

  # Register inputs. A new register is a scan flop that takes its clock
  # leaf and scan enable from the old register of the same vector.
  set new_flops [dict create]
  foreach flop [dict get $change flops] {
    set name [dict get $flop inst]
    set net [resolve [dict get $flop net] $prefix]
    if { [dict exists $flop new] } {
      if { ![dict exists $new_flops $name] } {
        set inst [odb::dbInst_create $block $scan_master $name]
        lappend new_insts $inst
        record added $name
        set reference [find_inst [dict get $flop reference]]
        [$inst findITerm QN] connect [resolve [dict get $flop qn] $prefix]
        [$inst findITerm CLK] connect [[$reference findITerm CLK] getNet]
        [$inst findITerm SE] connect [scan_enable_net $reference $name]
        dict set new_flops $name $reference
      }
      if { [dict get $flop pin] eq "D" } {
        [[$block findInst $name] findITerm D] connect $net
      }
      continue
    }
    set iterm [[find_inst $name] findITerm [dict get $flop pin]]
    lappend touched_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    record changed $name
  }

  # Changed outputs of the unit. Their loads in the other units move to the
  # new driver. Inside the unit the new cells already read the new net.
  foreach port [dict get $change ports] {
    set new_net [resolve [dict get $port new] $prefix]
    foreach load [dict get $port loads] {
      set iterm [[find_inst [dict get $load inst]] findITerm [dict get $load pin]]
      if { [$iterm getNet] ne "NULL" } {
        lappend touched_nets [$iterm getNet]
      }
      $iterm disconnect
      $iterm connect $new_net
    }
    puts "eco change: output [dict get $port port], [llength [dict get $port loads]] loads moved"
  }

  # ----------------------------------------------------------------------------
  # Scan chains
  # ----------------------------------------------------------------------------

  # Each new flop goes into the chain right after its reference register.
  # The chain continues from the reference's QN, possibly through buffers,
  # to the next SI pin or to a scan_out port.
  dict for {name reference} $new_flops {
    set flop [$block findInst $name]
    set start [[$reference findITerm QN] getNet]
    set next ""
    set frontier [list $start]
    for {set depth 0} {$depth < 8 && $next eq ""} {incr depth} {
      set following {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          if { $pin eq "SI" } {
            set next $iterm
            break
          }
          if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$iterm isOutputSignal] } {
            lappend following [[$inst findITerm Y] getNet]
          }
        }
        if { $next ne "" } {
          break
        }
      }
      set frontier $following
    }
    if { $next eq "" } {
      utl::error FLW 987 "no scan successor found after [$reference getName]"
    }
    lappend touched_nets [$next getNet] $start
    [$flop findITerm SI] connect $start
    $next disconnect
    $next connect [[$flop findITerm QN] getNet]
    record chained [[$next getInst] getName]
    puts "eco change: $name stitched after [$reference getName], before [[$next getInst] getName]"
  }
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# A cell whose outputs drive nothing is removed, and the nets feeding it are
# checked in turn. Flops, macros and cells with a port are kept.
proc drives_nothing { inst } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1 } {
      return 0
    }
  }
  return 1
}

set removed 0
set work [lmap net $touched_nets {$net getName}]
while { [llength $work] > 0 } {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if { $net eq "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [regexp {^(DFF|SDF|ICG|TAP|DECAP|FILL)} [$master getName]] } {
      continue
    }
    if { ![drives_nothing $inst] } {
      continue
    }
    foreach input [$inst getITerms] {
      if { ![$input isOutputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial] } {
        lappend work [[$input getNet] getName]
      }
    }
    record removed [$inst getName]
    odb::dbInst_destroy $inst
    incr removed
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
puts "eco change: [llength $new_insts] cells added, $removed removed"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the cells that it connects to, in
# three passes so that chains of new cells settle between their ends.
# Clock, scan enable and other wide nets do not pull.
set unit_xs {}
set unit_ys {}
foreach change $changes {
  set prefix "[dict get $change instance]/"
  foreach inst [$block getInsts] {
    if { [string first $prefix [$inst getName]] == 0 && [$inst isPlaced] } {
      lassign [$inst getOrigin] x y
      lappend unit_xs $x
      lappend unit_ys $y
    }
  }
}
set unit_box [list [tcl::mathfunc::min {*}$unit_xs] [tcl::mathfunc::min {*}$unit_ys] \
                   [tcl::mathfunc::max {*}$unit_xs] [tcl::mathfunc::max {*}$unit_ys]]
lassign $unit_box unit_x0 unit_y0 unit_x1 unit_y1
puts [format "eco change: unit cells lie within (%.1f %.1f) (%.1f %.1f) um" \
  [expr {$unit_x0 / double($dbu)}] [expr {$unit_y0 / double($dbu)}] [expr {$unit_x1 / double($dbu)}] [expr {$unit_y1 / double($dbu)}]]

set position [dict create]
foreach pass {1 2 3} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24 } {
        continue
      }
      if { [[$iterm getMTerm] getName] in {CLK SE} } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst eq $inst } {
          continue
        }
        if { [dict exists $position $other_inst] } {
          lassign [dict get $position $other_inst] x y
        } elseif { [$other_inst isPlaced] } {
          lassign [$other_inst getOrigin] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if { $count > 0 } {
      dict set position $inst [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    } elseif { $pass == 3 } {
      dict set position $inst [list [expr { ($unit_x0 + $unit_x1) / 2 }] [expr { ($unit_y0 + $unit_y1) / 2 }]]
    }
  }
}

foreach inst $new_insts {
  lassign [dict get $position $inst] x y
  set x [expr { min(max($x, $unit_x0), $unit_x1) }]
  set y [expr { min(max($y, $unit_y0), $unit_y1) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The repair sessions may resize and move only cells with this mark.
foreach inst $new_insts {
  odb::dbBoolProperty_create $inst dpin_eco_cell 1
}

# Only the new cells may move.
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new $inst] } {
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
global_connect

set farthest 0.0
foreach inst $new_insts {
  lassign [dict get $position $inst] x y
  lassign [$inst getOrigin] placed_x placed_y
  set farthest [expr { max($farthest, (abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)) }]
}
puts [format "eco change: new cells placed at most %.1f um from their start" $farthest]

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------

# The repair sessions see the new nets as pin loads only, and sign-off
# found 230 slew misses on the copied cone when it was routed without this
# step. The new nets are therefore repaired here on placement parasitics.
# The cells of the 1.0 layout are held, so that only new cells are resized
# and the rest of the change is buffers.
set ::clock_tree_built 1
read_sdc $::env(DPIN_SDC_FILE)
estimate_parasitics -placement
puts "eco change: before repair, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# An old net that the change loads with three or more new pins gets a tap
# buffer for them, so that the old driver sees one pin more and the
# repair below can size the new load's driver.
set new_loads [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal] } {
      continue
    }
    if { [dict exists $pins_before [$net getName]] && [[$iterm getMTerm] getName] ni {CLK SE SI} } {
      dict lappend new_loads [$net getName] $iterm
    }
  }
}
set taps 0
dict for {name iterms} $new_loads {
  if { [llength $iterms] < 3 } {
    continue
  }
  set old_net [$block findNet $name]
  set tap_name "u_register_file/eco_tap_$taps"
  set tap [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $tap_name]
  set tap_net [odb::dbNet_create $block "${tap_name}_net"]
  [$tap findITerm A] connect $old_net
  [$tap findITerm Y] connect $tap_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getOrigin] x y
    incr sum_x $x
    incr sum_y $y
  }
  $tap setLocation [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]
  $tap setPlacementStatus PLACED
  lappend new_insts $tap
  dict set is_new $tap 1
  odb::dbBoolProperty_create $tap dpin_eco_cell 1
  record added $tap_name
  incr taps
}
puts "eco change: $taps tap buffers on old nets"

# Nets of the 1.0 layout are held, so that the repair works on new nets.
set held_nets {}
foreach net [$block getNets] {
  if { [dict exists $pins_before [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set names_before [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
  dict set masters_before $inst [[$inst getMaster] getName]
}
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 10
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if { [dict exists $masters_before $inst] && ![dict exists $is_new $inst]
       && [[$inst getMaster] getName] ne [dict get $masters_before $inst] } {
    utl::error FLW 977 "repair resized [$inst getName] of the 1.0 layout"
  }
}

set buffers 0
foreach inst [$block getInsts] {
  if { ![dict exists $names_before [$inst getName]] } {
    lappend new_insts $inst
    dict set is_new $inst 1
    odb::dbBoolProperty_create $inst dpin_eco_cell 1
    record added [$inst getName]
    incr buffers
  }
}

set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new $inst] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "eco change: repair added $buffers buffers, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations left"

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco change: $rerouted nets to route"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_change_congestion.rpt

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

# Each chain is traced from its scan_in port through buffers and SI pins to
# its scan_out port, and written in the format of the 1.0 report, whose
# domain and region columns it keeps.
proc next_stage { net } {
  set frontier [list $net]
  for {set depth 0} {$depth < 8} {incr depth} {
    set following {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if { [string match "scan_out*" [$bterm getName]] } {
          return [list port $bterm]
        }
      }
      foreach iterm [$current getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] eq "SI" } {
          return [list flop $inst]
        }
        if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
          lappend following [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $following
  }
  return {}
}

set channel [open $::env(DPIN_ECO_CHAINS_BASE)]
set base_lines [split [string trim [read $channel]] "\n"]
close $channel
set chain_report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach line $base_lines {
  if { ![regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+) flops} $line -> index domain region old_length] } {
    utl::error FLW 988 "unreadable line of the 1.0 chain report: $line"
  }
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while { 1 } {
    set stage [next_stage $net]
    if { $stage eq "" } {
      utl::error FLW 989 "chain $index breaks after [llength $flops] flops"
    }
    lassign $stage kind object
    if { $kind eq "port" } {
      if { [$object getName] ne "scan_out\[$index\]" } {
        utl::error FLW 979 "chain $index ends on [$object getName]"
      }
      break
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  if { [llength $flops] > 600 } {
    utl::error FLW 978 "chain $index holds [llength $flops] flops, above the plan's 600"
  }
  set first [string map {\\ "" / .} [[lindex $flops 0] getName]]
  set last  [string map {\\ "" / .} [[lindex $flops end] getName]]
  puts $chain_report [format "chain %2d  %-5s %-9s %4d flops  first %s  last %s" \
    $index $domain $region [llength $flops] $first $last]
  puts "eco change: chain $index, [llength $flops] flops, [expr {[llength $flops] - $old_length}] added"
}
close $chain_report

close $record
write_db $::env(DPIN_ECO_OUTPUT)
puts "eco change: done"
