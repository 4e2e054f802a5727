# ============================================================================
# place.tcl  Timing-driven global placement and legalisation
# ============================================================================

source flow/config.tcl
set_thread_count $thread_count

read_liberty $cell_lib_slow
read_liberty $io_lib_slow
foreach lib $sram_libs_slow {
  read_liberty $lib
}
read_db [file join $build_dir 3_pdn.odb]
set block [ord::get_db_block]

set report_dir [file join $build_dir reports]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Until the mode constraints exist, a bare core clock in the build folder
# stands in for them.
if {[file exists $sdc_file]} {
  read_sdc $sdc_file
} else {
  set plain_sdc [file join $build_dir plain.sdc]
  set channel [open $plain_sdc w]
  puts $channel "create_clock -name clk_core -period $clock_period_ns \[get_ports $clock_port\]"
  close $channel
  utl::warn FLW 1 "$sdc_file not found, placing against $plain_sdc"
  read_sdc $plain_sdc
}

source flow/parasitics.tcl
set_flow_parasitics slow
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement \
  -timing_driven \
  -density $place_density \
  -pad_left 1 \
  -pad_right 1

# Stitching adds pins after the constraints were read, so they are read
# again: the timer otherwise reports the scan-data paths from lb_ad[15:0]
# that the functional constraints cut.
if {[file exists $scan_stitch_hook]} {
  source $scan_stitch_hook
  read_sdc $sdc_file
}

# ----------------------------------------------------------------------------
# Electrical repair and legalisation
# ----------------------------------------------------------------------------
# Synthesis leaves one tie cell a polarity, and every flop without a reset
# and every lockup latch takes RESET_B from the high one (7,556 loads, which
# repair_design leaves alone): split both at the fanout limit, each tie cell
# beside its loads.
foreach {cell port} [concat $tie_high $tie_low] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 -max_fanout 8 $library/$cell/$port
}

estimate_parasitics -placement
repair_design

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair buffers join the supply nets
global_connect

# ----------------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  > [file join $report_dir 4_place_setup.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $report_dir 4_place_electrical.rpt]

write_db [file join $build_dir 4_place.odb]
