# ============================================================================
# repair.tcl : ECO timing repair on the unextracted database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
set mode   $::env(DPIN_ECO_MODE)
set sdc    $::env(DPIN_ECO_SDC)
if { [llength $corner] != 1 } {
  utl::error FLW 993 "the ECO repairs with exactly one corner loaded, got '$corner'"
}

read_db $::env(DPIN_ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The SPEF comes from a session of its own on this same database, so that
# the wires here stay as the router left them. Nets that an earlier session
# rebuilt have no wires yet and are extracted as pin loads only.
set ::clock_tree_built 1
set ::dpin_scan_en_free [expr {$mode eq "shift"}]
read_sdc $sdc
read_spef $::env(DPIN_ECO_SPEF)

# The port budgets take their reference register from the mean arrival, so
# the SDC is read again once the parasitics are in.
read_sdc $sdc

proc timing_summary { label } {
  set hold_wns  [expr {1e12 * [sta::worst_slack_cmd min]}]
  set hold_tns  [expr {1e12 * [sta::total_negative_slack_cmd min]}]
  set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
  set setup_tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
  set slews     [sta::max_slew_violation_count]
  set caps      [sta::max_capacitance_violation_count]
  puts [format "eco: %s %s %s, hold WNS %.1f ps TNS %.1f ps, setup WNS %.1f ps TNS %.1f ps, %d slew and %d cap violations" \
    $::mode $::corner $label $hold_wns $hold_tns $setup_wns $setup_tns $slews $caps]
  return [list $hold_wns $setup_wns [expr {$slews + $caps}]]
}

lassign [timing_summary before] hold_wns setup_wns drv_count
report_checks -path_delay min_max -digits 1

# ----------------------------------------------------------------------------
# What this session repairs
# ----------------------------------------------------------------------------

# Hold in every session, and in shift mode already within 10 ps of a miss,
# since shift hold cells cost nothing in a 10 ns cycle. Setup and slew only
# in functional mode at the slow corner, which is the last session and sees
# every hold buffer before it.
set hold_floor   [expr {$mode eq "shift" ? 10.0 : 0.0}]
set repair_hold  [expr {$hold_wns < $hold_floor}]
set repair_setup [expr {$mode eq "func" && $corner eq "slow" && $setup_wns < 0}]
set repair_drv   [expr {$mode eq "func" && $corner eq "slow" && $drv_count > 0}]

# A session that repairs nothing passes its input on untouched.
if { !$repair_hold && !$repair_setup && !$repair_drv } {
  puts "eco: $mode $corner, nothing to repair"
  file copy -force $::env(DPIN_ECO_INPUT) $::env(DPIN_ECO_OUTPUT)
  puts "eco: $mode $corner done"
  exit
}

# ----------------------------------------------------------------------------
# State before the repair
# ----------------------------------------------------------------------------

# Each net is described by its pins and by the master, place and orientation
# of their cells. A net whose description changes loses its wires below.
proc net_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set signatures_before [net_signatures $block]

# Fillers are taken out so that new and resized cells find room. They go
# back in after detailed route.
remove_fillers

set locked [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    dict set locked $inst [[$inst getMaster] getName]
  }
}

# Cells of the 1.0 layout keep their size and place. They are held while
# slew and setup are repaired, which resize, and left free for hold repair,
# which only inserts buffers before their pins.
set start_cells {}
foreach inst [$block getInsts] {
  if { [odb::dbBoolProperty_find $inst dpin_eco_cell] eq "NULL" && ![$inst isDoNotTouch] } {
    lappend start_cells $inst
  }
}

proc hold_start_cells { state } {
  foreach inst $::start_cells {
    $inst setDoNotTouch $state
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if { ![grt::have_routes] } {
  utl::error FLW 994 "[file tail $::env(DPIN_ECO_INPUT)] holds no route guides"
}
global_route -start_incremental

# The new nets are extracted again only after detailed route, so hold is
# repaired with 10 ps in hand. Setup repair leaves every hold buffer alone,
# because the functional session would otherwise take out buffers that a
# shift-mode session placed.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
if { $repair_hold } {
  repair_timing -hold -hold_margin [expr {$mode eq "shift" ? 20 : 10}] -max_buffer_percent 5 -verbose
}
hold_start_cells 1
if { $repair_drv } {
  repair_design -slew_margin 0 -cap_margin 0
}
if { $repair_setup } {
  set hold_cells [get_cells -quiet hold*]
  set_dont_touch $hold_cells
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -repair_tns 100 -verbose
  unset_dont_touch $hold_cells
}
hold_start_cells 0

set resized 0
foreach inst $start_cells {
  if { [dict exists $locked $inst] && [[$inst getMaster] getName] ne [dict get $locked $inst] } {
    incr resized
  }
}
if { $resized > 0 } {
  utl::error FLW 995 "$resized cells of the 1.0 layout were resized"
}

# Resized cells must be free to move, or the legalizer leaves them on their
# neighbours.
dict for {inst master} $locked {
  if { [[$inst getMaster] getName] ne $master } {
    $inst setPlacementStatus PLACED
  }
}

foreach inst [$block getInsts] {
  if { ![dict exists $locked $inst] && [odb::dbBoolProperty_find $inst dpin_eco_cell] eq "NULL" } {
    odb::dbBoolProperty_create $inst dpin_eco_cell 1
  }
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
dict for {inst master} $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Rebuilt nets
# ----------------------------------------------------------------------------

set signatures_after [net_signatures $block]
set rebuilt 0
dict for {name pins} $signatures_after {
  if { [dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins } {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rebuilt
}
puts "eco: $mode $corner, $rebuilt nets to route again"

# The router takes every dirty net again and writes its guides.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion_${mode}_${corner}.rpt

# The rebuilt nets have no parasitics here, so these figures are rough. The
# next session extracts them as pin loads, and the final stage in full.
timing_summary after

write_db $::env(DPIN_ECO_OUTPUT)
puts "eco: $mode $corner done"
