# ============================================================================
# views.tcl : hand-off Liberty with functional and shift arcs
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 940 "a view is written with exactly one corner loaded, got '$corner'"
}
foreach name {DPIN_HANDOFF DPIN_SDC_FILE DPIN_SHIFT_SDC_FILE DPIN_FLOW_DIR RESULTS_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 980 "$name is not set"
  }
}
set handoff $::env(DPIN_HANDOFF)
file mkdir $handoff
set tag [dict get {slow ss typ tt fast ff} $corner]

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# write_timing_model counts a port's driving cell into every arc from that
# port. The top's own input buffer drives each pin and is timed there, so no
# port gets a driver here, data ports included.
proc set_driving_cell { args } {}

# ----------------------------------------------------------------------------
# Derates in the check values
# ----------------------------------------------------------------------------

# write_timing_model ignores the SDC's derates. The top derates the views'
# delay arcs itself but not their setup and hold values, which therefore
# gave the AXI inputs up to 18 ps too much hold at FF (run full-8). Each
# input's check values are moved by the slack that the derates cost that
# input in the mode being modelled.
proc input_slacks {} {
  set slacks {}
  foreach port [get_ports -filter "direction == input"] {
    foreach property {slack_min_rise slack_min_fall slack_max_rise slack_max_fall} {
      dict set slacks [get_full_name $port] $property [get_property $port $property]
    }
  }
  return $slacks
}

# Inputs without a budget are timed from the mode's clock edge, for the
# shifts only. The derates stay unset afterwards.
proc derate_shifts { clock skipped } {
  set unbudgeted {}
  foreach port [get_ports -filter "direction == input"] {
    if { abs([get_property $port slack_min]) > 1e9 && [get_full_name $port] ni $skipped } {
      lappend unbudgeted $port
    }
  }
  set_input_delay 0 -clock $clock $unbudgeted
  set derated_slacks [input_slacks]
  unset_timing_derate
  set plain_slacks [input_slacks]
  unset_input_delay -clock $clock $unbudgeted
  puts "views: [llength $unbudgeted] inputs timed from $clock for the derates: [lsort [lmap port $unbudgeted {get_full_name $port}]]"

  set shifts {}
  dict for {port properties} $plain_slacks {
    dict for {property plain} $properties {
      set derated [dict get $derated_slacks $port $property]
      # An unconstrained input reads INF both times and keeps its values.
      if { [string is double -strict $plain] && [string is double -strict $derated]
           && abs($plain) < 1e9 && abs($derated) < 1e9 } {
        dict set shifts $port $property [expr { $plain - $derated }]
      }
    }
  }
  return $shifts
}

# Each number of a values() statement, moved by a shift
proc shifted_values { body shift } {
  set out ""
  foreach token [regexp -all -inline {"[^"]*"|[^"]+} $body] {
    if { [string index $token 0] ne "\"" } {
      append out $token
      continue
    }
    set numbers {}
    foreach value [split [string trim $token "\""] ","] {
      lappend numbers [format %.5f [expr { [string trim $value] + $shift }]]
    }
    append out "\"[join $numbers {, }]\""
  }
  return $out
}

