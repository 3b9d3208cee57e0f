# ============================================================================
# image.tcl : picture of the placed block
# ============================================================================

read_db $::env(RESULTS_DIR)/3_place.odb

gui::clear_highlights -1
gui::clear_selections
gui::fit

# Cells, macros, blockages and pins, without the grid straps over them
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Shape Types/Pins" visible true

set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
               [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 800 $::env(DPIN_IMAGE)
