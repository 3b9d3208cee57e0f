# ============================================================================
# check_place_r90.tcl : placed block with one macro turned to R90
# ============================================================================

# check_place must reject the copy, because the register files may stand only
# in R0 or MY.
read_db $::env(RESULTS_DIR)/3_place.odb

foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    puts "check_place_r90: [$inst getName] turned to R90"
    break
  }
}

write_db $::env(DPIN_CASE_ODB)