# Setup and recovery values take the late shift, hold and removal values
# the early one, each for the data pin's own transition.
proc shift_check_values { lib_file shifts } {
  set in [open $lib_file]
  set lines [split [read $in] "\n"]
  close $in
  set out {}
  set pin ""
  set side ""
  set edge ""
  set moved 0
  set largest 0.0
  foreach line $lines {
    if { [regexp {^\s*pin\("?([^")]+)"?\)} $line -> name] } {
      set pin $name
      set side ""
    } elseif { [regexp {timing_type\s*:\s*(setup|recovery|hold|removal)_} $line -> type] } {
      set side [expr { $type in {setup recovery} ? "max" : "min" }]
    } elseif { [regexp {timing_type} $line] } {
      set side ""
    } elseif { [regexp {(rise|fall)_constraint} $line -> edge] } {
    } elseif { $side ne "" && [regexp {^\s*values\(} $line] } {
      if { ![regexp {^(\s*values\()(.*)(\);\s*)$} $line -> head body tail] } {
        utl::error FLW 947 "a check table of $pin spans more than one line"
      }
      if { [dict exists $shifts $pin slack_${side}_$edge] } {
        set shift [dict get $shifts $pin slack_${side}_$edge]
        set line "$head[shifted_values $body $shift]$tail"
        incr moved
        set largest [expr { max($largest, abs($shift)) }]
      }
    }
    lappend out $line
  }
  set file [open $lib_file w]
  puts -nonewline $file [join $out "\n"]
  close $file
  return [list $moved $largest]
}

proc write_mode_view { lib_name lib_file shifts } {
  write_timing_model -library_name $lib_name -cell_name dpin_adapter $lib_file
  lassign [shift_check_values $lib_file $shifts] moved largest
  puts [format "views: %s, %d check tables moved for the derates, by up to %.1f ps" \
    [file tail $lib_file] $moved $largest]
  if { $moved == 0 } {
    utl::error FLW 946 "no check table of $lib_file was moved for the derates"
  }
}

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------

# The shift arcs are written first, on the netlist as routed, because the
# functional part below moves the divider's output buffer. The port budgets
# are read without reference pins, as for the functional part.
set ::clock_tree_built 0

# OpenSTA passes no edge through a clock gate whose SE is held at 1. As in
# flat timing, scan_en stays free at the regional gates and the constant
# goes on the scan flops' SE pins instead.
set ::dpin_scan_en_free 1
read_sdc $::env(DPIN_SHIFT_SDC_FILE)
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
set scan_enables [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
if { [llength $scan_enables] == 0 || [llength $scan_enables] != [llength $scan_flops] } {
  utl::error FLW 981 "found [llength $scan_flops] scan flops and [llength $scan_enables] SE pins"
}
set_case_analysis 1 $scan_enables
puts "views: scan_en held at 1 on [llength $scan_flops] scan flops, free at the clock gates"

if { [lsort [lmap clock [all_clocks] {get_full_name $clock}]] ne "scan_clk" } {
  utl::error FLW 982 "the shift SDC must define scan_clk alone"
}
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef

set shift_lib $handoff/dpin_adapter_${tag}_shift.lib
write_mode_view dpin_adapter_${tag}_shift $shift_lib [derate_shifts scan_clk scan_clk]

# Shift constraints out. Deleting scan_clk also deletes the port budgets
# and the uncertainty that name it.
set reset_inputs [get_ports {core_rst_n cfg_rst_n rx_rst_n}]
unset_path_exceptions -from $reset_inputs
unset_case_analysis $scan_enables
unset_case_analysis [get_ports test_mode]
delete_clock [get_clocks scan_clk]
unset_timing_derate

# Nothing but the port loads may be left for the functional part.
set leftover_file [file tempfile leftover_sdc /tmp/dpin_views_leftover.sdc]
close $leftover_file
write_sdc $leftover_sdc
set channel [open $leftover_sdc]
set leftover [lsearch -all -inline -regexp [split [read $channel] "\n"] \
  {^(create_|set_input_delay|set_output_delay|set_case_analysis|set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_timing_derate|set_clock_|set_propagated_clock|set_disable_timing)}]
close $channel
file delete $leftover_sdc
if { [llength $leftover] > 0 } {
  utl::error FLW 983 "the shift constraints were not all removed: [lrange $leftover 0 4]"
}

# ----------------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------------

# The port budgets are read without their reference pins, because OpenSTA
# crashes once cfg_clk, which the AXI budgets name, is deleted below. The
# model replaces every port budget anyway.
set ::clock_tree_built 0
read_sdc $::env(DPIN_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef

# ----------------------------------------------------------------------------
# cfg_clk as a core_clk branch
# ----------------------------------------------------------------------------

set divider_clock  u_clock_reset/u_divider/u_toggle/CLK
set divider_input  u_clock_reset/u_divider/u_clock_buffer/A
set divider_output u_clock_reset/u_divider/u_clock_buffer/Y

# Worst clock arrival at a pin, less the clock edge's own time
proc clock_arrival { pin transition side } {
  sta::worst_slack_cmd $side
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found ""
  set paths [$vertex path_iterator $transition $side]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark] } {
      continue
    }
    set time [expr { [$path arrival] - [[sta::find_clock $clock] time [expr { $mark eq "^" ? "rise" : "fall" }]] }]
    set found [expr { $found eq "" ? $time : [tcl::mathfunc::$side $found $time] }]
  }
  $paths finish
  if { $found eq "" } {
    utl::error FLW 943 "no clock arrives at $pin ($transition, $side)"
  }
  return $found
}

