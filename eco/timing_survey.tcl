# ============================================================================
# timing_survey.tcl : tap sizes and 1.1 hold buffers judged in STA
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
set mode   $::env(DPIN_ECO_MODE)
if { [llength $corner] != 1 } {
  utl::error FLW 970 "the survey runs with exactly one corner loaded, got '$corner'"
}

read_db $::env(DPIN_ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Shift mode leaves scan_en free, as the repair sessions do, so that D and
# SI paths are both timed.
set ::clock_tree_built 1
set ::dpin_scan_en_free [expr {$mode eq "shift"}]
read_sdc $::env(DPIN_ECO_SDC)
read_spef $::env(DPIN_ECO_SPEF)
read_sdc $::env(DPIN_ECO_SDC)

proc ps { seconds } {
  if { abs($seconds) > 1e-6 } {
    return "inf"
  }
  return [format "%.1f" [expr {1e12 * $seconds}]]
}

# Pin slacks come in the library's unit, ps.
proc pin_slack { pin kind } {
  set slack [get_property [get_pins $pin] $kind]
  if { ![string is double -strict $slack] } {
    return "inf"
  }
  return [format "%.1f" $slack]
}

set out [open $::env(DPIN_SURVEY_OUT) w]
puts $out [format "baseline\t%s\t%s\tsetup\t%s\thold\t%s" $mode $corner \
  [ps [sta::worst_slack_cmd max]] [ps [sta::worst_slack_cmd min]]]

# ----------------------------------------------------------------------------
# Tap sizes
# ----------------------------------------------------------------------------

# Each tap is swapped to every candidate in turn, with the wires and
# parasitics of 1.1 kept, and the slack through its output and through the
# driver of its input net is read. The driver sees the tap's input
# capacitance, so a larger tap can cost the driver's other loads.
set candidates {}
foreach size {2 3 4 4f 5 6f 8 10 12f 16f} {
  foreach flavour {R L SL} {
    lappend candidates BUFx${size}_ASAP7_75t_$flavour
  }
}

proc driver_pin { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

set taps {}
foreach inst [$block getInsts] {
  if { [string match "u_register_file/eco_tap_*" [$inst getName]] } {
    lappend taps $inst
  }
}
set taps [lsort -dictionary -command {apply {{a b} {string compare -dictionary [$a getName] [$b getName]}}} $taps]

set start [clock seconds]
foreach tap $taps {
  set name [$tap getName]
  set master [[$tap getMaster] getName]
  set loads [expr {[llength [[[$tap findITerm Y] getNet] getITerms]] - 1}]
  set driver [driver_pin [[$tap findITerm A] getNet]]
  if { $driver eq "" } {
    utl::error FLW 971 "the input net of $name has no driver"
  }
  foreach candidate $candidates {
    if { [get_lib_cells -quiet */$candidate] eq "" } {
      continue
    }
    replace_cell $name $candidate
    puts $out [format "tap\t%s\t%s\t%d\t%s\t%s\t%s\t%s\t%s\t%s" $name $master $loads $driver $candidate \
      [pin_slack $name/Y slack_max] [pin_slack $name/Y slack_min] \
      [pin_slack $driver slack_max] [pin_slack $driver slack_min]]
  }
  replace_cell $name $master
}
puts "timing survey: [llength $taps] taps, [llength $candidates] candidates, [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Hold buffers of 1.1
# ----------------------------------------------------------------------------

# The repair sessions of 1.1 named their buffers hold*, and every cell that
# an ECO inserted carries the dpin_eco_cell mark. Each buffer's endpoints
# are read with the buffer in place and again with every such buffer
# removed. Removal leaves the merged nets without wire parasitics, which
# makes their paths faster and reads hold low.
set hold_buffers {}
foreach inst [$block getInsts] {
  if { [odb::dbBoolProperty_find $inst dpin_eco_cell] ne "NULL"
       && [string match "hold*" [lindex [split [$inst getName] /] end]] } {
    lappend hold_buffers [$inst getName]
  }
}

set endpoints [dict create]
foreach name $hold_buffers {
  set pins {}
  foreach pin [get_pins -quiet [all_fanout -from [get_pins $name/Y] -endpoints_only -flat]] {
    lappend pins [get_full_name $pin]
  }
  dict set endpoints $name $pins
}

set before [dict create]
dict for {name pins} $endpoints {
  foreach pin $pins {
    dict set before $pin [list [pin_slack $pin slack_min] [pin_slack $pin slack_max]]
  }
}

if { [llength $hold_buffers] > 0 } {
  remove_buffers $hold_buffers
}
puts [format "timing survey: %d hold buffers of 1.1 removed, setup %s hold %s" [llength $hold_buffers] \
  [ps [sta::worst_slack_cmd max]] [ps [sta::worst_slack_cmd min]]]

dict for {name pins} $endpoints {
  foreach pin $pins {
    lassign [dict get $before $pin] hold_with setup_with
    puts $out [format "hold_buffer\t%s\t%s\t%s\t%s\t%s\t%s" $name $pin $hold_with \
      [pin_slack $pin slack_min] $setup_with [pin_slack $pin slack_max]]
  }
}
close $out
puts "timing survey: $mode $corner done"
