# ============================================================================
# block_views.tcl : dpin_adapter abstract and timing view, one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner      $::env(CORNERS)
set block_odb   $::env(DPIN_VIEW_ODB)
set view_dir    $::env(DPIN_VIEW_DIR)
set block_name  dpin_adapter

if { [llength $corner] != 1 } {
  utl::error FLW 920 "views are written with exactly one corner loaded, got '$corner'"
}
file mkdir $view_dir
read_db $block_odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# From the clock tree on, the SDC propagates the clocks and anchors the port
# budgets to the built tree.
set stage [string index [file tail $block_odb] 0]
set ::clock_tree_built [expr {$stage >= 4}]

# write_timing_model adds an input's driving cell to every arc that starts at
# it, clock ports included, which would put about 25 ps into every
# clock-to-output and setup value. The block's SDC is read with its drivers
# kept on the data ports only.
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell { args } {
  set data_ports {}
  foreach port [all_inputs -no_clocks] {
    dict set data_ports [get_full_name $port] 1
  }
  set kept {}
  foreach port [lindex $args end] {
    if { [dict exists $data_ports [get_full_name $port]] } {
      lappend kept $port
    }
  }
  set_driving_cell_on_ports {*}[lrange $args 0 end-1] $kept
}

puts "block views: reading $::env(DPIN_VIEW_SDC)"
read_sdc $::env(DPIN_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# cfg_clk as a core_clk branch
# ----------------------------------------------------------------------------

# write_timing_model keeps only clocks that enter at a port, so the AXI pins,
# whose registers run on the divided cfg_clk, would get no arcs at all. The
# divider's output buffer is moved onto the divider's own clock net, in this
# session only, and cfg_clk is dropped. The cfg_clk registers then appear as
# core_clk registers, as the top's two-cycle AXI constraints expect. Their
# arcs lack the divider's clock-to-output, which flat timing covers.
set block   [ord::get_db_block]
set toggle  [$block findInst u_clock_reset/u_divider/u_toggle]
set buffer  [$block findInst u_clock_reset/u_divider/u_clock_buffer]
if { $toggle eq "NULL" || $buffer eq "NULL" } {
  utl::error FLW 922 "the divider's register or output buffer is missing"
}
delete_generated_clock [get_clocks cfg_clk]
set buffer_input [$buffer findITerm A]
$buffer setDoNotTouch 0
$buffer_input disconnect
$buffer_input connect [[$toggle findITerm CLK] getNet]
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set spef [file join [file dirname $block_odb] 6_final.spef]
if { $stage >= 6 && [file exists $spef] } {
  read_spef $spef
  set parasitics "routed, $spef"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# The model carries the insertion delay inside the block, and the top adds
# its own source latency.
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set lib_file [file join $view_dir ${block_name}_${corner}.lib]
write_timing_model -library_name ${block_name}_${corner} -cell_name $block_name $lib_file
puts "block views: $lib_file from [file tail $block_odb] ($parasitics)"

# The abstract does not depend on the corner, so the slow session writes it.
if { $corner eq "slow" } {
  set lef_file [file join $view_dir ${block_name}.lef]
  source [file join [file dirname [file normalize [info script]]] .. dpin_adapter abstract_lef.tcl]
  write_block_abstract $lef_file
  puts "block views: $lef_file"
}
