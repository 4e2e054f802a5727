# ============================================================================
# global_route_final.tcl  Last global route and repair after the antennas
# ============================================================================

source flow/config.tcl
set_thread_count $thread_count
source flow/corners.tcl

read_db [file join $build_dir 6_1_grt_antenna.odb]
set block [ord::get_db_block]
read_flow_constraints
set_flow_parasitics
set_dont_use $dont_use_cells
set_dont_use $repair_dont_use

set report_dir [file join $build_dir reports]
file mkdir $report_dir

set_placement_padding -global -left 1 -right 1
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Route with the antenna diodes in place
# ----------------------------------------------------------------------------
# Antennas that the diodes do not cover are left to the repair after
# detailed routing.
if {[catch {
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file [file join $report_dir 6_route_congestion_final.rpt]
} message]} {
  write_db [file join $build_dir 6_1_grt_failed.odb]
  error "global route after the antenna repair: $message"
}

# ----------------------------------------------------------------------------
# Last repair
# ----------------------------------------------------------------------------
# Slew, capacitance and setup on these routes, as after the tree, with the
# same 0.3 ns in hand. In the trial of R26 this took 205 and 13 buffers and
# left setup at +0.07 ns.
estimate_parasitics -global_routing
utl::report [format "global route: setup %.3f ns on the final routes, repairing again" [sta::worst_slack -max]]
global_route -start_incremental
repair_design_every_mode -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -max_passes 10000 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir 6_route_congestion_repair2.rpt]
check_placement -verbose

estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  > [file join $report_dir 6_grt_setup.rpt]
report_checks -path_delay min -group_path_count 3 -scenes fast -format full_clock_expanded \
  > [file join $report_dir 6_grt_hold.rpt]

# Detailed routing takes most of the run, so it starts only near closure:
# the database is saved only then.
set route_setup_limit -0.5
if {$setup_slack < $route_setup_limit} {
  write_db [file join $build_dir 6_1_grt_slow.odb]
  error [format "global route: setup slack %.3f ns, below the %.1f ns needed to start detailed routing" \
    $setup_slack $route_setup_limit]
}
write_db [file join $build_dir 6_1_grt.odb]
