# ============================================================================
# views.tcl : hand-off Liberty and abstract, one corner a session
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 940 "a view is written with exactly one corner loaded, got '$corner'"
}
set handoff $::env(DPIN_HANDOFF)
file mkdir $handoff

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# write_timing_model counts a port's driving cell into every arc from that
# port. The top's own input buffer drives each pin and is timed there, so no
# port gets a driver here, data ports included.
proc set_driving_cell { args } {}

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
# that the derated delay matches.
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

# ----------------------------------------------------------------------------
# Derates in the check values
# ----------------------------------------------------------------------------

# write_timing_model ignores the SDC's derates. The top derates the views'
# delay arcs itself but not their setup and hold values, which therefore
# gave the AXI inputs up to 18 ps too much hold at FF (run full-8). Each
# input's check values are moved by the slack that the derates cost that
# input here.
proc input_slacks {} {
  set slacks {}
  foreach port [get_ports -filter "direction == input"] {
    foreach property {slack_min_rise slack_min_fall slack_max_rise slack_max_fall} {
      dict set slacks [get_full_name $port] $property [get_property $port $property]
    }
  }
  return $slacks
}

# The AXI inputs lost their budgets with cfg_clk, so they are timed from
# the core_clk edge here, for the shifts only.
set unbudgeted {}
foreach port [get_ports -filter "direction == input"] {
  if { abs([get_property $port slack_min]) > 1e9 && [get_full_name $port] ne "core_clk" } {
    lappend unbudgeted $port
  }
}
set_input_delay 0 -clock core_clk $unbudgeted
set derated_slacks [input_slacks]
unset_timing_derate
set plain_slacks [input_slacks]
unset_input_delay -clock core_clk $unbudgeted
puts "views: [llength $unbudgeted] inputs timed from core_clk for the derates: [lsort [lmap port $unbudgeted {get_full_name $port}]]"

set check_shifts {}
dict for {port properties} $plain_slacks {
  dict for {property plain} $properties {
    set derated [dict get $derated_slacks $port $property]
    # An unconstrained input reads INF both times and keeps its values.
    if { [string is double -strict $plain] && [string is double -strict $derated]
         && abs($plain) < 1e9 && abs($derated) < 1e9 } {
      dict set check_shifts $port $property [expr { $plain - $derated }]
    }
  }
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

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set tag [dict get {slow ss typ tt fast ff} $corner]
write_timing_model -library_name dpin_adapter_$tag -cell_name dpin_adapter \
  $handoff/dpin_adapter_$tag.lib
lassign [shift_check_values $handoff/dpin_adapter_$tag.lib $check_shifts] moved largest
puts [format "views: %d check tables moved for the derates, by up to %.1f ps" $moved $largest]
if { $moved == 0 } {
  utl::error FLW 946 "no check table of the view was moved for the derates"
}
if { $corner eq "slow" } {
  source $::env(DPIN_FLOW_DIR)/abstract_lef.tcl
  write_block_abstract $handoff/dpin_adapter.lef
}
puts "views: $corner done"
