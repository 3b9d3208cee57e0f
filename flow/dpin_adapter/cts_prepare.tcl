# ============================================================================
# cts_prepare.tcl : spine placement and detached clock pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set spine_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc plain_name { name } {
  return [string map {\\ "" / .} $name]
}

proc find_instance { pattern } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp $pattern [plain_name [$inst getName]]] } {
      return $inst
    }
  }
  utl::error FLW 920 "no instance matches $pattern"
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Every cell placed here is held FIRM through the tree builder, which would
# otherwise pull each clock driver towards its sinks. cts_finish.tcl
# releases them.
set ::held_clock_cells {}

proc move_to { inst x y } {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::held_clock_cells $inst
}

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# The flow SDC holds scan_en and test_mode by case analysis, so placement
# left them unbuffered (scan_en drives 6,400 SE pins), and both still switch
# on the tester. Their case analysis is lifted while repair_design builds
# their buffer trees, and set again.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports

# scan_clk gets its port buffer here. It is no clock in this mode, so
# placement's port buffering passed it by and left the three root
# multiplexers on its pin.
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets scan_clk] \
  -buffer_name scan_clk_port_buffer -net_name scan_clk_buffered

# ----------------------------------------------------------------------------
# Regional gates on the spine
# ----------------------------------------------------------------------------

# Each gate goes to the mean x of its own flops at mid-height, and its enable
# flip-flop (with any inverter on ENA) to the next sites east of it.
set gates {}
foreach inst [$block getInsts] {
  if { [string match {ICG*} [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
if { [llength $gates] != 6 } {
  utl::error FLW 921 "[llength $gates] regional gates found, 6 expected"
}

foreach gate $gates {
  set sum 0.0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set load [$iterm getInst]
    if { [$iterm isInputSignal] && ![[$load getMaster] isBlock] } {
      set box [$load getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      incr count
    }
  }
  set gate_x [expr {$sum / $count}]
  move_to $gate $gate_x $spine_y

  set offset [expr {1.0 * $dbu}]
  set driver [net_driver [[$gate findITerm ENA] getNet]]
  while { $driver ne "" && [regexp {^(SDF|INV|BUF)} [[$driver getMaster] getName]] } {
    move_to $driver [expr {$gate_x + $offset}] $spine_y
    set offset [expr {$offset + 1.5 * $dbu}]
    if { [string match {SDF*} [[$driver getMaster] getName]] } {
      break
    }
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  puts [format "cts prepare: gate %-44s x %7.2f  %4d flops" \
    [plain_name [$gate getName]] [expr {$gate_x / $dbu}] $count]
}

# ----------------------------------------------------------------------------
# Clock root at the core_clk pin
# ----------------------------------------------------------------------------

# The core root multiplexer goes to the core_clk pin, so that the port does
# not drive a long wire into it. The divider, its clock buffer and the cfg
# root multiplexer follow beside it, which puts the divider on the earliest
# tap of the trunk.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$core yMin] + int(0.27 * $dbu)}]
set root_cells {}
foreach pattern {u_core_mux\.u_mux$ u_core_mux\.u_select_inv$ u_divider\.u_toggle$
                 u_divider\.u_clock_buffer$ u_cfg_mux\.u_mux$ u_cfg_mux\.u_select_inv$} {
  lappend root_cells [find_instance "^u_clock_reset\\.$pattern"]
}

# The phase flops load the divider's output, so they come along.
foreach inst [$block getInsts] {
  if { [regexp {^u_clock_reset\.cfg_(phase|strobe)} [plain_name [$inst getName]]] } {
    lappend root_cells $inst
  }
}

set step 0
foreach inst $root_cells {
  set frozen [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set offset [expr {($step % 2 ? 1 : -1) * (1.0 + 1.5 * ($step / 2)) * $dbu}]
  move_to $inst [expr {$root_x + $offset}] [expr {$root_y + ($step / 2) * 0.27 * $dbu}]
  $inst setDoNotTouch $frozen
  incr step
}

detailed_placement
check_placement -verbose
foreach inst $::held_clock_cells {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Detached clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops. Their clock pins are taken off here and hung on the
# register tree by cts_finish.tcl. The divider is taken off so that it is
# no sink of the balanced tree, and goes back on the root net.
set ::detached_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend ::detached_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
set divider [find_instance {^u_clock_reset\.u_divider\.u_toggle$}]
set iterm [$divider findITerm CLK]
lappend ::detached_clock_pins [list [$divider getName] CLK [[$iterm getNet] getName]]
$iterm disconnect
puts "cts prepare: [llength $::detached_clock_pins] clock pins detached"

# ----------------------------------------------------------------------------
# Threshold of the clock cells
# ----------------------------------------------------------------------------

# cfg_clk passes the divider, its clock buffer and the cfg multiplexer on top
# of a trunk as long as the core one, and lands about 95 ps after the core
# leaves at the slow corner. The RTL instantiates these cells, the core
# multiplexer and the six regional gates in RVT. Their LVT twins win back
# some 30 ps on cfg_clk and 24 ps on every gated core_clk leaf (run full-6
# re-timed: egress latest 347.1 to 322.9 ps at the slow corner). Names and
# pins stay, so the SDC still finds the buffer.
set clock_cells {}
foreach pattern {u_divider\.u_toggle$ u_divider\.u_clock_buffer$ u_cfg_mux\.u_mux$ u_core_mux\.u_mux$} {
  lappend clock_cells [find_instance "^u_clock_reset\\.$pattern"]
}
foreach inst [$block getInsts] {
  if { [string match {ICG*} [[$inst getMaster] getName]] } {
    lappend clock_cells $inst
  }
}
foreach inst $clock_cells {
  set name [[$inst getMaster] getName]
  set faster [[ord::get_db] findMaster [regsub {_R$} $name _L]]
  if { $faster eq "NULL" || ![string match *_R $name] } {
    utl::error FLW 923 "no LVT twin for $name"
  }
  set frozen [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $faster
  $inst setDoNotTouch $frozen
}

# ----------------------------------------------------------------------------
# Root buffers beside the multiplexers
# ----------------------------------------------------------------------------

# An AO22x2 root multiplexer cannot drive the wire to a tree root at the
# centre of its sinks (about 65 ps and 110 ps of slew at the slow corner), so
# each gets a strong buffer beside it. The buffer is wired by hand, because
# insert_buffer refuses a dont_touch driver. The divider stays on the
# multiplexer output ahead of the core buffer, which is the earliest tap.
# Each net is found from its multiplexer, since its name depends on the
# level at which the RTL names it.
set strong_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
foreach {mux buffer_name row} {u_core_mux core_root_buffer 2
                               u_cfg_mux  cfg_root_buffer  3} {
  set net [[[find_instance "^u_clock_reset\\.$mux\\.u_mux$"] findITerm Y] getNet]
  set trunk [odb::dbNet_create $block ${buffer_name}_out]
  $trunk setSigType CLOCK
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $trunk
    }
  }
  set buffer [odb::dbInst_create $block $strong_buffer $buffer_name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $trunk
  move_to $buffer $root_x [expr {$root_y + $row * 0.27 * $dbu}]
}
global_connect
detailed_placement
foreach inst $::held_clock_cells {
  $inst setPlacementStatus FIRM
}

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M7, whose middle layer M5 has 19.
set_wire_rc -clock -layer M5
