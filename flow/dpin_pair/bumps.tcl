# ============================================================================
# bumps.tcl : supply bump array as sign-off power sources
# ============================================================================

# Bumps stand in a checkerboard of VDD and VSS at DPIN_BUMP_PITCH in x and y,
# with columns on the M9 strap pairs. Each bump of DPIN_BUMP_PAD um feeds
# every strap of its net under it at five points spread over the pad's
# height, because M9 is thin and one point a bump overstates the drop. The
# lines printed go under [power] in signoff/dpin_pair.toml.
read_db $::env(DPIN_BUMP_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pitch $::env(DPIN_BUMP_PITCH)
set pad   $::env(DPIN_BUMP_PAD)
set core  [$block getCoreArea]

# Centre lines and extent of the M9 straps of each net
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] && [[$shape getTechLayer] getName] eq "M9" } {
        lappend straps($net_name) [list [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}] \
          [expr {double([$shape yMin]) / $dbu}] [expr {double([$shape yMax]) / $dbu}]]
      }
    }
  }
}
if { [llength $straps(VSS)] == 0 || [llength $straps(VDD)] == 0 } {
  utl::error FLW 960 "no M9 straps found"
}

# Columns start on the first strap pair, between its VSS and VDD straps.
set first_x 1e9
foreach strap $straps(VSS) {
  set first_x [expr {min($first_x, [lindex $strap 0] + 1.6)}]
}
set x1 [expr {double([$core xMax]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu + $pitch / 2.0}]
set y1 [expr {double([$core yMax]) / $dbu}]

set column 0
set count 0
for {set x $first_x} {$x < $x1} {set x [expr {$x + $pitch}]} {
  set row 0
  for {set y $y0} {$y < $y1} {set y [expr {$y + $pitch}]} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set fed 0
    foreach strap $straps($net_name) {
      lassign $strap strap_x strap_y0 strap_y1
      if { abs($strap_x - $x) <= $pad / 2.0 && $y >= $strap_y0 && $y <= $strap_y1 } {
        foreach step {-2 -1 0 1 2} {
          set point_y [expr {$y + $step * $pad / 5.0}]
          if { $point_y >= $strap_y0 && $point_y <= $strap_y1 } {
            lappend sources($net_name) [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          }
        }
        incr fed
      }
    }
    if { $fed == 0 } {
      utl::error FLW 961 [format "the %s bump at (%.1f, %.1f) has no strap under it" $net_name $x $y]
    }
    incr count
    incr row
  }
  incr column
}

puts "# $count bumps, pitch $pitch um, pad $pad um"
foreach net_name {VDD VSS} {
  puts "sources.$net_name = \[\n  [join $sources($net_name) ",\n  "]\n\]"
}
