# ============================================================================
# global_route.tcl  Spares, antenna guards, global route and repair
# ============================================================================

source flow/config.tcl
set_thread_count $thread_count
source flow/corners.tcl

read_db [file join $build_dir 5_cts.odb]
set block [ord::get_db_block]
read_flow_constraints
set_flow_parasitics
set_dont_use $dont_use_cells
set_dont_use $repair_dont_use

set report_dir [file join $build_dir reports]
file mkdir $report_dir

proc place_near {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# One group a grid point, each input on a tie cell of at most eight loads.
# A point that falls on a macro or its halo moves to the nearest free side.
set spare_pitch 180.0
set spare_reach 200.0
set spare_masters {
  sg13g2_inv_2
  sg13g2_buf_2
  sg13g2_nand2_1
  sg13g2_nor2_1
  sg13g2_a21oi_1
  sg13g2_o21ai_1
  sg13g2_mux2_1
  sg13g2_dfrbpq_1
}
set db [ord::get_db]
set tie_master [$db findMaster sg13g2_tielo]

set core_box [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core_box xMin]]
set core_y0 [ord::dbu_to_microns [$core_box yMin]]
set core_x1 [ord::dbu_to_microns [$core_box xMax]]
set core_y1 [ord::dbu_to_microns [$core_box yMax]]

set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend keepouts [list \
      [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}] \
      [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}] \
      [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]]
  }
}

proc in_keepout {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc free_point {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set best {}
      set best_distance 1e9
      foreach {cx cy} [list [expr {$x0 - 10}] $y [expr {$x1 + 10}] $y $x [expr {$y0 - 10}] $x [expr {$y1 + 10}]] {
        if {$cx < $::core_x0 + 10 || $cx > $::core_x1 - 10 || $cy < $::core_y0 + 10 || $cy > $::core_y1 - 10} {
          continue
        }
        if {[in_keepout $cx $cy]} {
          continue
        }
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $cx $cy]
        }
      }
      return $best
    }
  }
  return [list $x $y]
}

set spare_map [open [file join $build_dir spare_cells.txt] w]
puts $spare_map [format "%-8s %-24s %-18s %10s %10s" group instance master x_um y_um]
set group_count 0
set spare_count 0
set group_centres {}
set spare_insts {}
for {set y [expr {$core_y0 + $spare_pitch / 2}]} {$y < $core_y1} {set y [expr {$y + $spare_pitch}]} {
  for {set x [expr {$core_x0 + $spare_pitch / 2}]} {$x < $core_x1} {set x [expr {$x + $spare_pitch}]} {
    set point [free_point $x $y]
    if {$point eq {}} {
      continue
    }
    lassign $point group_x group_y
    set group spare_$group_count
    incr group_count

    set tie_loads 8
    set tie_index 0
    set offset 0.0
    foreach master_name $spare_masters {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${group}_[regsub {^sg13g2_} $master_name {}]]
      place_near $inst [expr {$group_x + $offset}] $group_y
      set offset [expr {$offset + [ord::dbu_to_microns [$master getWidth]] + 0.96}]
      lappend spare_insts $inst
      incr spare_count
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$tie_loads >= 8} {
          set tie [odb::dbInst_create $block $tie_master ${group}_tie_$tie_index]
          place_near $tie [expr {$group_x - 3.0 * ($tie_index + 1)}] $group_y
          set tie_net [odb::dbNet_create $block ${group}_low_$tie_index]
          [$tie findITerm L_LO] connect $tie_net
          lappend spare_insts $tie
          incr tie_index
          set tie_loads 0
        }
        [$inst findITerm [$mterm getName]] connect $tie_net
        incr tie_loads
      }
    }
    lappend group_centres [list $group $group_x $group_y]
  }
}
global_connect

set_placement_padding -global -left 1 -right 1
detailed_placement

set_dont_touch [get_cells [lmap inst $spare_insts {$inst getName}]]

# ----------------------------------------------------------------------------
# Spare map and reach
# ----------------------------------------------------------------------------
set centres {}
foreach entry $group_centres {
  lassign $entry group
  set sum_x 0.0
  set sum_y 0.0
  set members 0
  foreach inst $spare_insts {
    set name [$inst getName]
    if {[string match ${group}_* $name]} {
      set location [$inst getLocation]
      set x [ord::dbu_to_microns [lindex $location 0]]
      set y [ord::dbu_to_microns [lindex $location 1]]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr members
      puts $spare_map [format "%-8s %-24s %-18s %10.2f %10.2f" $group $name [[$inst getMaster] getName] $x $y]
    }
  }
  lappend centres [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
}

set cell_count 0
set worst_reach 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr cell_count
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest 1e9
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst_reach} {
    set worst_reach $nearest
  }
}
set spare_share [expr {100.0 * $spare_count / ($cell_count + [llength $spare_insts])}]
puts $spare_map [format "# %d groups, %d spare cells (%.2f%% of %d instances), farthest cell %.1f um from a group" \
  $group_count $spare_count $spare_share [expr {$cell_count + [llength $spare_insts]}] $worst_reach]
