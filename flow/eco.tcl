# ============================================================================
# eco.tcl  Last timing and slew repair on the routed database
# ============================================================================

source flow/config.tcl
set_thread_count $thread_count
source flow/corners.tcl

read_db [file join $build_dir 6_route.odb]
set block [ord::get_db_block]
read_flow_constraints
set_dont_use $dont_use_cells

# Wire resistance for the buffers that repair adds on routed nets
set_flow_parasitics

set report_dir [file join $build_dir reports]
file mkdir $report_dir
set antenna_cell sg13g2_antennanp
set row_fill {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The route stage extracts each corner after saving its database. They are
# read here, not extracted again, so that this session's wires are the ones
# that the router wrote.
foreach corner {slow fast} {
  read_spef -corner $corner [file join $build_dir 6_route_$corner.spef]
}

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  > [file join $report_dir 7_eco_before_setup.rpt]
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  > [file join $report_dir 7_eco_before_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $report_dir 7_eco_before_electrical.rpt]

# Pad pins and ports are left out of the count: the board's 10 pF load
# passes the output pads' Liberty limits, inside their tables, and no cell
# can change that.
proc core_violations {report} {
  set count 0
  set channel [open $report r]
  foreach line [split [read $channel] "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      set pin [lindex $line 0]
      if {[string first / $pin] >= 0 && ![string match u_pad_*/pad $pin]} {
        incr count
      }
    }
  }
  close $channel
  return $count
}

set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set electrical_before [core_violations [file join $report_dir 7_eco_before_electrical.rpt]]
utl::report [format "eco: before, setup %.3f ns, hold %.3f ns, %d slew, capacitance and fanout violations in the core" \
  $setup_before $hold_before $electrical_before]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Only nets whose pins change or move lose their wires; the rest stay as
# routed. Cells that were placed stay where they are.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set location [[$iterm getInst] getLocation]
    set master [[$iterm getInst] getMaster]
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[join $location ,]/[$master getName]"
  }
  return [lsort $pins]
}

set eco_setup_margin 0.05
set eco_hold_margin  0.05
set needed [expr {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin
                  || $electrical_before > 0}]
if {$needed} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set signatures [$net getName] [net_signature $net]
    }
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  repair_design_every_mode
  repair_timing -setup -setup_margin $eco_setup_margin -verbose
  repair_timing -hold -hold_margin $eco_hold_margin -verbose

  # Unchanged cells are locked, so that only new and resized cells move.
  set fixed_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend fixed_insts $inst
    }
  }
  detailed_placement
  foreach inst $fixed_insts {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  filler_placement $row_fill
  global_connect

  # The router cannot read back every wire that it wrote: where a path turns
  # onto a point with a wire extension, the reader joins the segment before
  # the turn to the point after it and stops on a diagonal (DRT-1010, on 72
  # nets in the first ECO runs, none of them diagonal in the database). The
  # nets whose wires hold an extended point are routed again with the
  # touched ones.
  proc has_extended_point {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op == $::odb::dbWireDecoder_POINT_EXT} {
        return 1
      }
    }
    return 0
  }

  set touched 0
  set extended 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set wire [$net getWire]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    } elseif {$wire ne "NULL" && [has_extended_point $wire]} {
      odb::dbWire_destroy $wire
      incr extended
    }
  }
  utl::report "eco: $touched touched nets and $extended nets with extended points rerouted"

  global_route -end_incremental -congestion_report_file [file join $report_dir 7_eco_congestion.rpt]
  detailed_route -output_drc [file join $report_dir 7_eco_drc.rpt] -verbose 1

  # Rerouted nets can break the antenna rule again.
  set antenna_rounds 0
  while {[check_antennas -report_file [file join $report_dir 7_eco_antenna.rpt]] > 0 && $antenna_rounds < 3} {
    incr antenna_rounds
    remove_fillers
    repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
    detailed_placement
    filler_placement $row_fill
    global_connect
    detailed_route -output_drc [file join $report_dir 7_eco_drc.rpt] -verbose 1
  }
} else {
  utl::report "eco: no violation to repair"
}

# ----------------------------------------------------------------------------
# Save, then reports on extracted parasitics
# ----------------------------------------------------------------------------
# The database goes out before extraction, which drops the router's patches.
# A net named like an instance stops netlist readers; the spare tie nets of
# earlier global routes were named after their tie cells.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}

write_db [file join $build_dir 7_eco.odb]

set report_error [catch {
  if {$needed} {
    utl::report "eco: [drt::detailed_route_num_drvs] violations after detailed routing"
    read_extracted_parasitics 7_eco
  }
  utl::report "eco: [check_antennas -report_file [file join $report_dir 7_eco_antenna.rpt]] antenna violations"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_design_area
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    > [file join $report_dir 7_eco_setup.rpt]
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    > [file join $report_dir 7_eco_hold.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $report_dir 7_eco_electrical.rpt]
} message]
if {$report_error} {
  utl::warn FLW 71 "eco reports failed: $message"
}
