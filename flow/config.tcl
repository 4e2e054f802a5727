# ============================================================================
# config.tcl  Flow settings for tringa, arranged by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
set design_top      tringa_chip
set thread_count    8

if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
} else {
  set build_dir build/tringa
}

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
set kit_dir         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef        $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef        $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set io_lef          $kit_dir/sg13g2_io/lef/sg13g2_io.lef

# The kit ships no bond pad view, so the flow's IHP platform copy is read in place.
set bondpad_lef     $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
set bondpad_master  bondpad_70x70

set sram_masters {
  RM_IHPSG13_1P_1024x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
}
set sram_lefs {}
foreach master $sram_masters {
  lappend sram_lefs $kit_dir/sg13g2_sram/lef/$master.lef
}

set cell_lib_slow   $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set io_lib_slow     $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set sram_libs_slow  {}
foreach master $sram_masters {
  lappend sram_libs_slow $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_period_ps 10000
set tie_high        {sg13g2_tiehi L_HI}
set tie_low         {sg13g2_tielo L_LO}
set abc_driver      sg13g2_buf_4
set abc_load_ff     6.0

# Clock gates and the mux cell come only from the wrappers; pads are never logic.
set dont_use_cells {
  sg13g2_IOPad*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_utilization 0.52
set core_site       CoreSite
set row_height      3.78
set site_width      0.48

# Die edge to the outer edge of the I/O cells: seal ring, then bond pad
set sealring_offset 70.0
set bondpad_size    70.0
set io_length       180.0
set io_width        80.0

# Space between the pad ring and the core: power ring and pad escapes
set io_channel      40.0

# Filler on each side of a supply pad
set supply_pad_gap  5.0

set io_corner       sg13g2_Corner
set io_fillers {
  sg13g2_Filler10000
  sg13g2_Filler4000
  sg13g2_Filler2000
  sg13g2_Filler1000
  sg13g2_Filler400
  sg13g2_Filler200
}

# Routing grid on the signal layers
set signal_layers   {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x   0.48
set track_pitch_y   0.42

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macro_halo      40.0

# A channel that a pin edge faces: two halos and 60 um of cells between them
set pin_channel     140.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set ring_width      10.0
set ring_spacing    5.0
set ring_offset     5.0
set rail_width      0.44
set mesh_width      6.0
set mesh_pitch      60.0
set macro_strap_width 4.0
set macro_strap_pitch 30.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density   0.60

# Partial blockages that cap the density of the global placement (x0 y0 x1 y1
# in um, percent). The top of the north arm, between the receive queue and
# the first stream buffer, draws the gather slots towards the north pads and
# both macros' pin channels; packed there, their horizontal nets overflowed
# the global route of release 1.5 (R24). The east end of the first stream
# buffer's pin channel takes the SRAM's data registers, and later their
# antenna guards, tie cells and repair buffers: at 89% with padding, two scan
# flops there found no place in the global route's legalisation (R26). A cap
# over both east channels whole pushed their cells into the east side of the
# core, where the global route took 3 times the direct length for the
# transmitter's idle count (R26).
set place_density_caps {
  1085.0 2180.0 1576.0 2396.5 60
  2150.0 2153.0 2373.6 2217.0 70
}
set min_route_layer Metal2
set max_route_layer Metal5
set clock_port      clk
set clock_period_ns 10.0

# Electrical repair in every stage. In R10 the worst setup paths ran through
# buf_1 fanout and wire buffers on 80 to 230 fF of routed load (0.5 ns
# each), sized on estimated loads, so repair keeps 20% off the cells' slew
# and capacitance limits and uses no drive-1 buffer.
set repair_slew_margin 20
set repair_cap_margin  20
set repair_dont_use    {sg13g2_buf_1}

set sdc_file        flow/sdc/tringa_func.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
set scan_replace_hook flow/scan_replace.tcl
set scan_stitch_hook  flow/scan_stitch.tcl

# Global-route layer adjustments for the congestion estimate. With 0.50 on
# Metal3 the global route of release 1.5 (R24) stopped in its electrical
# repair with GRT-0232 at the top of the north arm, where gather-slot nets
# run horizontally; 0.40 lets the first route end without overflow in 17
# extra rounds instead of 46, and the repair's incremental routes fit.
set layer_adjustments {
  Metal2 0.65
  Metal3 0.40
  Metal4 0.15
  Metal5 0.15
}
