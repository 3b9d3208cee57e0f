# ============================================================================
# place_gate.tcl : stop the flow on an unsound placed block
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# The source SDC is read, not the flow's copy, because write_sdc drops any
# object that matched nothing. The Makefile fails the run on any STA warning
# printed after the line below.
puts "place gate: reading $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set report [file join $::env(REPORTS_DIR) 3_place_gate_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks \
  > $report
set lines 0
set channel [open $report]
while { [gets $channel line] >= 0 } {
  if { [string trim $line] ne "" } {
    puts "check_setup: $line"
    incr lines
  }
}
close $channel
if { $lines > 0 } {
  lappend failures "check_setup reports $lines lines (see $report)"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if { ![$inst isFixed] } {
    lappend failures "macro $name is not fixed"
  }
  if { [$inst getOrient] ni {R0 MY} } {
    lappend failures "macro $name is in [$inst getOrient]"
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name leaves the core"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set box_a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set box_b [[lindex $macros $second] getBBox]
    if { [$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax]
         && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax] } {
      lappend failures "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}
puts "place gate: [llength $macros] macros checked"

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

if { [catch { check_placement -verbose } message] } {
  lappend failures "check_placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Cells added by placement get their supplies from the grid's rules here, and
# any pin that the rules leave open fails.
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr floating
      if { $floating <= 10 } {
        puts "place gate: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }
}
if { $floating > 0 } {
  lappend failures "$floating supply pins are not connected"
}
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name } message] } {
    lappend failures "check_power_grid $net_name: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "place gate: FAIL $failure"
  }
  exit 1
}
puts "place gate: pass"