proc divider_delays {} {
  set delays {}
  foreach transition {rise fall} {
    foreach side {min max} {
      dict set delays $transition $side [expr { [clock_arrival $::divider_output $transition $side]
                                               - [clock_arrival $::divider_clock rise $side] }]
    }
  }
  return $delays
}

proc register_latencies { clocks } {
  set latencies {}
  set found [::clock_arrival::latencies]
  foreach clock $clocks {
    dict for {pin corners} [dict get $found $clock] {
      dict set latencies [get_full_name $pin] [lindex [dict values $corners] 0]
    }
  }
  return $latencies
}

set divided [divider_delays]
set latencies [register_latencies {core_clk cfg_clk}]

# write_timing_model keeps only clocks that enter at a port, so with cfg_clk
# on an inner pin the AXI pins get no arcs at all. In this session only, the
# divider's output buffer is moved onto the divider's own clock net and
# cfg_clk is deleted. The cfg_clk registers then show as core_clk registers,
# as the top's two-cycle AXI exceptions expect.
set block  [ord::get_db_block]
set toggle [$block findInst u_clock_reset/u_divider/u_toggle]
set buffer [$block findInst u_clock_reset/u_divider/u_clock_buffer]
if { $toggle eq "NULL" || $buffer eq "NULL" } {
  utl::error FLW 941 "the divider's register or output buffer is missing"
}
delete_generated_clock [get_clocks cfg_clk]
set buffer_input [$buffer findITerm A]
$buffer setDoNotTouch 0
$buffer_input disconnect
$buffer_input connect [[$toggle findITerm CLK] getNet]
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef

# The move drops the divider's clock-to-output, about 35 ps, from every
# cfg_clk arc, which hid hold misses at the top. The buffer's arc is
# annotated with the delay measured before the move, then scaled until
# the derated delay matches.
proc annotate_buffer { delays } {
  set vertex [lindex [[get_pins $::divider_input] vertices] 0]
  set edges [$vertex out_edge_iterator]
  while { [$edges has_next] } {
    set edge [$edges next]
    if { [sta::get_full_name [$edge to_pin]] ne $::divider_output } {
      continue
    }
    foreach arc [$edge timing_arcs] {
      foreach side {min max} {
        sta::set_arc_delay $edge $arc [sta::cmd_scene] $side [dict get $delays [$arc to_edge_name] $side]
      }
    }
  }
  $edges finish
}

foreach pass {annotate scale scale} {
  set moved [divider_delays]
  foreach transition {rise fall} {
    foreach side {min max} {
      set wanted [dict get $divided $transition $side]
      set seen   [dict get $moved $transition $side]
      if { $pass eq "annotate" } {
        set delay $wanted
      } else {
        set delay [expr { [dict get $annotated $transition $side] * $wanted / $seen }]
      }
      dict set annotated $transition $side $delay
    }
  }
  annotate_buffer $annotated
}

set moved [divider_delays]
foreach transition {rise fall} {
  foreach side {min max} {
    set error [expr { [dict get $moved $transition $side] - [dict get $divided $transition $side] }]
    if { abs([sta::time_sta_ui $error]) > 0.5 } {
      utl::error FLW 942 "divider delay $transition $side is [sta::time_sta_ui $error] ps off after the move"
    }
  }
}

# Every register must keep its latency.
set moved_latencies [register_latencies core_clk]
set worst 0.0
dict for {pin before} $latencies {
  if { ![dict exists $moved_latencies $pin] } {
    utl::error FLW 944 "$pin has no clock after the move"
  }
  set worst [expr { max($worst, abs([dict get $moved_latencies $pin] - $before)) }]
}
puts [format "views: divider %.1f ps late rise, %d core_clk and cfg_clk registers within %.2f ps of their latency" \
  [sta::time_sta_ui [dict get $divided rise max]] [dict size $latencies] [sta::time_sta_ui $worst]]
if { [sta::time_sta_ui $worst] > 1.0 } {
  utl::error FLW 945 "a register's latency moved by [sta::time_sta_ui $worst] ps"
}

# The AXI inputs lost their budgets with cfg_clk.
set view_lib $handoff/dpin_adapter_$tag.lib
write_mode_view dpin_adapter_$tag $view_lib [derate_shifts core_clk core_clk]

# ----------------------------------------------------------------------------
# Shift arcs into the view
# ----------------------------------------------------------------------------

