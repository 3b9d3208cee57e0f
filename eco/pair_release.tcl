# ============================================================================
# pair_release.tcl : the 1.0 top database, marked as release 1.1
# ============================================================================

# The top's layout does not change in 1.1. Its database is the 1.0 one with
# a release property, so that sign-off compares two files and finds the
# layout the same.
read_db $::env(DPIN_PAIR_INPUT)
set block [ord::get_db_block]
if { [odb::dbStringProperty_find $block dpin_release] ne "NULL" } {
  utl::error FLW 976 "$::env(DPIN_PAIR_INPUT) already carries a release mark"
}
odb::dbStringProperty_create $block dpin_release $::env(DPIN_RELEASE)
write_db $::env(DPIN_PAIR_OUTPUT)
puts "pair release: $::env(DPIN_RELEASE) written"
