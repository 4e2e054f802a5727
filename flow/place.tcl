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
# Density caps
foreach {x0 y0 x1 y1 density} $place_density_caps {
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $density
}

global_placement \
  -timing_driven \
  -density $place_density \
  -pad_left 1 \
  -pad_right 1

# The legaliser takes a partial blockage for a full one, so the caps go
# once the cells have been spread
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Stitching adds pins after the constraints were read, so they are read
# again: the timer otherwise reports the scan-data paths from lb_ad[15:0]
# that the functional constraints cut.
if {[file exists $scan_stitch_hook]} {
  source $scan_stitch_hook
  read_sdc $sdc_file
}

# ----------------------------------------------------------------------------
# SRAM pin buffers
# ----------------------------------------------------------------------------
# The macros allow 0.595 ns of slew on their inputs and 64 fF on their
# outputs, far below the cells' own limits. In R10 a buf_1 that repair had
# sized on an estimated load drove 0.145 pF of routed wire into an address
# pin (1.34 ns), and 13 data outputs drove up to 75 fF to a capture register
# up to 350 um away. Every switching input therefore gets a buffer of its
# own in the first row beyond the halo, facing its pins, and so does every
# output whose loads lie beyond the reach below. The buffers are kept, so
# that no later repair removes them or moves the long wire back onto a pin.
set sram_input_buffer  sg13g2_buf_2
set sram_output_buffer sg13g2_buf_4
set sram_output_reach  150.0

proc pin_edge_point {macro pins} {
  set box [$macro getBBox]
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm $pins {
    set pin_box [$iterm getBBox]
    set x_sum [expr {$x_sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  }
  set x [ord::dbu_to_microns [expr {round($x_sum / [llength $pins])}]]
  set y [ord::dbu_to_microns [expr {round($y_sum / [llength $pins])}]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  if {$y - $bottom < $top - $y} {
    set y [expr {$bottom - $::macro_halo - $::row_height}]
  } else {
    set y [expr {$top + $::macro_halo + $::row_height}]
  }
  return [list $x $y]
}

proc iterm_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set sram_buffers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set input_pins [dict create]
  set output_nets {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {[string match *CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[[$other getInst] getMaster] getName]
        }
      }
      if {$driver in {sg13g2_tiehi sg13g2_tielo}} {
        continue
      }
      dict lappend input_pins [$net getName] $iterm
    } elseif {[$iterm isOutputSignal]} {
      lassign [pin_edge_point $macro [list $iterm]] pin_x pin_y
      set reach 0.0
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lassign [[$load getInst] getLocation] load_x load_y
          set distance [expr {abs([ord::dbu_to_microns $load_x] - $pin_x) + abs([ord::dbu_to_microns $load_y] - $pin_y)}]
          set reach [expr {max($reach, $distance)}]
        }
      }
      if {$reach > $sram_output_reach} {
        lappend output_nets [list $net $iterm]
      }
    }
  }

  dict for {net_name pins} $input_pins {
    set name sram_in_[llength $sram_buffers]
    insert_buffer -buffer_cell $sram_input_buffer -net [get_nets $net_name] \
      -load_pins [lmap iterm $pins {iterm_pin $iterm}] \
      -location [pin_edge_point $macro $pins] -buffer_name $name -net_name ${name}_net
    lappend sram_buffers $name
  }

  foreach entry $output_nets {
    lassign $entry net iterm
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [iterm_pin $load]
      }
    }
    set name sram_out_[llength $sram_buffers]
    insert_buffer -buffer_cell $sram_output_buffer -net [get_nets [$net getName]] -load_pins $loads \
      -location [pin_edge_point $macro [list $iterm]] -buffer_name $name -net_name ${name}_net
    lappend sram_buffers $name
  }
}
set_dont_touch [get_cells $sram_buffers]
utl::report "sram pin buffers: [llength $sram_buffers]"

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
set_dont_use $dont_use_cells
set_dont_use $repair_dont_use
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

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
