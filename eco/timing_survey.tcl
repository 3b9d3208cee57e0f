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
# capacitance, so a larger tap can cost the driver's other loads. The
# fastest flavour, SLVT, is left out.
set candidates {}
foreach size {2 3 4 4f 5 6f 8 10 12f} {
  foreach flavour {R L} {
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

set tap_names {}
foreach inst [$block getInsts] {
  if { [string match "u_register_file/eco_tap_*" [$inst getName]] } {
    lappend tap_names [$inst getName]
  }
}
set taps {}
foreach name [lsort -dictionary $tap_names] {
  lappend taps [$block findInst $name]
}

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
# are read with every such buffer in place and again with all of them
# removed.
set hold_buffers {}
foreach inst [$block getInsts] {
  if { [odb::dbBoolProperty_find $inst dpin_eco_cell] ne "NULL"
       && [string match "hold*" [lindex [split [$inst getName] /] end]] } {
    lappend hold_buffers [$inst getName]
  }
}

# A buffer's endpoints are the pins that it reaches through further
# buffers and delay cells, which is how hold repair strings them.
proc load_pins { inst } {
  set pins {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if { $load eq $inst } {
      continue
    }
    if { [regexp {^(BUF|HB)} [[$load getMaster] getName]] } {
      lappend pins {*}[load_pins $load]
    } else {
      lappend pins "[$load getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

set endpoints [dict create]
foreach name $hold_buffers {
  dict set endpoints $name [load_pins [$block findInst $name]]
}

# The registers that each buffer serves, through any logic after it, decide
# whether it sits on the changed cone.
foreach name $hold_buffers {
  set served {}
  foreach path_end [find_timing_paths -through [get_pins $name/Y] -path_delay min \
                      -group_path_count 1000 -endpoint_path_count 1] {
    lappend served [get_full_name [get_property $path_end endpoint]]
  }
  foreach pin [lsort -unique $served] {
    puts $out "hold_endpoint\t$name\t$pin"
  }
}

# The SPEF knows no wire from a removed buffer's input net to its loads, so
# the buffer's share of each endpoint's slack is taken on placement
# parasitics, with and without it, and subtracted from the extracted slack.
proc slacks { endpoints } {
  set values [dict create]
  dict for {name pins} $endpoints {
    foreach pin $pins {
      dict set values $pin [list [pin_slack $pin slack_min] [pin_slack $pin slack_max]]
    }
  }
  return $values
}

set extracted [slacks $endpoints]
estimate_parasitics -placement
set estimated_with [slacks $endpoints]

# Each buffer goes as the change session takes it out: its loads move to
# its input net and its output net goes. remove_buffers is not used, since
# a name it cannot match makes it strip every buffer of the block.
set count [llength [$block getInsts]]
foreach name $hold_buffers {
  set inst [$block findInst $name]
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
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
}
if { [llength [$block getInsts]] != $count - [llength $hold_buffers] } {
  utl::error FLW 972 "removing [llength $hold_buffers] buffers changed the cell count by [expr {$count - [llength [$block getInsts]]}]"
}
estimate_parasitics -placement
set estimated_without [slacks $endpoints]
puts [format "timing survey: %d hold buffers of 1.1 removed, on placement parasitics setup %s hold %s" \
  [llength $hold_buffers] [ps [sta::worst_slack_cmd max]] [ps [sta::worst_slack_cmd min]]]

proc less { value with without } {
  if { "inf" in [list $value $with $without] } {
    return "inf"
  }
  return [format "%.1f" [expr {$value - ($with - $without)}]]
}

dict for {name pins} $endpoints {
  foreach pin $pins {
    lassign [dict get $extracted $pin] hold setup
    lassign [dict get $estimated_with $pin] hold_with setup_with
    lassign [dict get $estimated_without $pin] hold_without setup_without
    puts $out [format "hold_buffer\t%s\t%s\t%s\t%s\t%s\t%s" $name $pin $hold \
      [less $hold $hold_with $hold_without] $setup [less $setup $setup_with $setup_without]]
  }
}
close $out
puts "timing survey: $mode $corner done"
