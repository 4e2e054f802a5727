# ============================================================================
# bad_config.tcl  Flow settings with planted faults for check_floorplan
# ============================================================================

set core_utilization 0.52
set io_channel      40.0
set signal_layers   {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x   0.48
set track_pitch_y   0.42
set macro_halo      20.0
set pin_channel     140.0
set min_route_layer Metal2
set max_route_layer TopMetal1
