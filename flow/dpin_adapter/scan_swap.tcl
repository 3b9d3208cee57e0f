# ============================================================================
# scan_swap.tcl : replace flip-flops by SDFH scan flops
# ============================================================================

# The kit's scan_replace crashes, and swapMaster refuses a master with more
# pins, so each flop is rebuilt under its own name with the same nets. SE and
# SI go to scan_en until scan_stitch.tcl links the chains after global
# placement.
set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped {}
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![string match {DFF*} $master_name] } {
    continue
  }
  set name [$inst getName]
  set plain [string map {\\ "" / .} $name]

  # The divider is part of the clock network. Flops with an asynchronous
  # clear or set (reset synchronizers, port enables) have no scan twin.
  if { [string match {*u_clock_reset.u_divider.*} $plain]
       || ![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt] } {
    dict lappend kept $master_name $plain
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set frozen [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $scan_enable
  $scan_inst setDoNotTouch $frozen
  dict incr swapped "$master_name -> [$scan_master getName]"
}

dict for {change count} $swapped {
  puts [format "scan swap  %-48s %6d" $change $count]
}
dict for {master names} $kept {
  foreach name $names {
    puts [format "scan keep  %-28s %s" $master $name]
  }
}

# Destroying a flop drops its pins from every SDC exception that names them,
# and write_sdc then writes such an exception without its -to list (a
# set_max_delay from all of core_clk). The stage therefore hands on the SDC
# that synthesis wrote before the swap, and the next stage reads it against
# the scan netlist, where the swapped flops keep their names.
proc orfs_write_sdc { output_file } {
  file copy -force $::env(RESULTS_DIR)/1_synth.sdc $output_file
}
