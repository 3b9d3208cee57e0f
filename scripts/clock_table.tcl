# ============================================================================
# clock_table.tcl : clock insertion and skew by region, one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  puts "clock table: FAIL one corner must be loaded, got '$corner'"
  exit 1
}

read_db $::env(DPIN_TABLE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(DPIN_SDC_FILE)
if { [info exists ::env(DPIN_TABLE_SPEF)] && $::env(DPIN_TABLE_SPEF) ne "" } {
  read_spef -corner $corner $::env(DPIN_TABLE_SPEF)
  set parasitics "SPEF $::env(DPIN_TABLE_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block [ord::get_db_block]
set targets {core 350.0 rx 350.0 cfg 420.0}
set skew_limit 80.0
if { [info exists ::env(DPIN_TABLE_SKEW)] && $::env(DPIN_TABLE_SKEW) ne "" } {
  set skew_limit $::env(DPIN_TABLE_SKEW)
}

# Figures under this margin pass but are listed, because closure wants it
set margin 10.0
if { [info exists ::env(DPIN_TABLE_MARGIN)] && $::env(DPIN_TABLE_MARGIN) ne "" } {
  set margin $::env(DPIN_TABLE_MARGIN)
}

proc plain_name { name } {
  return [string map {\\ "" / .} $name]
}

# ----------------------------------------------------------------------------
# Domain and region of a clock pin
# ----------------------------------------------------------------------------

# Walk up the clock net through buffers to the first regional gate, then on
# to the root multiplexer, which names the domain.
proc clock_group { iterm } {
  set region ""
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return [list "" ""]
    }
    set inst [$driver getInst]
    set name [plain_name [$inst getName]]
    set master [[$inst getMaster] getName]
    if { $region eq "" && [string match {ICG*} $master] } {
      if { [regexp {u_gate_ingress} $name] } {
        set region ingress
      } elseif { [regexp {g_stream\[([0-9]+)\]\.u_gate} $name -> stream] } {
        set region stream$stream
      } elseif { [regexp {u_gate_egress} $name] } {
        set region egress
      }
    }
    if { [regexp {u_core_mux} $name] } {
      return [list core [expr {$region eq "" ? "ungated" : $region}]]
    } elseif { [regexp {u_rx_mux} $name] } {
      return [list rx ingress]
    } elseif { [regexp {u_cfg_mux} $name] } {
      return [list cfg register]
    }
    set input ""
    foreach candidate [$inst getITerms] {
      if { [$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK} } {
        set input $candidate
      }
    }
    if { $input eq "" } {
      return [list "" ""]
    }
    set net [$input getNet]
  }
  return [list "" ""]
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Every flop clock pin and SRAM clock pin, but the divider, which is part of
# the clock network and sits on the early tap.
set sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] } {
    foreach pin {wclk rclk} {
      lappend sinks [list [$inst findITerm $pin] sram]
    }
  } elseif { [regexp {^(SDF|DFF)} $master] && ![regexp {u_divider} [plain_name [$inst getName]]] } {
    lappend sinks [list [$inst findITerm CLK] flop]
  }
}

set rows {}
set unknown 0
foreach sink $sinks {
  lassign $sink iterm kind
  lassign [clock_group $iterm] domain region
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if { $domain eq "" } {
    incr unknown
    puts "clock table: no clock root found for $pin_name"
    continue
  }
  set pin [get_pins $pin_name]
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  lappend rows [list $domain $region $kind [expr {($late + $early) / 2.0}] $pin_name]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

proc summary { values } {
  set count [llength $values]
  set total [tcl::mathop::+ {*}$values]
  return [list $count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {$total / $count}]]
}

