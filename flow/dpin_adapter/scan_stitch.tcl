# ============================================================================
# scan_stitch.tcl : link scan flops into 20 chains by location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Two chains for rx_clk, two for cfg_clk and twelve for core_clk. A chain
# stays in one clock domain and one region, so it needs no lockup latch.
set chain_limit 600
set domain_chains {rx 2 cfg 2 core 16}

proc plain_name { name } {
  return [string map {\\ "" / .} $name]
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc net_driver { net } {
  if { $net eq "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Clock domain and region of each scan flop
# ----------------------------------------------------------------------------

# Walk back from the clock pin through buffers and gates. The first gate
# names the region, and the root multiplexer (or the divider behind the cfg
# multiplexer) names the domain.
proc clock_source { flop } {
  set region ""
  set domain ""
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if { $driver eq "" } {
      foreach bterm [$net getBTerms] {
        switch -glob -- [$bterm getName] {
          core_clk { set domain core }
          rx_clk   { set domain rx }
        }
      }
      break
    }
    set inst [$driver getInst]
    set name [plain_name [$inst getName]]
    if { $region eq "" && [string match {ICG*} [[$inst getMaster] getName]] } {
      if { [regexp {u_gate_ingress} $name] } {
        set region ingress
      } elseif { [regexp {g_stream\[([0-9])\]\.u_gate} $name -> stream] } {
        set region stream$stream
      } elseif { [regexp {u_gate_egress} $name] } {
        set region egress
      }
    }
    if { [regexp {u_core_mux} $name] } {
      set domain core
      break
    } elseif { [regexp {u_rx_mux} $name] } {
      set domain rx
      break
    } elseif { [regexp {u_cfg_mux|u_divider} $name] } {
      set domain cfg
      break
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} } {
        set input $iterm
      }
    }
    if { $input eq "" } {
      break
    }
    set net [$input getNet]
  }
  return [list $domain $region]
}

