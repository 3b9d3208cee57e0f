# ============================================================================
# pdn.tcl : dpin_pair power grid joining the copies' M9 pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground

global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Alignment with the copies' supply pins
# ----------------------------------------------------------------------------

# The top's M9 straps lie exactly on the copies' M9 pins, which both copies
# have at the same x because the mirror flips only y. The first VSS pin of
# the block gives the offset of the whole M9 pattern, which pdngen counts to
# a strap's centre line.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set copy   [$block findInst u_adapter0]
set master [$copy getMaster]
set first_vss ""
foreach mpin [[$master findMTerm VSS] getMPins] {
  foreach box [$mpin getGeometry] {
    if { [[$box getTechLayer] getName] eq "M9" } {
      set pin_centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if { $first_vss eq "" || $pin_centre < $first_vss } {
        set first_vss $pin_centre
      }
    }
  }
}
if { $first_vss eq "" } {
  utl::error FLW 940 "dpin_adapter has no VSS pin on M9"
}
set core_x0   [[$block getCoreArea] xMin]
set vss_x     [expr {[lindex [$copy getLocation] 0] + $first_vss}]
set m9_pitch  10.8
set m9_offset [expr {fmod(double($vss_x - $core_x0) / $dbu, $m9_pitch)}]
puts [format "pdn: M9 straps every %.1f um, first VSS centre %.3f um into the core" $m9_pitch $m9_offset]

# pdngen stops every strap of the core grid short of a macro, M9 included.
# The copies therefore wait outside the die while the grid is drawn, and
# pdn_cut.tcl puts them back and clears the layers below M9 over them.
set ::dpin_copy_origins {}
foreach name {u_adapter0 u_adapter1} {
  set inst [$block findInst $name]
  dict set ::dpin_copy_origins $name [$inst getLocation]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {10 * [[$block getDieArea] xMax]}] [expr {10 * [[$block getDieArea] yMax]}]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails and the M5 and M6 straps feed the top's own cells in the edge strips
# and the channel. M7 and M8 are denser than in the block, so that every strip
# reaches M8 in the channel or along the north and south edges.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch $m9_pitch -offset $m9_offset \
  -starts_with GROUND

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 arrays break the via spacing rule, and its V8 arrays
# break the M9 wire rules, so both cut pitches are set as in the block.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
