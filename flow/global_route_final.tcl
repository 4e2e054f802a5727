# ============================================================================
# global_route_final.tcl  Last global route after the antenna repair
# ============================================================================

source flow/config.tcl
set_thread_count $thread_count
source flow/corners.tcl

read_db [file join $build_dir 6_1_grt_antenna.odb]
set block [ord::get_db_block]
read_flow_constraints
set_flow_parasitics

set report_dir [file join $build_dir reports]
file mkdir $report_dir

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Route with the antenna diodes in place
# ----------------------------------------------------------------------------
# The route weighs each layer's resistance. On the antenna database of R26
# it read setup -0.21 ns where the plain route read -1.10 ns. A repair on
# incremental routes after it made things worse: -4.95 ns at its
# incremental end and -2.03 ns on a route from scratch after that, so the
# slack left here goes to the repairs after detailed routing. Antennas that
# the diodes do not cover are left to the repair after detailed routing.
if {[catch {
  global_route -congestion_iterations 50 -resistance_aware -verbose \
    -congestion_report_file [file join $report_dir 6_route_congestion_final.rpt]
} message]} {
  write_db [file join $build_dir 6_1_grt_failed.odb]
  error "global route after the antenna repair: $message"
}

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
