# ============================================================================
# keep_kit_cells.tcl : freeze the clock cells instantiated by the RTL
# ============================================================================

# The root multiplexers and the divider's output buffer are kit cells placed
# by hand. The buffer carries the cfg_clk definition, and timing-driven
# placement would otherwise remove it with the other buffers. Flops and clock
# gates stay free, because a dont_touch load stops the resizer from buffering
# scan_en.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ "" / .} [$inst getName]]
  if { [regexp {^u_clock_reset\.(u_(core|rx|cfg)_mux\.[^.$]+|u_divider\.u_clock_buffer)$} $name] } {
    $inst setDoNotTouch 1
    puts [format "kit cell kept  %-28s %s" [[$inst getMaster] getName] $name]
    incr kept
  }
}
if { $kept == 0 } {
  utl::error FLW 900 "no clock multiplexer or divider buffer found under u_clock_reset"
}