set flops {}
foreach inst [$block getInsts] {
  if { [string match {SDF*} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

set domain_of {}
set groups {}
set unclocked 0
foreach flop $flops {
  lassign [clock_source $flop] domain region
  if { $domain eq "" } {
    puts "scan stitch: no clock found for [plain_name [$flop getName]]"
    incr unclocked
    continue
  }
  dict set domain_of $flop $domain
  if { $domain ne "core" } {
    set region $domain
  } elseif { $region eq "" } {
    set region ungated
  }
  dict lappend groups "$domain $region" $flop
}
if { $unclocked > 0 } {
  utl::error FLW 911 "$unclocked scan flops have no clock"
}

# Ungated core flops (gate enables, reset pipeline) join the region whose
# centre is nearest.
proc centre { flops } {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $flops]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

if { [dict exists $groups "core ungated"] } {
  set centres {}
  dict for {key members} $groups {
    if { [lindex $key 0] eq "core" && [lindex $key 1] ne "ungated" } {
      dict set centres $key [centre $members]
    }
  }
  foreach flop [dict get $groups "core ungated"] {
    lassign [$flop getLocation] x y
    set best ""
    set best_distance 1e30
    dict for {key point} $centres {
      set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
      if { $distance < $best_distance } {
        set best $key
        set best_distance $distance
      }
    }
    dict lappend groups $best $flop
  }
  dict unset groups "core ungated"
}

# ----------------------------------------------------------------------------
# Chains per region
# ----------------------------------------------------------------------------

# Each region gets the chains its count needs at the limit, and the rest of
# its domain's chains go to the largest regions by remainder.
set allocation {}
dict for {domain chains} $domain_chains {
  set keys {}
  set total 0
  dict for {key members} $groups {
    if { [lindex $key 0] eq $domain } {
      lappend keys $key
      incr total [llength $members]
    }
  }
  if { $total == 0 } {
    utl::error FLW 912 "no scan flops in the $domain domain"
  }
  set given 0
  set shares {}
  foreach key $keys {
    set count [llength [dict get $groups $key]]
    set share [expr {double($count) * $chains / $total}]
    set least [expr {int(ceil(double($count) / $chain_limit))}]
    set number [expr {max($least, int(floor($share)), 1)}]
    dict set allocation $key $number
    dict set shares $key [expr {$share - floor($share)}]
    incr given $number
  }
  while { $given < $chains } {
    set best ""
    set best_load -1.0
    foreach key $keys {
      set load [expr {double([llength [dict get $groups $key]]) / [dict get $allocation $key]}]
      if { $load > $best_load } {
        set best $key
        set best_load $load
      }
    }
    dict incr allocation $best
    incr given
  }
  if { $given > $chains } {
    utl::error FLW 913 "$domain needs $given chains of at most $chain_limit flops, $chains are allowed"
  }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# A region's flops are cut into equal slices along its longer side, and each
# slice is walked in 5 um bands, alternating direction.
proc order_slice { flops across } {
  set band [expr {5.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if { $across eq "x" } {
      set row [expr {int($y / $band)}]
      set along $x
    } else {
      set row [expr {int($x / $band)}]
      set along $y
    }
    if { $row % 2 } {
      set along [expr {-$along}]
    }
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc first_stage { flop domain_of } {
  if { [regexp {u_stage1$} [plain_name [$flop getName]]] } {
    return 1
  }
  set driver [net_driver [[$flop findITerm D] getNet]]
  while { $driver ne "" && [is_buffer [$driver getInst]] } {
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] } {
        set input $iterm
      }
    }
    set driver [net_driver [$input getNet]]
  }
  if { $driver eq "" } {
    return 0
  }
  set source [$driver getInst]
  if { [dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $flop] } {
    return 1
  }
  return 0
}

set chains {}
dict for {key number} $allocation {
  set members [dict get $groups $key]
  set xs {}
  set ys {}
  foreach flop $members {
    lassign [$flop getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set cut [expr {$span_x >= $span_y ? 0 : 1}]
  set keyed {}
  foreach flop $members {
    lappend keyed [list [lindex [$flop getLocation] $cut] $flop]
  }
  set sorted {}
  foreach item [lsort -index 0 -real $keyed] {
    lappend sorted [lindex $item 1]
  }
  set count [llength $sorted]
  for {set slice 0} {$slice < $number} {incr slice} {
    set first [expr {$slice * $count / $number}]
    set last  [expr {($slice + 1) * $count / $number - 1}]
    set chain [order_slice [lrange $sorted $first $last] [expr {$cut == 0 ? "x" : "y"}]]

    # The chain must not end on a synchronizer's first stage, so such a flop
    # is moved to the front of the chain.
    set tail [lindex $chain end]
    if { [first_stage $tail $domain_of] } {
      set chain [linsert [lrange $chain 0 end-1] 0 $tail]
    }
    lappend chains [list {*}$key $chain]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach chain [lsort -index 0 -decreasing $chains] {
  lassign $chain domain region members
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  foreach flop $members {
    set frozen [$flop isDoNotTouch]
    $flop setDoNotTouch 0
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[llength [$block getNets]]"]
      $qn connect $previous
    }
    $flop setDoNotTouch $frozen
  }

  # scan_out is tied low in the RTL. Its tie net is dropped once no port or
  # pin uses it any more.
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

  set line [format "chain %2d  %-4s  %-8s  %4d flops  first %s  last %s" $index $domain $region \
    [llength $members] [plain_name [[lindex $members 0] getName]] [plain_name [[lindex $members end] getName]]]
  puts "scan stitch: $line"
  puts $report $line
  if { [llength $members] > $chain_limit } {
    utl::error FLW 914 "chain $index has [llength $members] flops"
  }
  incr index
}
close $report

if { $index != 20 } {
  utl::error FLW 915 "$index chains were built, 20 are required"
}
