# ============================================================================
# floorplan.tcl : copies and pins of dpin_pair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc microns { value } {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up { value pitch } {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
set x1 [microns [$core xMax]]
set y1 [microns [$core yMax]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

set copy0 [$block findInst u_adapter0]
set copy1 [$block findInst u_adapter1]
if { $copy0 eq "NULL" || $copy1 eq "NULL" } {
  utl::error FLW 930 "u_adapter0 or u_adapter1 not found"
}
set master [$copy0 getMaster]
set block_width  [microns [$master getWidth]]
set block_height [microns [$master getHeight]]

# The block's edge pins sit on its own M4 and M5 tracks, 0.012 um above a
# multiple of the 0.048 um pitch. Both copies start on a multiple of the pitch
# in x. The mirrored copy turns its pins upside down, so its origin is moved
# until its top edge is back on the pitch as well.
set copy_x  [snap_up [expr {$x0 + $::env(DPIN_WEST_STRIP)}] 0.048]
set south_y [snap_up [expr {$y0 + $::env(DPIN_NS_STRIP)}] 0.048]
set south_y [expr {$south_y + fmod(0.024 - fmod($block_height, 0.048) + 0.048, 0.048)}]
set north_y [snap_up [expr {$south_y + $block_height + $::env(DPIN_CHANNEL)}] 0.048]
if { $north_y + $block_height > $y1 - 1.0 || $copy_x + $block_width > $x1 - 1.0 } {
  utl::error FLW 931 "the copies do not fit the core"
}

place_macro -macro_name u_adapter0 -location [list $copy_x $north_y] -orientation R0 -exact
place_macro -macro_name u_adapter1 -location [list $copy_x $south_y] -orientation MX -exact
$copy0 setPlacementStatus FIRM
$copy1 setPlacementStatus FIRM

set channel_bottom [expr {$south_y + $block_height}]
set channel_top    $north_y
set channel_middle [expr {($channel_bottom + $channel_top) / 2.0}]
puts [format "floorplan: core %.3f x %.3f um, copies %.3f x %.3f um at x %.3f" \
  [expr {$x1 - $x0}] [expr {$y1 - $y0}] $block_width $block_height $copy_x]
puts [format "floorplan: u_adapter0 R0 y %.3f, u_adapter1 MX y %.3f, channel %.3f .. %.3f" \
  $north_y $south_y $channel_bottom $channel_top]

# ----------------------------------------------------------------------------
# Pins beside their copy's pins
# ----------------------------------------------------------------------------

# A top port aN_NAME faces pin NAME of copy N on the same edge, at the same
# track. Horizontal pins are on M4 and vertical ones on M5, as in the block.
proc copy_pin_centre { inst pin_name } {
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" } {
    return ""
  }
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set copy_west  $copy_x
set copy_east  [expr {$copy_x + $block_width}]
set placed     0
set channel_ports {}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![regexp {^a([01])_(.*)$} $name -> copy pin_name] } {
    lappend channel_ports $name
    continue
  }
  set inst [expr {$copy ? $copy1 : $copy0}]
  set centre [copy_pin_centre $inst $pin_name]
  if { $centre eq "" } {
    utl::error FLW 932 "$name has no pin $pin_name on [$inst getName]"
  }
  lassign $centre pin_x pin_y

  # The copies' south-edge pins face the channel. Their scan ports leave on
  # the east edge there, beside the top's own chains.
  if { abs($pin_x - $copy_west) < 0.5 } {
    place_pin -pin_name $name -layer M4 -location [list 0 $pin_y] -force_to_die_boundary
  } elseif { abs($pin_x - $copy_east) < 0.5 } {
    place_pin -pin_name $name -layer M4 -location [list $die_x1 $pin_y] -force_to_die_boundary
  } elseif { $pin_y > $channel_top + 1.0 || ($copy == 1 && $pin_y < $channel_bottom - 1.0) } {
    set edge_y [expr {$copy ? 0 : $die_y1}]
    place_pin -pin_name $name -layer M5 -location [list $pin_x $edge_y] -force_to_die_boundary
  } else {
    lappend channel_ports $name
    continue
  }
  incr placed
}

# Clock, reset and test ports enter on the west edge at the channel, with
# core_clk at its middle. Scan chain ports leave on the east edge there.
set west_ports {}
set east_ports {}
foreach name [lsort -dictionary $channel_ports] {
  if { [regexp {scan_(in|out)} $name] } {
    lappend east_ports $name
  } else {
    lappend west_ports $name
  }
}
set west_ports [concat core_clk [lsearch -all -inline -not -exact $west_ports core_clk]]

set pitch  0.144
set centre [expr {[snap_up $channel_middle 0.048] + 0.012}]
set offset 0
foreach name $west_ports {
  set step [expr {($offset + 1) / 2}]
  set pin_y [expr {$centre + ($offset % 2 ? -1 : 1) * $step * $pitch}]
  place_pin -pin_name $name -layer M4 -location [list 0 $pin_y] -force_to_die_boundary
  incr offset
  incr placed
}
set first_y [expr {$centre - ([llength $east_ports] / 2) * $pitch}]
if { $first_y < $channel_bottom + 0.5 } {
  utl::error FLW 933 "[llength $east_ports] scan ports do not fit the channel"
}
foreach name $east_ports {
  place_pin -pin_name $name -layer M4 -location [list $die_x1 $first_y] -force_to_die_boundary
  set first_y [expr {$first_y + $pitch}]
  incr placed
}
puts "floorplan: $placed pins placed"
