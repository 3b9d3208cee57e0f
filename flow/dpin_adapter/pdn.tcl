# ============================================================================
# pdn.tcl : dpin_adapter power grid from M1 rails to M9 pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground

# global_connect skips dont_touch cells, so the kit clock cells are released
# while it runs.
set frozen {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend frozen $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $frozen {
  $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M5/M6 keep the platform's 5.4 um straps, and M7 leaves nine tracks in ten
# to signals. M8 carries no signals and meets M7 every 5.4 um, which halves
# the current run along M7. M9 must stay as it is, because the top lays its
# own M9 straps exactly on these pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.2   -spacing 1.5   -pitch 5.4  -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 arrays break the via spacing rule, and its V8 arrays
# break the M9 wire rules, so both cut pitches are set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The register files bring VDD and VSS as M4 rails. The core's M5 straps
# cross an 8.4 um macro only once or twice, and an end rail was missed, so
# each macro gets M5 straps of its own every 2.7 um. At 2 mW a macro they
# carry the block's largest currents.
#
# The core's M7 pairs miss some macros, whose current then ran sideways along
# the thin M6 straps, so each macro gets two M7 pairs of its own. pdngen
# removes the core's M7 straps inside the halo, and pairs near the macro's
# edges also feed the cells beside it.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} \
  -halo {1.0 1.0 1.0 1.0} -default
add_pdn_stripe  -grid macros -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_stripe  -grid macros -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}
