# ============================================================================
# fences.tcl : fences for the top's own registers
# ============================================================================

# Each group of the top's registers is held in a fence beside what it
# serves, so that core_clk and scan_en reach it over short wires. The fences
# are made here, ahead of global placement, because the scan swap after the
# floorplan creates the flops anew.
# The detailed placer keeps every other cell out of a region, inclusive or
# not, so the fences are kept small. A hold buffer inserted deep inside a
# fence of the full strip width could not be legalized (DPL-0036).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set x1    [expr {double([$core xMax]) / $dbu}]

set copy0 [$block findInst u_adapter0]
set copy1 [$block findInst u_adapter1]
set north_box [$copy0 getBBox]
set south_box [$copy1 getBBox]
set copy_east      [expr {double([$north_box xMax]) / $dbu}]
set channel_bottom [expr {double([$south_box yMax]) / $dbu}]
set channel_top    [expr {double([$north_box yMin]) / $dbu}]

proc register_fence { name box pattern } {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  if { $region eq "NULL" } {
    utl::error FLW 936 "fence $name exists already"
  }
  $region setRegionType INCLUSIVE

  # Edges on the site and row grid, or the placer leaves flops astride them
  set core [$block getCoreArea]
  set origin_x [expr {double([$core xMin]) / $dbu}]
  set origin_y [expr {double([$core yMin]) / $dbu}]
  lassign $box fence_x0 fence_y0 fence_x1 fence_y1
  set fence_x0 [expr {$origin_x + ceil(($fence_x0 - $origin_x) / 0.054 - 1e-6) * 0.054}]
  set fence_x1 [expr {$origin_x + floor(($fence_x1 - $origin_x) / 0.054 + 1e-6) * 0.054}]
  set fence_y0 [expr {$origin_y + ceil(($fence_y0 - $origin_y) / 0.27 - 1e-6) * 0.27}]
  set fence_y1 [expr {$origin_y + floor(($fence_y1 - $origin_y) / 0.27 + 1e-6) * 0.27}]
  odb::dbBox_create $region [expr {round($fence_x0 * $dbu)}] [expr {round($fence_y0 * $dbu)}] \
                            [expr {round($fence_x1 * $dbu)}] [expr {round($fence_y1 * $dbu)}]
  set group   [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      $group addInst $inst
      incr members
    }
  }
  if { $members == 0 } {
    utl::error FLW 937 "fence $name: no instance matches $pattern"
  }
  puts [format "fences: %-10s %3d cells in %.3f %.3f %.3f %.3f" \
    $name $members $fence_x0 $fence_y0 $fence_x1 $fence_y1]
}

proc pin_span { inst pattern } {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set low  ""
  set high ""
  foreach iterm [$inst getITerms] {
    if { ![string match $pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set box   [$iterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if { $low eq "" || $pin_y < $low } { set low $pin_y }
    if { $high eq "" || $pin_y > $high } { set high $pin_y }
  }
  if { $low eq "" } {
    utl::error FLW 938 "[$inst getName] has no connected pin $pattern"
  }
  return [list $low $high]
}

# ----------------------------------------------------------------------------
# cfg_phase registers
# ----------------------------------------------------------------------------

# The cfg_phase register of each copy stands just beyond the outer end of
# that copy's transport slice. Its pin and port are on the copy's outer
# edge, about 100 um to the west and 40 um further out, and that one data
# bit is buffered along the strip. At the outer corner the tree builder gave
# both cfg_phase registers one leaf with the reset synchronizer, 230 um of
# wire and 123 ps of slew at TT. Beside the slice they join its leaves.
# The slices themselves are not fenced. Held in the east strip, their own
# logic went to the lanes beside the fence, and the routed in_ready trees
# broke the slew limit at 85 pins.
set phase_x0 [expr {$copy_east + 3.5}]
set phase_x1 [expr {$x1 - 2.0}]
foreach copy {0 1} inst [list $copy0 $copy1] {
  lassign [pin_span $inst pkt_*] pin_low pin_high
  if { $copy == 0 } {
    set phase_box [list $phase_x0 [expr {$pin_high + 2.0}] $phase_x1 [expr {$pin_high + 6.0}]]
  } else {
    set phase_box [list $phase_x0 [expr {$pin_low - 6.0}] $phase_x1 [expr {$pin_low - 2.0}]]
  }
  register_fence cfg_phase$copy $phase_box "a${copy}_cfg_phase*"
}

# ----------------------------------------------------------------------------
# Reset synchronizer
# ----------------------------------------------------------------------------

# East end of the channel, between the two slices that it resets
set channel_middle [expr {($channel_bottom + $channel_top) / 2.0}]
register_fence reset_sync [list [expr {$copy_east - 6.0}] [expr {$channel_middle - 2.0}] \
                                $copy_east [expr {$channel_middle + 2.0}]] "u_core_reset_sync.*"
