# ============================================================================
# route.tcl  Decap, filler, detailed route and antenna repair
# ============================================================================

source flow/config.tcl
set_thread_count $thread_count
source flow/corners.tcl

read_db [file join $build_dir 6_1_grt.odb]
set block [ord::get_db_block]
read_flow_constraints
set_flow_parasitics
set_dont_use $dont_use_cells

set report_dir [file join $build_dir reports]
file mkdir $report_dir
set antenna_cell sg13g2_antennanp

# ----------------------------------------------------------------------------
# Decap, then filler
# ----------------------------------------------------------------------------
# Placed ahead of detailed routing, decap cells keep Metal1 spacing clean.
filler_placement {sg13g2_decap_8 sg13g2_decap_4}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc [file join $report_dir 6_route_drc.rpt] \
  -drc_report_iter_step 10 \
  -verbose 1

# A diode needs free sites, so the row fill is taken out around each round.
set antenna_rounds 0
while {[check_antennas -report_file [file join $report_dir 6_route_antenna.rpt]] > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  remove_fillers
  repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
  detailed_placement
  filler_placement {sg13g2_decap_8 sg13g2_decap_4}
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route \
    -output_drc [file join $report_dir 6_route_drc.rpt] \
    -verbose 1
}

# ----------------------------------------------------------------------------
# Save, then reports on extracted parasitics
# ----------------------------------------------------------------------------
# The database goes out before extraction, which drops the router's patches.
write_db [file join $build_dir 6_route.odb]

utl::report "route: [drt::detailed_route_num_drvs] violations after detailed routing"
utl::report "route: [check_antennas] antenna violations"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef [file join $build_dir 6_route.spef]
read_spef -corner slow [file join $build_dir 6_route.spef]
read_spef -corner fast [file join $build_dir 6_route.spef]

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  > [file join $report_dir 6_route_setup.rpt]
report_checks -path_delay min -group_path_count 3 -scenes fast -format full_clock_expanded \
  > [file join $report_dir 6_route_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $report_dir 6_route_electrical.rpt]
