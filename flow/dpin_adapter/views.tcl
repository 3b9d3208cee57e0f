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

# write_timing_model counts a clock port's driving cell into every arc, so
# the drivers are kept on the data inputs only.
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell { args } {
  set data_inputs {}
  foreach port [lindex $args end] {
    if { [get_full_name $port] ni {core_clk rx_clk scan_clk} } {
      lappend data_inputs $port
    }
  }
  set_driving_cell_on_ports {*}[lrange $args 0 end-1] $data_inputs
}

set ::clock_tree_built 1
read_sdc $::env(DPIN_SDC_FILE)
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef

set tag [dict get {slow ss typ tt fast ff} $corner]
write_timing_model -library_name dpin_adapter_$tag -cell_name dpin_adapter \
  $handoff/dpin_adapter_$tag.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $handoff/dpin_adapter.lef
}
puts "views: $corner done"
