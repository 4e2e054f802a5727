# ============================================================================
# report.tcl  Congestion estimate and pictures of one stage
# ============================================================================

source flow/config.tcl

set stage $::env(STAGE)
read_db [file join $build_dir $stage.odb]
set block [ord::get_db_block]

set report_dir [file join $build_dir reports]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------
# A global route that is not saved. Clock, scan enable and reset trees are
# built later, so their nets are left out, and a few rounds of rip-up show
# where overflow stays.
# A routed stage keeps its own wires and gets no estimate.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  set_routing_layers -signal $min_route_layer-$max_route_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -verbose \
    -skip_large_fanout_nets 500 \
    -congestion_iterations 10 \
    -congestion_report_file [file join $report_dir ${stage}_congestion.rpt]
}

# ----------------------------------------------------------------------------
# Pictures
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

# Global-route congestion over the cells, or the signal wires once routed
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
if {$routed} {
  foreach layer $signal_layers {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -area [list 0 0 $die_width $die_height] -width 1600 \
    [file join $build_dir ${stage}_wires.png]
} else {
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -area [list 0 0 $die_width $die_height] -width 1600 \
    [file join $build_dir ${stage}_congestion.png]
}

exit
