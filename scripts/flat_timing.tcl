# ============================================================================
# flat_timing.tcl : both levels flat in OpenSTA, one mode and corner
# ============================================================================

set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set block_netlist $::env(FLAT_BLOCK_NETLIST)
set top_spef    $::env(FLAT_TOP_SPEF)
set block_spef  $::env(FLAT_BLOCK_SPEF)
set sdc_file    $::env(FLAT_SDC)
set report_dir  $::env(FLAT_REPORTS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $block_netlist
read_verilog $top_netlist
link_design dpin_pair

foreach copy {u_adapter0 u_adapter1} {
  read_spef -path $copy $block_spef
}
read_spef $top_spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1

# The top's port budgets count from the mean clock arrival at the top's own
# registers. Flat, the copies' registers would join that mean, so the
# reference search of the sign-off helpers is told to pass them over.
proc skip_copy_registers {} {
  proc ::clock_arrival::latencies {{skip {}}} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
      if {[string match {u_adapter[01]/*} [sta::get_full_name $pin]]} continue
      if {[[[$pin instance] cell] name] in $skip} continue
      set vertex [lindex [$pin vertices] 0]
      set edge [active_edge $vertex]
      if {$edge eq ""} continue
      dict for {clock corners} [at_vertex $vertex $edge] { dict set found $clock $pin $corners }
    }
    return $found
  }
}
rename source source_file
proc source { args } {
  uplevel 1 [list source_file {*}$args]
  if { [string match */signoff/sdc.tcl [lindex $args end]] } {
    skip_copy_registers
  }
}

puts "flat timing: reading $sdc_file"
read_sdc $sdc_file

# Each copy's divided clock, as in the block's own SDC, so that the AXI paths
# meet the real cfg_clk registers. Both copies divide the shared core_clk.
if { $mode eq "func" } {
  foreach copy {u_adapter0 u_adapter1} prefix {a0 a1} {
    create_generated_clock -name ${prefix}_cfg_clk -source [get_ports core_clk] -divide_by 2 \
      [get_pins $copy/u_clock_reset/u_divider/u_clock_buffer/Y]
    set_clock_uncertainty -setup 57 [get_clocks ${prefix}_cfg_clk]
    set_clock_uncertainty -hold  8  [get_clocks ${prefix}_cfg_clk]
  }
  set_propagated_clock [all_clocks]

  # The block's crossing bounds and reset bounds, for each copy. At the top
  # they stand at the copies' pins, which are no endpoints flat.
  foreach copy {u_adapter0 u_adapter1} prefix {a0 a1} {
    set first_stages [get_pins $copy/u_rx_fifo/*/u_stage1/D]
    foreach clock [list ${prefix}_rx_clk core_clk] {
      set_max_delay 943 -ignore_clock_latency -from [get_clocks $clock] -to $first_stages
      set_false_path -hold -from [get_clocks $clock] -to $first_stages
    }
  }
}
set copy_inputs [get_ports {a*_cfg_rst_n a*_rx_rst_n}]

# With scan_en at 0 the copies' chain inputs are static, as in the block's
# SDC. The top's SDC gives them their arrival and bounds them at the copies'
# pins, which are no endpoints flat, so the bound moves to the ports.
if { $mode eq "func" } {
  set copy_inputs [concat $copy_inputs [get_ports {a*_scan_in[*]}]]
}

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which leaves every register behind the copies' regional gates unclocked in
# shift mode. The constant goes on the scan flops' SE pins instead, and the
# tester's scan_en gets an arrival like every other data input, so the gates'
# enable checks are timed as well.
if { $mode eq "shift" } {
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  set scan_reference [at_mean_arrival scan_clk]
  set_input_delay {*}$scan_reference -max 2000 [get_ports scan_en]
  set_input_delay {*}$scan_reference -min 0    [get_ports scan_en]
  puts "flat timing: scan_en held at 1 on [llength $scan_flops] scan flops, free at the clock gates"
}
set_max_delay 943 -ignore_clock_latency -from $copy_inputs
set_false_path -hold -from $copy_inputs

# The register files have only a typical view, as in the block's SDC.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

file mkdir $report_dir
set stem [file join $report_dir ${mode}_${corner}]

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $stem.hold.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $stem.check.rpt

set setup_wns [expr {min(0.0, [sta::worst_slack_cmd max])}]
set hold_wns  [expr {min(0.0, [sta::worst_slack_cmd min])}]
set setup_worst [sta::worst_slack_cmd max]
set hold_worst  [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns  [sta::total_negative_slack_cmd min]
set line [format "flat timing: %-5s %-4s setup worst %8.1f ps TNS %9.1f ps  hold worst %7.1f ps TNS %8.1f ps" \
  $mode $corner [sta::time_sta_ui $setup_worst] [sta::time_sta_ui $setup_tns] \
  [sta::time_sta_ui $hold_worst] [sta::time_sta_ui $hold_tns]]
puts $line

# AXI ports against the copies' cfg_clk registers. The worst path of each
# group is the first in its report.
if { $mode eq "func" } {
  set axi_inputs  [get_ports a*_axi_* -filter {direction == input}]
  set axi_outputs [get_ports a*_axi_* -filter {direction == output}]
  set axi_report $stem.axi.rpt
  file delete $axi_report
  foreach side {max min} check {setup hold} {
    foreach label {inputs outputs} direction {-from -to} ports [list $axi_inputs $axi_outputs] {
      set part $stem.axi_${label}_$check.rpt
      report_checks $direction $ports -path_delay $side -fields {slew cap} -digits 1 > $part
      set channel [open $part]
      set text [read $channel]
      close $channel
      set slack "none"
      regexp {\n\s*(-?[0-9.]+)\s+slack} $text -> slack
      set first_path [string range $text 0 [string first "slack" $text]]
      set clock [lindex [regexp -all -inline {clock (\S+) \((?:rise|fall) edge\)} $first_path] end]
      puts [format "flat timing: AXI %-7s %-5s worst slack %s ps, captured by %s" $label $check $slack $clock]
      set channel [open $axi_report a]
      puts $channel $text
      close $channel
      file delete $part
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failures {}
if { $setup_worst < 0 } {
  lappend failures "setup"
}
if { $hold_worst < 0 } {
  lappend failures "hold"
}
set channel [open $stem.check.rpt]
set unconstrained [regexp -all -line {^Warning:} [read $channel]]
close $channel
if { $unconstrained > 0 } {
  lappend failures "check_setup ($unconstrained warnings, see $stem.check.rpt)"
}
if { [llength $failures] > 0 } {
  puts "flat timing: $mode $corner FAIL [join $failures {, }]"
  exit 1
}
puts "flat timing: $mode $corner pass"
exit 0