# One row of the table and the summary, with its margins to the targets
proc table_row { corner domain region count sram_count low high mean } {
  global table summary targets skew_limit margin thin
  set limit [dict get $targets $domain]
  set skew [expr {$high - $low}]
  set high_margin [expr {$limit - $high}]
  set skew_margin [expr {$skew_limit - $skew}]
  puts $table [format "%-6s %-6s %-8s %6d %5d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $corner $domain $region \
    $count $sram_count $low $high $mean $skew $high_margin $skew_margin]
  puts $summary [join [list $corner $domain $region $count $sram_count \
    [format %.1f $low] [format %.1f $high] [format %.1f $mean] [format %.1f $skew] \
    [format %.0f $limit] [format %.1f $high_margin] [format %.0f $skew_limit] [format %.1f $skew_margin]] "\t"]
  foreach {what value} [list insertion $high_margin skew $skew_margin] {
    if { $value >= 0 && $value < $margin } {
      lappend thin [format "%s %s %s %s margin %.1f ps" $corner $domain $region $what $value]
    }
  }
}

set detail [open $::env(DPIN_TABLE_OUT)/sinks_$corner.tsv w]
puts $detail "domain\tregion\tkind\tlatency_ps\tpin"
foreach row $rows {
  puts $detail [join $row "\t"]
}
close $detail

set table [open $::env(DPIN_TABLE_OUT)/clock_table_$corner.txt w]
puts $table "corner $corner, $parasitics, latency from the clock port in ps (mean of early and late)"
puts $table [format "%-6s %-6s %-8s %6s %5s %7s %7s %7s %7s %7s %7s" corner domain region sinks srams min max mean skew \
  max_mgn skew_mgn]
set summary [open $::env(DPIN_TABLE_OUT)/summary_$corner.tsv w]
puts $summary "corner\tdomain\tregion\tsinks\tsrams\tmin_ps\tmax_ps\tmean_ps\tskew_ps\tmax_limit_ps\tmax_margin_ps\tskew_limit_ps\tskew_margin_ps"
set failures {}
set thin {}
set srams {}
set means {}
foreach domain {core cfg rx} {
  set groups {}
  foreach row $rows {
    lassign $row row_domain region kind latency
    if { $row_domain eq $domain } {
      dict lappend groups $region $latency
      dict lappend groups all $latency
      if { $kind eq "sram" } {
        dict incr srams $domain.$region
        dict incr srams $domain.all
      }
    }
  }
  if { ![dict exists $groups all] } {
    lappend failures "$domain has no clock sinks"
    continue
  }
  foreach region [lsort [dict keys $groups]] {
    if { $region eq "all" } {
      continue
    }
    lassign [summary [dict get $groups $region]] count low high mean
    set sram_count [expr {[dict exists $srams $domain.$region] ? [dict get $srams $domain.$region] : 0}]
    table_row $corner $domain $region $count $sram_count $low $high $mean
  }
  lassign [summary [dict get $groups all]] count low high mean
  dict set means $domain $mean
  set sram_count [expr {[dict exists $srams $domain.all] ? [dict get $srams $domain.all] : 0}]
  set skew [expr {$high - $low}]
  table_row $corner $domain all $count $sram_count $low $high $mean
  if { $high > [dict get $targets $domain] } {
    lappend failures [format "%s insertion %.1f ps over %.0f ps" $domain $high [dict get $targets $domain]]
  }
  if { $skew > $skew_limit } {
    lappend failures [format "%s skew %.1f ps over %.0f ps" $domain $skew $skew_limit]
  }
}

# cfg_clk leaves are balanced to the core_clk leaves, mean against mean
if { [dict exists $means cfg] && [dict exists $means core] } {
  set balance [expr {[dict get $means cfg] - [dict get $means core]}]
  puts $table [format "%-6s cfg_clk mean against core_clk mean %+.1f ps" $corner $balance]
  puts $summary [join [list $corner balance cfg_core 0 0 0 0 [format %.1f $balance] [format %.1f [expr {abs($balance)}]] \
    0 0 [format %.0f $skew_limit] [format %.1f [expr {$skew_limit - abs($balance)}]]] "\t"]
  if { abs($balance) > $skew_limit } {
    lappend failures [format "cfg_clk mean %+.1f ps from core_clk mean, over %.0f ps" $balance $skew_limit]
  }
}
close $table
close $summary

if { $unknown > 0 } {
  lappend failures "$unknown clock pins have no known root"
}
foreach failure $failures {
  puts "clock table: FAIL $corner $failure"
}
foreach line $thin {
  puts "clock table: THIN $line"
}
puts "clock table: $corner done, [llength $rows] sinks, [llength $failures] misses"