close $spare_map
utl::report [format "spares: %d groups, %d cells, %.2f%% of instances, farthest cell %.1f um" \
  $group_count $spare_count $spare_share $worst_reach]
if {$spare_share < 1.0 || $worst_reach > $spare_reach} {
  error "spare cells miss their target: [format %.2f $spare_share]% of instances, farthest cell [format %.1f $worst_reach] um"
}

# ----------------------------------------------------------------------------
# Antenna guards at the SRAM edges
# ----------------------------------------------------------------------------
# The SRAM abstracts carry no antenna areas, so check_antennas cannot see
# their gates. A diode goes beside each SRAM input and each gate that an
# SRAM output drives.
set antenna_cell sg13g2_antennanp
set antenna_master [$db findMaster $antenna_cell]
set guard_count 0
proc add_guard {net x y} {
  set inst [odb::dbInst_create $::block $::antenna_master sram_guard_$::guard_count]
  incr ::guard_count
  place_near $inst $x $y
  [$inst findITerm A] connect $net
}

foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_guard $net [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isCore]} {
          set location [[$load getInst] getLocation]
          add_guard $net [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]
        }
      }
    }
  }
}
utl::report "antenna guards: $guard_count diodes at SRAM pins and SRAM-driven gates"
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Reduced capacity on the lower layers spreads wires where the router needs
# room, and keeps Metal2 free for pin access.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Without -allow_congestion the router stops on any overflow that remains.
if {[catch {
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file [file join $report_dir 6_route_congestion.rpt]
} message]} {
  write_db [file join $build_dir 6_1_grt_failed.odb]
  error "global route: $message"
}

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Setup read 0.24 ns better here than at sign-off on the routed layout of
# R10 (-0.24 against about -0.48 before the ECO), so repair keeps 0.3 ns in
# hand, as the tree stage does.
set grt_setup_margin 0.3

# Electrical repair runs on placement estimates and the block is routed
# again after it. On global-route parasitics every repeater that it made
# rerouted its nets incrementally, and the repair of release 1.5 ran for
# over 100 minutes (R24) before the router gave up with GRT-0232.
estimate_parasitics -placement
repair_design_every_mode -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
if {[catch {
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file [file join $report_dir 6_route_congestion_electrical.rpt]
} message]} {
  write_db [file join $build_dir 6_1_grt_failed.odb]
  error "global route after electrical repair: $message"
}
estimate_parasitics -global_routing
report_worst_slack -max

global_route -start_incremental
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -max_passes 10000 -verbose

# The ring inputs' hold is set by the delay chains of the tree stage. Hold
# repair stops with RSZ-3009 when it tries to buffer a net whose only load
# is a chain cell (the pad's core-side net, then the nets between chain
# cells), so those nets are left as they are; the chain's output net stays
# free for repair.
set chain_nets {}
foreach inst [$block getInsts] {
  if {![string match rin_*_delay_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend chain_nets [[$iterm getNet] getName]
    }
  }
}
set_dont_touch [get_nets $chain_nets]
utl::report "hold repair: [llength $chain_nets] ring input chain nets left to the delay chains"
repair_timing -hold -hold_margin 0.08 -verbose
detailed_placement
# The incremental reroute runs no congestion iterations of its own, and with
# the correlated wire parasitics the repair's 400 buffers and 180 hold
# buffers left overflow there (GRT-0116) where the first route had none. The
# block is routed again from scratch once repair is done.
global_route -end_incremental -allow_congestion

# The fresh route of R24 left one track of overflow on Metal5 in two cells of
# the gap between the core's top edge and the pad ring, where repair's
# buffers push horizontal detours. Metal5 carries 18% of its capacity, so its
# reserve is lowered for this route.
set_global_routing_layer_adjustment Metal5 0.10
if {[catch {
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file [file join $report_dir 6_route_congestion_repair.rpt]
} message]} {
  write_db [file join $build_dir 6_1_grt_failed.odb]
  error "global route after repair: $message"
}

# The antenna repair's reroutes can take a net far round a macro (R26: a
# nor3_1's net round a retry store, 0.38 pF, -7.3 ns), and no repair can run
# after it in this session (EST-0104, inconsistent parasitics state, also
# after a fresh route). The last route and repair run in a session of their
# own (global_route_final.tcl).
repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
check_placement -verbose
write_db [file join $build_dir 6_1_grt_antenna.odb]
