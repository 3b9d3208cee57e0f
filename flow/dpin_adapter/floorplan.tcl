# ============================================================================
# floorplan.tcl : macros and pins of dpin_adapter
# ============================================================================

# The outline is set in config.mk from the frozen netlist: 6,394 um2 of
# cells and 3,933 um2 of macros at 52% give a core of 199.8 by 99.6 um.
# Every size below is taken from the core box.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set x0    [expr {double([$core xMin]) / $dbu}]
set y0    [expr {double([$core yMin]) / $dbu}]
set x1    [expr {double([$core xMax]) / $dbu}]
set y1    [expr {double([$core yMax]) / $dbu}]
set width  [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
set middle_y [expr {($y0 + $y1) / 2.0}]
puts [format "floorplan: core %.2f x %.2f um at (%.2f, %.2f)" $width $height $x0 $y0]

# Names from the netlist may be escaped and use '/' or '.' between levels.
proc plain_name { name } {
  return [string map {\\ "" / .} $name]
}

proc um { value } {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Regions, west to east
# ----------------------------------------------------------------------------

# Ingress takes the west 30%, the streams the middle 45% as quadrants, and
# egress the east 25%.
set ingress_east [expr {$x0 + 0.30 * $width}]
set egress_west  [expr {$x0 + 0.75 * $width}]
set stream_split [expr {($ingress_east + $egress_west) / 2.0}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Every macro pin is on the west edge in R0 (M4). A facing pair is an MY macro
# beside an R0 macro with a 10 um channel between them, so both pin edges face
# the channel: 2 x 8.36 + 10 = 26.7 um. After the 1 um row halos the channel
# has 8 um of rows. The hold buffers need about five per input (80 inputs x 5
# x 0.09 um2 = 35 um2 per macro, a strip of 1.3 um along a 28 um edge), so the
# two macros take 2.6 um of it and the logic that drives the pins the rest.
# A partial blockage over the channel was dropped, because the legalizer then
# counts the channel's end caps as outside the rows (DPL-0004).
set channel 10.0

# M4 pins sit on the 0.048 um track pitch only if the macro's origin does,
# and x follows the 0.054 um site.
proc snap { value pitch direction } {
  set steps [expr {$value / $pitch}]
  if { $direction eq "up" } {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {$steps * $pitch}]
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set macros [plain_name [$inst getName]] $inst
  }
}

proc find_macro { macros master pattern } {
  dict for {name inst} $macros {
    if { [[$inst getMaster] getName] eq $master && [regexp $pattern $name] } {
      return $inst
    }
  }
  return ""
}

# A pair centred on centre_x, flush with the north or south core edge
proc place_pair { west east centre_x edge core channel } {
  lassign $core x0 y0 x1 y1
  set macro_width  [expr {double([[$west getMaster] getWidth]) / [um 1]}]
  set macro_height [expr {double([[$west getMaster] getHeight]) / [um 1]}]
  set pair_width [expr {2.0 * $macro_width + $channel}]

  # A macro stands flush with the core edge or at least 14 um from it, so a
  # pair near the west or east edge is moved inwards to that distance, with
  # 0.2 um for the snapping to sites.
  set pair_west [expr {$centre_x - $pair_width / 2.0}]
  set pair_west [expr {max($pair_west, $x0 + 14.0)}]
  set pair_west [expr {min($pair_west, $x1 - 14.2 - $pair_width)}]
  set pair_west [expr {$x0 + [snap [expr {$pair_west - $x0}] 0.054 up]}]
  if { $edge eq "north" } {
    set y [snap [expr {$y1 - $macro_height}] 0.048 down]
  } else {
    set y [snap $y0 0.048 up]
  }
  set east_x [expr {$pair_west + $macro_width + $channel}]
  set east_x [expr {$x0 + [snap [expr {$east_x - $x0}] 0.054 up]}]
  place_macro -macro_name [$west getName] -location [list $pair_west $y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0 -exact
  $west setPlacementStatus LOCKED
  $east setPlacementStatus LOCKED

  puts [format "floorplan: pair %-40s %-40s x %.3f .. %.3f  y %.3f  %s" \
    [plain_name [$west getName]] [plain_name [$east getName]] \
    $pair_west [expr {$east_x + $macro_width}] $y $edge]
  return [list $pair_west [expr {$east_x + $macro_width}]]
}

set core_box [list $x0 $y0 $x1 $y1]

# FIFO, lanes 0 and 1 north, lanes 2 and 3 south
set fifo_x [expr {$x0 + 0.15 * $width}]
set pairs {}
foreach {west east edge} {0 1 north 2 3 south} {
  set west_macro [find_macro $macros fakeregfile_64x64 "u_rx_fifo\\.g_lane\\\[$west\\\]\\."]
  set east_macro [find_macro $macros fakeregfile_64x64 "u_rx_fifo\\.g_lane\\\[$east\\\]\\."]
  if { $west_macro eq "" || $east_macro eq "" } {
    utl::error FLW 901 "FIFO macros of lanes $west and $east not found"
  }
  place_pair $west_macro $east_macro $fifo_x $edge $core_box $channel
}

# Stream buffers: streams 0 and 1 north, 2 and 3 south, each pair centred in
# its quadrant
set stream_span [expr {$stream_split - $ingress_east}]
set stream_pairs {}
for {set stream 0} {$stream < 4} {incr stream} {
  set west_macro [find_macro $macros fakeregfile_64x64 "g_stream\\\[$stream\\\]\\.u_stream_buffer\\.g_half\\\[0\\\]"]
  set east_macro [find_macro $macros fakeregfile_64x64 "g_stream\\\[$stream\\\]\\.u_stream_buffer\\.g_half\\\[1\\\]"]
  if { $west_macro eq "" && $east_macro eq "" } {
    continue
  }
  set centre_x [expr {$ingress_east + (($stream % 2) + 0.5) * $stream_span}]
  set edge [expr {$stream < 2 ? "north" : "south"}]
  dict set stream_pairs $stream [place_pair $west_macro $east_macro $centre_x $edge $core_box $channel]
}

# Packet buffer, banks 0 and 1 north, 2 and 3 south
set packet_x [expr {$x0 + 0.875 * $width}]
foreach {west east edge} {0 1 north 2 3 south} {
  set west_macro [find_macro $macros fakeregfile_128x64 "u_packet_buffer\\.g_bank\\\[$west\\\]\\."]
  set east_macro [find_macro $macros fakeregfile_128x64 "u_packet_buffer\\.g_bank\\\[$east\\\]\\."]
  if { $west_macro eq "" || $east_macro eq "" } {
    utl::error FLW 902 "packet buffer macros of banks $west and $east not found"
  }
  place_pair $west_macro $east_macro $packet_x $edge $core_box $channel
}

set unplaced 0
dict for {name inst} $macros {
  if { [$inst getPlacementStatus] ne "LOCKED" } {
    puts "floorplan: macro $name was not placed"
    incr unplaced
  }
}
if { $unplaced > 0 } {
  utl::error FLW 903 "$unplaced macros were not matched by name"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edges take horizontal pins on M4 and vertical ones on M5. The clock pins
# are fixed at the middle of their edges, the rest are grouped in ranges and
# placed by the flow's pin placer once the cells have a place.
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set die_middle_x [snap [expr {($die_x0 + $die_x1) / 2.0}] 0.048 down]
set die_middle_y [snap [expr {($die_y0 + $die_y1) / 2.0}] 0.048 down]

proc port_names { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Bus bits in index order
proc bus_bits { name first last } {
  set bits {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend bits "$name\[$index\]"
  }
  return $bits
}

place_pin -pin_name rx_clk -layer M4 -location [list $die_x0 $die_middle_y] -force_to_die_boundary
place_pin -pin_name core_clk -layer M5 -location [list $die_middle_x $die_y0] -force_to_die_boundary

# West: lane 0 at the top, lane 3 at the bottom, rx_valid and rx_rst_n next
# to rx_clk
set lane_span [expr {($height / 2.0 - 6.0) / 2.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  if { $lane < 2 } {
    set top [expr {$y1 - $lane * $lane_span}]
  } else {
    set top [expr {$middle_y - 6.0 - ($lane - 2) * $lane_span}]
  }
  set bottom [expr {$top - $lane_span + 0.5}]
  set bits [lreverse [bus_bits rx_data [expr {66 * $lane}] [expr {66 * $lane + 65}]]]
  set_io_pin_constraint -pin_names $bits -region [format "left:%.3f-%.3f" $bottom $top] -group -order
}
set_io_pin_constraint -pin_names {rx_valid rx_rst_n} \
  -region [format "left:%.3f-%.3f" [expr {$middle_y - 5.0}] [expr {$middle_y + 5.0}]]

# North: AXI, cfg_rst_n and status between the stream 0 and 1 pairs
set north_west [expr {[lindex [dict get $stream_pairs 0] 1] + 1.0}]
set north_east [expr {[dict exists $stream_pairs 1] ? [lindex [dict get $stream_pairs 1] 0] - 1.0 : $egress_west}]
set_io_pin_constraint -pin_names [port_names {axi_* cfg_rst_n cfg_phase status_*}] \
  -region [format "top:%.3f-%.3f" $north_west $north_east]

# South: reset, test and scan ports between the stream 2 and 3 pairs
set south_west [expr {[dict exists $stream_pairs 2] ? [lindex [dict get $stream_pairs 2] 1] + 1.0 : $ingress_east}]
set south_east [expr {[dict exists $stream_pairs 3] ? [lindex [dict get $stream_pairs 3] 0] - 1.0 : $egress_west}]
set_io_pin_constraint -pin_names [port_names {core_rst_n scan_clk scan_en test_mode scan_in* scan_out*}] \
  -region [format "bottom:%.3f-%.3f" $south_west $south_east]

# East: the transport port
set_io_pin_constraint -pin_names [port_names {pkt_*}] -region [format "right:%.3f-%.3f" $y0 $y1]
