# ============================================================================
# abstract_lef.tcl : block abstract with its M9 supply pins open
# ============================================================================

# The block has nothing on M9 but its supply pins, so the bloated M9
# obstruction is dropped. The top's M9 straps then run over the pins and
# join them.
proc write_block_abstract { lef_file } {
  write_abstract_lef -bloat_occupied_layers $lef_file

  set channel [open $lef_file]
  set text [read $channel]
  close $channel
  set obstruction_start [string first "  OBS" $text]
  set head [string range $text 0 [expr {$obstruction_start - 1}]]
  set tail [string range $text $obstruction_start end]
  if { ![regsub {\n    LAYER M9 ;\n( +RECT [^\n]*\n)+} $tail "\n" tail] } {
    utl::error FLW 946 "no M9 obstruction found in $lef_file"
  }
  set channel [open $lef_file w]
  puts -nonewline $channel $head$tail
  close $channel
}
