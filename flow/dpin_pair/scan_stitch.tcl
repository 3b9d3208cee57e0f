# ============================================================================
# scan_stitch.tcl : link the top's scan flops into four chains
# ============================================================================

# Every scan flop of the top is on the core_clk branch behind u_core_mux, so
# the chains need no lockup latch. Two chains serve the north half (slice 0
# and the a0 cfg_phase register) and two the south half.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chain_count 4

set flops {}
foreach inst [$block getInsts] {
  if { [string match {SDF*} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
if { [llength $flops] < $chain_count } {
  utl::error FLW 950 "only [llength $flops] scan flops found"
}

# ----------------------------------------------------------------------------
# Halves and order
# ----------------------------------------------------------------------------

set copy0 [$block findInst u_adapter0]
set copy1 [$block findInst u_adapter1]
set middle [expr {([[$copy1 getBBox] yMax] + [[$copy0 getBBox] yMin]) / 2}]

# Each half is walked from the channel outwards in 5 um bands, alternating
# direction across the east strip.
proc walk { flops middle } {
  set band [expr {5.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int(abs($y - $middle) / $band)}]
    set across [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $across $flop]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set north {}
set south {}
foreach flop $flops {
  if { [lindex [$flop getLocation] 1] >= $middle } {
    lappend north $flop
  } else {
    lappend south $flop
  }
}

set chains {}
foreach half [list $north $south] {
  set ordered [walk $half $middle]
  set count [llength $ordered]
  for {set part 0} {$part < $chain_count / 2} {incr part} {
    set first [expr {$part * $count / ($chain_count / 2)}]
    set last  [expr {($part + 1) * $count / ($chain_count / 2) - 1}]
    lappend chains [lrange $ordered $first $last]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach members $chains {
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $previous
  }
  foreach flop $members {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[llength [$block getNets]]"]
      $qn connect $previous
    }
  }

  # scan_out is tied low in the RTL. Its tie cell goes once nothing else
  # uses the tie net.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if { $tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 } {
    set loads 0
    set drivers {}
    foreach iterm [$tie_net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach tie $drivers {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }

  set line [format "chain %d  %4d flops  first %s  last %s" $index [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  puts "scan stitch: $line"
  puts $report $line
  incr index
}
close $report

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The ports were buffered before the chains existed, so each of the top's
# scan ports gets a buffer of its own here, inside the core beside its pin.
# Placement legalizes it with the rest.
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_(in|out)\[} [$bterm getName]] } {
    continue
  }
  set port_net [$bterm getNet]
  regsub -all {[\[\]]} [$bterm getName] _ base
  set buffer [odb::dbInst_create $block $port_master "${base}port_buffer"]

  # The port keeps its net, which may carry the port's own name, and the
  # other pins move to a new one.
  set inner_net [odb::dbNet_create $block "${base}inner"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if { [$bterm getIoType] eq "INPUT" } {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $port_net
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan stitch: buffer on [$bterm getName]"
}
global_connect
