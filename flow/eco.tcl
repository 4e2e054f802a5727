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

set report_dir [file join $build_dir reports]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set spef [file join $build_dir 7_eco_before.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $report_dir 7_eco_before_electrical.rpt]

set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
utl::report [format "eco: before, setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
  $setup_before $hold_before $slew_before $cap_before]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Only nets whose pins change or move lose their wires; the rest stay as
# routed. Cells that were placed stay where they are.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set location [[$iterm getInst] getLocation]
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[join $location ,]"
  }
  return [lsort $pins]
}

set needed [expr {$setup_before < 0.0 || $hold_before < 0.0 || $slew_before > 0 || $cap_before > 0}]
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
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0.0 -verbose
  repair_timing -hold -hold_margin 0.05 -verbose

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
  filler_placement {sg13g2_decap_8 sg13g2_decap_4}
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect

  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  utl::report "eco: $touched nets rerouted"

  global_route -end_incremental -congestion_report_file [file join $report_dir 7_eco_congestion.rpt]
  detailed_route -output_drc [file join $report_dir 7_eco_drc.rpt] -verbose 1

  set antenna_rounds 0
  while {[check_antennas -report_file [file join $report_dir 7_eco_antenna.rpt]] > 0 && $antenna_rounds < 3} {
    incr antenna_rounds
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    detailed_placement
    filler_placement {sg13g2_decap_8 sg13g2_decap_4}
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc [file join $report_dir 7_eco_drc.rpt] -verbose 1
  }
} else {
  utl::report "eco: no violation to repair"
}

# ----------------------------------------------------------------------------
# Save, then reports on extracted parasitics
# ----------------------------------------------------------------------------
write_db [file join $build_dir 7_eco.odb]

if {$needed} {
  utl::report "eco: [drt::detailed_route_num_drvs] violations after detailed routing"
  extract_parasitics -ext_model_file $rcx_rules
  set spef [file join $build_dir 7_eco.spef]
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
utl::report "eco: [check_antennas] antenna violations"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  > [file join $report_dir 7_eco_setup.rpt]
report_checks -path_delay min -group_path_count 3 -scenes fast -format full_clock_expanded \
  > [file join $report_dir 7_eco_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $report_dir 7_eco_electrical.rpt]
