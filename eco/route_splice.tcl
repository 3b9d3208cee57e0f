# ============================================================================
# route_splice.tcl : scratch wiring of the changed nets, then fill
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(DPIN_ECO_INPUT)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc layer { name } {
  set layer [$::tech findLayer $name]
  if { $layer eq "NULL" } {
    utl::error FLW 945 "no layer $name"
  }
  return $layer
}

# ----------------------------------------------------------------------------
# Encode
# ----------------------------------------------------------------------------

# The scratch DEF holds the routed nets as regular wiring and every other
# signal net as special wiring. Each routed net's paths are encoded as the
# DEF reader would: a path per layer statement, its points, then a via or
# a patch.
set channel [open $::env(DPIN_ECO_NETS)]
set routed [split [string trim [read $channel]] "\n"]
close $channel
set channel [open $::env(DPIN_ECO_WIRES)]
set text [read $channel]
close $channel
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if { $start < 0 || $end < 0 } {
  utl::error FLW 945 "no NETS section in $::env(DPIN_ECO_WIRES)"
}

proc encode { net tokens } {
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set index 0
  set count [llength $tokens]
  set x 0
  set y 0
  while { $index < $count } {
    set token [lindex $tokens $index]
    switch -- $token {
      ROUTED - NEW {
        $encoder newPath [layer [lindex $tokens [expr {$index + 1}]]] ROUTED
        incr index 2
      }
      ( {
        set close [lsearch -start $index $tokens )]
        set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
        if { [lindex $values 0] ne "*" } { set x [lindex $values 0] }
        if { [lindex $values 1] ne "*" } { set y [lindex $values 1] }
        if { [llength $values] == 3 } {
          $encoder addPoint $x $y [lindex $values 2]
        } else {
          $encoder addPoint $x $y
        }
        set index [expr {$close + 1}]
      }
      RECT {
        lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
        incr index 7
      }
      default {
        set via [[ord::get_db_block] findVia $token]
        if { $via ne "NULL" } {
          $encoder addVia $via
        } elseif { [$::tech findVia $token] ne "NULL" } {
          $encoder addTechVia [$::tech findVia $token]
        } else {
          utl::error FLW 949 "unreadable token '$token' in the wiring of [$net getName]"
        }
        incr index
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

set spliced 0
foreach statement [split [string range $text $start $end] ";"] {
  set statement [string trim $statement]
  if { ![regexp {^-\s+(\S+)} $statement -> name] || [lsearch -exact $routed $name] < 0 } {
    continue
  }
  set wiring [string first "+ ROUTED" $statement]
  if { $wiring < 0 } {
    utl::error FLW 946 "net $name has no wiring in the scratch DEF"
  }
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getWire] ne "NULL" } {
    utl::error FLW 947 "net $name is not an open net of the block"
  }
  encode $net [regexp -all -inline {\S+} [string range $statement [expr {$wiring + 2}] end]]
  incr spliced
}
if { $spliced != [llength $routed] } {
  utl::error FLW 948 "[llength $routed] nets were routed, $spliced spliced"
}
puts "route splice: wiring of $spliced nets spliced"

foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
       && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
    utl::error FLW 944 "net [$net getName] has no wires after the splice"
  }
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(DPIN_ECO_OUTPUT)
puts "route splice: done"
