# ============================================================================
# clock_tree_report.tcl  Insertion delay, skew and depth of each clock tree
# ============================================================================

source flow/config.tcl
set_thread_count 4

if {![info exists ::env(CORNER)] || $::env(CORNER) ni {slow fast}} {
  error "CORNER must be slow or fast"
}
if {![info exists ::env(CLOCK_REPORT)]} {
  error "CLOCK_REPORT must name the report file"
}
set corner $::env(CORNER)
set report $::env(CLOCK_REPORT)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]

# ----------------------------------------------------------------------------
# Corner libraries and database
# ----------------------------------------------------------------------------
# One corner a session, as in the hand-off: with both loaded, the fast
# timing takes slow delays on some arcs.
set libraries(slow) [concat [list $cell_lib_slow $io_lib_slow] $sram_libs_slow]
set libraries(fast) [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                          $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
  lappend libraries(fast) $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
foreach library $libraries($corner) {
  read_liberty $library
}

set database [file join $build_dir $stage.odb]
read_db $database

set ::clock_tree_built 1
read_sdc flow/sdc/tringa_func.sdc

# The figures are the tree's own delays, so the OCV derates of the
# constraints are taken out, and every sink takes its late arrival.
unset_timing_derate

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set handoff_spef [file join $build_dir handoff tringa_chip_$corner.spef]
if {[file exists $handoff_spef]} {
  read_spef $handoff_spef
  set parasitics "hand-off SPEF $handoff_spef"
} else {
  source flow/parasitics.tcl
  set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  adjust_rc -res_factor $rc_scale($corner) -cc_factor $rc_scale($corner) -gndc_factor $rc_scale($corner)
  set spef [file rootname $report].spef
  write_spef $spef
  read_spef $spef
  set parasitics "no hand-off SPEF, extracted with the flow's rules at scale $rc_scale($corner)"
}
utl::report "clock trees: $corner corner, $parasitics"

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------
# From the source net through every cell whose output carries the clock, to
# the register clock pins. Buffers and inverters count as levels, and the
# inversions give which edge of a sink pin follows the source's rising edge.
proc walk_tree {clock registers} {
  set source [get_property $clock sources]
  set net [get_nets -quiet [get_name $source]]
  if {[llength $net] != 1 || $net eq "NULL"} {
    error "no net of clock source [get_full_name $source]"
  }
  set clock_name [get_name $clock]
  set queue [list [list $net 0 0]]
  set seen [dict create [get_full_name $net] 1]
  set sinks [dict create]
  set buffers 0
  set gates 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net depth inverted
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set pin_name [get_full_name $pin]
      if {[dict exists $registers $pin_name]} {
        dict set sinks $pin_name [list $pin $depth $inverted]
        continue
      }
      set cell [get_cells -of_objects $pin]
      # The bond pads have no timing view.
      set lib_cell [get_lib_cells -quiet -of_objects $cell]
      if {$lib_cell in {{} NULL}} {
        continue
      }
      set step 0
      set flip 0
      if {[get_property $lib_cell is_buffer]} {
        set step 1
      } elseif {[get_property $lib_cell is_inverter]} {
        set step 1
        set flip 1
      }
      set passed 0
      foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        if {$clock_name ni [lmap carried [get_property $output clocks] {get_name $carried}]} {
          continue
        }
        set next [get_nets -of_objects $output]
        if {$next in {{} NULL} || [dict exists $seen [get_full_name $next]]} {
          continue
        }
        dict set seen [get_full_name $next] 1
        lappend queue [list $next [expr {$depth + $step}] [expr {$inverted ^ $flip}]]
        set passed 1
      }
      if {$passed && $step} {
        incr buffers
      } elseif {$passed && ![string match sg13g2_IOPad* [get_name $lib_cell]]} {
        incr gates
      }
    }
  }
  return [list $sinks $buffers $gates]
}

# ----------------------------------------------------------------------------
# Figures by clock
# ----------------------------------------------------------------------------
# Registers by the clocks that reach their clock pins. all_registers -clock
# ignores case analysis and puts the registers behind the test clock muxes
# under clk_core, so each pin's own clocks decide.
set register_clocks [dict create]
foreach clock [all_clocks] {
  dict set register_clocks [get_name $clock] {}
}
foreach pin [all_registers -clock_pins] {
  foreach carried [get_property $pin clocks] {
    dict lappend register_clocks [get_name $carried] $pin
  }
}

proc extremes {arrivals} {
  set sorted [lsort -real -index 0 $arrivals]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

set rows {}
set extreme_pins {}
set unreached {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    continue
  }
  set name [get_name $clock]
  set registers [dict create]
  foreach pin [dict get $register_clocks $name] {
    dict set registers [get_full_name $pin] \
      [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
  }
  lassign [walk_tree $clock $registers] sinks buffers gates

  # The SRAM clock pins sit on branches of their own, so the skew of the
  # flops alone is given as well.
  set arrivals {}
  set flop_arrivals {}
  set levels 0
  dict for {pin_name entry} $sinks {
    lassign $entry pin depth inverted
    set edge [expr {$inverted ? "fall" : "rise"}]
    set arrival [list [get_property $pin arrival_max_$edge] $pin_name]
    lappend arrivals $arrival
    if {![dict get $registers $pin_name]} {
      lappend flop_arrivals $arrival
    }
    set levels [expr {max($levels, $depth)}]
  }
  set missing [expr {[dict size $registers] - [dict size $sinks]}]
  if {$missing || [llength $flop_arrivals] == 0} {
    lappend unreached "$name $missing"
    continue
  }
  lassign [extremes $arrivals] earliest latest
  lassign [extremes $flop_arrivals] flop_earliest flop_latest
  lappend rows [format "%-9s %-8s %-6s %9d %6d %7d %6d %7d %11.3f %9.3f %7.3f %12.3f" $name \
    [get_full_name [get_property $clock sources]] $corner [dict size $registers] \
    [expr {[dict size $registers] - [llength $flop_arrivals]}] $buffers $gates $levels \
    [lindex $earliest 0] [lindex $latest 0] [expr {[lindex $latest 0] - [lindex $earliest 0]}] \
    [expr {[lindex $flop_latest 0] - [lindex $flop_earliest 0]}]]
  lappend extreme_pins [format "%-9s earliest %s, latest %s" $name [lindex $earliest 1] [lindex $latest 1]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
file mkdir [file dirname $report]
set out [open $report w]
puts $out "# $database, functional mode, $corner corner, no OCV derate, $parasitics"
puts $out [format "%-9s %-8s %-6s %9s %6s %7s %6s %7s %11s %9s %7s %12s" clock source corner registers macros \
  buffers gates levels earliest_ns latest_ns skew_ns flop_skew_ns]
foreach row $rows {
  puts $out $row
}
puts $out ""
foreach line $extreme_pins {
  puts $out $line
}
close $out
puts [exec cat $report]

# Registers that the walk did not reach would leave the figures short.
if {[llength $unreached] > 0} {
  error "clock trees: registers not reached from the source: [join $unreached {, }]"
}
