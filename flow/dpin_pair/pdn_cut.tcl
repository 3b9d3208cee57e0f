# ============================================================================
# pdn_cut.tcl : return the copies and clear the grid over them
# ============================================================================

# pdn.tcl moved the copies out of the die, so that pdngen drew the M9 straps
# straight across them. Back in place, every grid shape below M9 and every via
# over a copy is cut away, 1 um clear of its edge. What stays over a copy is
# M9 alone, lying on the copy's own supply pins.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set margin [expr {round(1.0 * $dbu)}]

set keep_outs {}
foreach name {u_adapter0 u_adapter1} {
  set inst [$block findInst $name]
  $inst setPlacementStatus PLACED
  $inst setLocation {*}[dict get $::dpin_copy_origins $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc overlaps { shape area } {
  lassign $area ax0 ay0 ax1 ay1
  return [expr {[$shape xMin] < $ax1 && [$shape xMax] > $ax0 && [$shape yMin] < $ay1 && [$shape yMax] > $ay0}]
}

# Parts of a strap outside one keep-out, cut along the strap's length
proc outside { box area } {
  lassign $box x0 y0 x1 y1
  lassign $area ax0 ay0 ax1 ay1
  if { $x0 >= $ax1 || $x1 <= $ax0 || $y0 >= $ay1 || $y1 <= $ay0 } {
    return [list $box]
  }
  set parts {}
  if { $x1 - $x0 >= $y1 - $y0 } {
    if { $x0 < $ax0 } { lappend parts [list $x0 $y0 $ax0 $y1] }
    if { $x1 > $ax1 } { lappend parts [list $ax1 $y0 $x1 $y1] }
  } else {
    if { $y0 < $ay0 } { lappend parts [list $x0 $y0 $x1 $ay0] }
    if { $y1 > $ay1 } { lappend parts [list $x0 $ay1 $x1 $y1] }
  }
  return $parts
}

set cut 0
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      set hit 0
      foreach area $keep_outs {
        if { [overlaps $shape $area] } {
          set hit 1
        }
      }
      if { !$hit } {
        continue
      }
      if { [$shape isVia] } {
        odb::dbSBox_destroy $shape
        incr removed
        continue
      }
      set layer [$shape getTechLayer]
      if { [$layer getName] eq "M9" } {
        continue
      }
      set parts [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      foreach area $keep_outs {
        set next {}
        foreach part $parts {
          lappend next {*}[outside $part $area]
        }
        set parts $next
      }
      set type [$shape getWireShapeType]
      odb::dbSBox_destroy $shape
      foreach part $parts {
        odb::dbSBox_create $swire $layer {*}$part $type
      }
      incr cut
    }
  }
}
puts "pdn: $cut straps cut and $removed vias removed over the copies"
