# ============================================================================
# report.tcl  Layout picture of one stage's database
# ============================================================================

source flow/config.tcl

set stage $::env(STAGE)
read_db [file join $build_dir $stage.odb]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Whole die
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Cells, macros and pads without the grid over them
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::fit

save_image -area [list 0 0 $die_width $die_height] -width 1600 \
  [file join $build_dir $stage.png]

# Power grid alone
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Layers/TopMetal2" visible true
save_image -area [list 0 0 $die_width $die_height] -width 1600 \
  [file join $build_dir ${stage}_grid.png]

exit
