# ============================================================================
# sdc_after_tree.tcl : hand on the source SDC once the tree exists
# ============================================================================

# write_sdc would freeze the port budgets at today's reference pins and drop
# any exception whose pins were rebuilt. Each later stage therefore gets the
# source SDC with the tree flag set, and reads it against its own tree.
proc orfs_write_sdc { output_file } {
  set source [open $::env(DPIN_SDC_FILE)]
  set text [read $source]
  close $source
  set channel [open $output_file w]
  puts $channel "set ::clock_tree_built 1"
  puts $channel $text
  close $channel
}
