# ============================================================================
# cts_finish.tcl : SRAM clock pins, divider tap, budgets and repair
# ============================================================================

source $::env(DPIN_FLOW_DIR)/sdc_after_tree.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach inst $::held_clock_cells {
  $inst setPlacementStatus PLACED
}

proc is_clock_buffer { inst } {
  return [regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]
}

proc centre { box } {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Buffers of the tree below a net whose output reaches a register directly
proc leaf_buffers { net } {
  set leaves {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending current]
    set is_leaf 0
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [is_clock_buffer $load] } {
        set next [output_net $load]
        if { $next ne "NULL" } {
          lappend pending $next
        }
      } else {
        set is_leaf 1
      }
    }
    if { $is_leaf && $current ne $net } {
      foreach iterm [$current getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend leaves [$iterm getInst]
        }
      }
    }
  }
  return $leaves
}

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Each SRAM clock pin gets a buffer of its own, a twin of the nearest leaf
# buffer of its region's tree, driven from that leaf's input net. The pin then
# sees the same number of stages as the flops around it.
set index 0
foreach record $::detached_clock_pins {
  lassign $record inst_name pin_name net_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set net   [$block findNet $net_name]

  # The divider goes back on the root multiplexer's output, ahead of the
  # tree, which is the early tap.
  if { ![[$inst getMaster] isBlock] } {
    $iterm connect $net
    puts "cts finish: $inst_name/$pin_name back on $net_name"
    continue
  }

  lassign [centre [$iterm getBBox]] pin_x pin_y
  set nearest ""
  set best 1e30
  foreach leaf [leaf_buffers $net] {
    lassign [centre [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if { $distance < $best } {
      set nearest $leaf
      set best $distance
    }
  }
  if { $nearest eq "" } {
    $iterm connect $net
    puts "cts finish: $inst_name/$pin_name on $net_name, which has no tree"
    continue
  }

  set input_net [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$nearest getMaster] "sram_clock_buffer_$index"]
  set clock_net [odb::dbNet_create $block "sram_clock_$index"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net

  # The pins face the channel, so the buffer stands 1.5 um into it.
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set width [[$buffer getMaster] getWidth]
  set buffer_x [expr {$pin_x + $side * int(1.5 * $dbu) - ($side < 0 ? $width : 0)}]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts finish: %s/%s on %s, twin of %s (%.1f um away)" $inst_name $pin_name \
    [$clock_net getName] [$nearest getName] [expr {$best / double($dbu)}]]
  incr index
}

# ----------------------------------------------------------------------------
# Registers on inner tree nets
# ----------------------------------------------------------------------------

# The tree builder leaves the odd register on a net that also drives the
# next level's buffers, one stage short of its neighbours (run full-6: one
# ingress flop 30 ps early, which alone set the core_clk skew at 77 ps, and
# one rx_clk flop 35 ps early). Each moves to the nearest buffer below.
set moved 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [is_clock_buffer $load] } {
      lappend buffers $load
    } elseif { [regexp {^(SDF|DFF)} [[$load getMaster] getName]] } {
      lappend registers $iterm
    }
  }
  if { [llength $buffers] < 2 || [llength $registers] == 0 } {
    continue
  }
  foreach iterm $registers {
    lassign [centre [[$iterm getInst] getBBox]] register_x register_y
    set nearest ""
    set best 1e30
    foreach buffer $buffers {
      lassign [centre [$buffer getBBox]] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $register_x) + abs($buffer_y - $register_y)}]
      if { $distance < $best } {
        set nearest $buffer
        set best $distance
      }
    }
    set leaf_net [output_net $nearest]
    $iterm disconnect
    $iterm connect $leaf_net
    puts "cts finish: [[$iterm getInst] getName] from [$net getName] to [$leaf_net getName]"
    incr moved
  }
}
puts "cts finish: $moved registers moved off inner tree nets"

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Budgets on the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(DPIN_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Phase flops behind the early divider
# ----------------------------------------------------------------------------

# The divider's output is a clock net, which repair_timing does not buffer,
# and it reaches the phase flops about 100 ps before their balanced clock at
# the fast corner. Five hold cells in series close that.
set phase_pins {}
foreach inst [$block getInsts] {
  if { [regexp {^u_clock_reset/cfg_(phase|strobe)} [$inst getName]] } {
    lappend phase_pins [get_pins "[$inst getName]/D"]
  }
}
for {set stage 0} {$stage < 5} {incr stage} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $phase_pins \
    -buffer_name phase_delay_$stage -net_name phase_delay_$stage
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Hold is repaired in one-corner sessions (cts_hold.tcl). With both corners
# loaded, OpenSTA gives cfg_clk the slow corner's latency up to the divider
# at the fast corner too, which would fix hold misses that do not exist and
# leave real ones.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
