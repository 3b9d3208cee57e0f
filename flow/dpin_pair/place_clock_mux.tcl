# ============================================================================
# place_clock_mux.tcl : fix the top's clock multiplexer in the channel
# ============================================================================

# Runs after the macro placer, which refuses fixed cells among the macros.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set x0    [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set y0    [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set copy0 [$block findInst u_adapter0]
set copy1 [$block findInst u_adapter1]
set channel_middle [expr {([[$copy1 getBBox] yMax] + [[$copy0 getBBox] yMin]) / 2.0 / $dbu}]
set clock_box [[$copy0 findITerm core_clk] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]

# The top's clock multiplexer stands fixed at the middle of the channel,
# between the copies' core_clk pins, where the trunk from the west port ends.
# Left free, global placement would pull it to the slices on the east edge.
# The cells stay sizable, because a dont_touch load stops the resizer from
# buffering scan_clk (RSZ-3006).
set row_y   [expr {$y0 + floor(($channel_middle - $y0) / 0.27) * 0.27}]
set row_orient ""
foreach row [$block getRows] {
  if { abs(double([lindex [$row getOrigin] 1]) / $dbu - $row_y) < 0.001 } {
    set row_orient [$row getOrient]
  }
}
if { $row_orient eq "" } {
  utl::error FLW 934 "no row at y $row_y in the channel"
}
foreach cell {u_select_inv u_mux} dx {-1.0 1.0} {
  set inst [$block findInst u_core_mux.$cell]
  if { $inst eq "NULL" } {
    utl::error FLW 935 "u_core_mux.$cell not found"
  }
  set site_x [expr {$x0 + round(($clock_x + $dx - $x0) / 0.054) * 0.054}]
  $inst setOrient $row_orient
  $inst setLocation [expr {round($site_x * $dbu)}] [expr {round($row_y * $dbu)}]
  $inst setPlacementStatus FIRM
}
