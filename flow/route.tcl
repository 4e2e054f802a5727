# ============================================================================
# route.tcl  Decap, filler, detailed route and antenna repair
# ============================================================================

source flow/config.tcl
set_thread_count $thread_count
source flow/corners.tcl

read_db [file join $build_dir 6_1_grt.odb]
set block [ord::get_db_block]
set_flow_parasitics
set_dont_use $dont_use_cells
set_dont_use $repair_dont_use

set report_dir [file join $build_dir reports]
file mkdir $report_dir
set antenna_cell sg13g2_antennanp

# ----------------------------------------------------------------------------
# Test-mode hold
# ----------------------------------------------------------------------------
# The stages before time the functional mode only. In test mode clk drives
# the host and ring-input registers, and the inputs keep their hold checks
# against clk_core with a 0.0 ns minimum, so the tree's insertion counts in
# full. On the global-route database the local bus controls missed hold by
# 3.03 ns (slow) and 1.43 ns (fast), the ring inputs by 0.22 ns, and paths
# between the host and core trees by up to 0.85 ns. The bus data pins need
# nothing, since their 9 pF board load slows the input edge by 2.2 ns even
# at the fast corner. The ports are delayed by hand, 0.23 ns a dlygate4sd3 at
# the fast corner and 0.71 ns at the slow one, because repair_timing fails on
# a pad net whose loads are kept delay cells (RSZ-3009). Functional setup
# keeps about 10.9 ns on the bus controls and 2.5 ns on the ring inputs
# before these cells.
set ::clock_tree_built 1
read_sdc flow/sdc/tringa_test.sdc
set_false_path -to [get_ports {rout_data[*] rout_flag}]

proc driver_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc delay_input_pad {pad cells} {
  set net [[[$::block findInst u_pad_$pad] findITerm p2c] getNet]
  set index 0
  foreach cell $cells {
    set name ${pad}_test_delay_$index
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -buffer_name $name -net_name ${pad}_test_delayed
    incr index
  }
}

set bus_control_delay [lrepeat 7 sg13g2_dlygate4sd3_1]
set ring_input_delay  [lrepeat 2 sg13g2_dlygate4sd3_1]

# The tree stage's port delays are kept, and freed only while these go in.
# The global route stage keeps the ring input chains' nets from its hold
# repair, and those nets take the test delays here.
estimate_parasitics -placement
unset_dont_touch [get_cells *_delay_*]
set chain_nets {}
foreach inst [$block getInsts] {
  if {[string match rin_*_delay_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend chain_nets [[$iterm getNet] getName]
      }
    }
  }
}
unset_dont_touch [get_nets $chain_nets]
foreach pad {lb_be_n_0 lb_be_n_1 lb_be_n_2 lb_be_n_3 lb_ads_n lb_blast_n lb_wr} {
  delay_input_pad $pad $bus_control_delay
}
for {set bit 0} {$bit < 16} {incr bit} {
  delay_input_pad rin_data_$bit $ring_input_delay
}
delay_input_pad rin_flag $ring_input_delay
set_dont_touch [get_cells *_delay_*]

estimate_parasitics -placement
report_worst_slack -min
if {[catch {repair_timing -hold -hold_margin 0.08 -verbose} message]} {
  utl::warn FLW 62 "test-mode hold repair stopped: $message"
}
report_worst_slack -min

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------
# The tree builder leaves each gated row clock (mask_row_clock) on one buffer
# with 16 sinks, over Liberty's limit of 8. A twin of that buffer on the same
# input takes the half of the sinks farther east, so that both halves keep
# one buffer level.
set clock_fanout_limit 8
set split_count 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [driver_iterm $inst]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {[llength $sinks] <= $clock_fanout_limit} {
    continue
  }
  set sinks [lsort -integer -index 0 $sinks]
  set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_twin]
  lassign [$inst getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  set twin_net [odb::dbNet_create $block [$net getName]_twin]
  $twin_net setSigType CLOCK
  [$twin findITerm X] connect $twin_net
  foreach entry [lrange $sinks [expr {[llength $sinks] / 2}] end] {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $twin_net
  }
  incr split_count
}
utl::report "clock fanout: $split_count buffers split"

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# New cells need guides, and their nets a fresh antenna repair. The guides
# weigh each layer's resistance, as the global route's last session does.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -resistance_aware \
  -congestion_report_file [file join $report_dir 6_route_congestion.rpt]
repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
check_placement -verbose

# ----------------------------------------------------------------------------
# Decap, then filler
# ----------------------------------------------------------------------------
# Placed ahead of detailed routing, decap cells keep Metal1 spacing clean.
# One pass takes decap first and leaves the odd sites to fill_2 and fill_1:
# decap alone cannot close a gap of an odd number of sites (DPL-0002).
set row_fill {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $row_fill
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# A supply-typed net that nothing uses (zero_ from synthesis) stops the
# router (DRT-0305), so it is removed.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && ![$net isSpecial]
      && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    utl::report "route: unused supply net [$net getName] removed"
    odb::dbNet_destroy $net
  }
}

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
  filler_placement $row_fill
  global_connect
  detailed_route \
    -output_drc [file join $report_dir 6_route_drc.rpt] \
    -verbose 1
}

# ----------------------------------------------------------------------------
# Save, then test-mode reports on extracted parasitics
# ----------------------------------------------------------------------------
# The database goes out before extraction, which drops the router's patches.
# A report that fails afterwards must not cost the routed database, so the
# rest runs under catch and only warns: the ECO stage reports again.
write_db [file join $build_dir 6_route.odb]

set report_error [catch {
  set drc_count [drt::detailed_route_num_drvs]
  set antenna_count [check_antennas]
  utl::report "route: $drc_count violations after detailed routing, $antenna_count antenna violations"

  read_extracted_parasitics 6_route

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
} message]
if {$report_error} {
  utl::warn FLW 61 "route reports failed: $message"
}