# Lines of a Liberty file, and the timing() groups of each pin as
# {related_pin first_line last_line}
proc liberty_pins { lib_file } {
  set channel [open $lib_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set pins {}
  set depth 0
  set pin ""
  set group_start -1
  set related ""
  set index 0
  foreach line $lines {
    if { [regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name] } {
      set pin $name
      set pin_depth $depth
      dict set pins $pin start $index
      dict set pins $pin groups {}
      dict set pins $pin clock 0
    } elseif { $pin ne "" && $group_start < 0 && [regexp {^\s*timing\(\)\s*\{} $line] } {
      set group_start $index
      set group_depth $depth
      set related ""
    } elseif { $group_start >= 0 && [regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> name] } {
      set related $name
    } elseif { $pin ne "" && $group_start < 0 && [regexp {^\s*clock\s*:\s*true\s*;} $line] } {
      dict set pins $pin clock 1
    }
    incr depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
    if { $group_start >= 0 && $depth == $group_depth } {
      set groups [dict get $pins $pin groups]
      lappend groups [list $related $group_start $index]
      dict set pins $pin groups $groups
      set group_start -1
    }
    if { $pin ne "" && $depth == $pin_depth } {
      dict set pins $pin end $index
      set pin ""
    }
    incr index
  }
  return [list $lines $pins]
}

# Every arc of the shift view must hang on scan_clk, and no arc of the
# functional view may. Each shift group then goes in ahead of the closing
# brace of its pin, and scan_clk is marked as a clock.
#
# The root multiplexers pass scan_clk only while test_mode is 1, so every
# shift arc is made conditional on it. A top in functional mode, which holds
# test_mode at 0, then launches nothing from the scan_clk pin.
lassign [liberty_pins $view_lib] view_lines view_pins
lassign [liberty_pins $shift_lib] shift_lines shift_pins
set inserts {}
set merged 0
dict for {pin shift} $shift_pins {
  if { ![dict exists $view_pins $pin] } {
    utl::error FLW 984 "pin $pin of the shift view is missing from the functional view"
  }
  foreach group [dict get $view_pins $pin groups] {
    if { [lindex $group 0] eq "scan_clk" || ($pin eq "scan_clk" && [lindex $group 0] eq "") } {
      utl::error FLW 985 "the functional view already has a scan_clk arc on $pin"
    }
  }
  set text {}
  if { [dict get $shift clock] && ![dict get $view_pins $pin clock] } {
    lappend text "      clock : true;"
  }
  foreach group [dict get $shift groups] {
    lassign $group related first last
    if { $related ne "scan_clk" && !($pin eq "scan_clk" && $related eq "") } {
      utl::error FLW 986 "the shift view has an arc from '$related' on $pin"
    }
    foreach line [lrange $shift_lines $first $last] {
      lappend text $line
      if { [regexp {^(\s*)related_pin\s*:} $line -> indent] } {
        lappend text "${indent}when : \"test_mode\";" "${indent}sdf_cond : \"test_mode == 1'b1\";"
      } elseif { [regexp {^\s*(when|sdf_cond)\s*:} $line] } {
        utl::error FLW 988 "the shift view already has a condition on $pin"
      }
    }
    incr merged
  }
  if { [llength $text] > 0 } {
    dict set inserts [dict get $view_pins $pin end] $text
  }
}

set out {}
set index 0
foreach line $view_lines {
  if { [dict exists $inserts $index] } {
    lappend out {*}[dict get $inserts $index]
  }
  lappend out $line
  incr index
}
set channel [open $view_lib w]
puts -nonewline $channel [join $out "\n"]
close $channel

# Read back, every arc must be found where it was put.
lassign [liberty_pins $view_lib] merged_lines merged_pins
set found 0
dict for {pin merged_pin} $merged_pins {
  foreach group [dict get $merged_pin groups] {
    if { [lindex $group 0] eq "scan_clk" || ($pin eq "scan_clk" && [lindex $group 0] eq "") } {
      incr found
    }
  }
}
puts "views: $merged shift arcs merged on [dict size $inserts] pins, $found read back"
if { $merged == 0 || $found != $merged || ![dict get $merged_pins scan_clk clock] } {
  utl::error FLW 987 "the merged view holds $found of $merged shift arcs"
}
file delete $shift_lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if { $corner eq "slow" } {
  source $::env(DPIN_FLOW_DIR)/abstract_lef.tcl
  write_block_abstract $handoff/dpin_adapter.lef
}
puts "views: $corner done"
