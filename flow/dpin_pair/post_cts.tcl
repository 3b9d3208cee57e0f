# ============================================================================
# post_cts.tcl : budgets on the built tree, then repair
# ============================================================================

# The hook that hands on the source SDC is the block's own
source [file join [file dirname $::env(DPIN_FLOW_DIR)] dpin_adapter sdc_after_tree.tcl]

# ----------------------------------------------------------------------------
# Far registers of a leaf
# ----------------------------------------------------------------------------

# The tree builder's clusters have no hard bound. In run pair-6 one leaf
# buffer in the channel drove the reset synchronizer and both cfg_phase
# registers, which stand 152 um apart, with 68.7 ps of slew at TT. A
# register more than 40 um from its leaf buffer moves to the nearest other
# leaf buffer, which is at the same level of the balanced tree.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {40 * $dbu}]

proc is_register { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc distance { inst_a inst_b } {
  return [expr {abs([[$inst_a getBBox] xMin] - [[$inst_b getBBox] xMin])
              + abs([[$inst_a getBBox] yMin] - [[$inst_b getBBox] yMin])}]
}

set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  set registers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [is_register [$iterm getInst]] } {
      lappend registers $iterm
    }
  }
  if { $driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]] && [llength $registers] > 0 } {
    dict set leaves $driver [list $net $registers]
  }
}

set moved 0
dict for {driver leaf} $leaves {
  foreach iterm [lindex $leaf 1] {
    set register [$iterm getInst]
    if { [distance $register $driver] <= $reach } {
      continue
    }
    set nearest ""
    set best [distance $register $driver]
    foreach other [dict keys $leaves] {
      if { $other ne $driver && [distance $register $other] < $best } {
        set nearest $other
        set best [distance $register $other]
      }
    }
    if { $nearest eq "" } {
      continue
    }
    set leaf_net [lindex [dict get $leaves $nearest] 0]
    $iterm disconnect
    $iterm connect $leaf_net
    puts [format "post cts: %s from %s to %s, %.1f um from its buffer" \
      [$register getName] [$driver getName] [$leaf_net getName] [expr {double($best) / $dbu}]]
    incr moved
  }
}
puts "post cts: $moved far registers moved to a nearer leaf"

set ::clock_tree_built 1
read_sdc $::env(DPIN_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# The SDC holds scan_en and test_mode by case analysis, so placement left
# them unbuffered (scan_en drives 547 SE pins and both copies), and both
# still switch on the tester. Their case analysis is lifted while
# repair_design builds their buffer trees.
# The extracted slew at the far cfg_phase registers came out 20% above the
# estimate, hence the margin.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin 25
set_case_analysis 0 $test_ports

# ----------------------------------------------------------------------------
# Functional timing
# ----------------------------------------------------------------------------

report_clock_latency
report_clock_skew -setup

# Each of the 530 PHY inputs needs one or two hold buffers, because the
# copies' rx registers clock after the top's clock port, from which the PHY
# budget counts. That is more than the resizer's default share of 20%.
repair_timing_helper -max_buffer_percent 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
