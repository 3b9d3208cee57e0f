# ============================================================================
# extract.tcl : parasitics of the ECO database, written as SPEF only
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# OpenRCX rewrites the wires as it extracts them, merging segments and
# dropping the router's patches. This session therefore never writes the
# database back, only the SPEF that the repair session reads.
read_db $::env(DPIN_ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(DPIN_ECO_SPEF)
puts "eco extract: done"
