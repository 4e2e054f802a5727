# ============================================================================
# eco.tcl  Last timing and slew repair on the routed database
# ============================================================================

source flow/config.tcl
set_thread_count $thread_count
source flow/corners.tcl

# One round by default. With ECO_ROUNDS=2 a second round, in a session of
# its own, repairs what the first left on the first round's own extraction;
# the first then writes 7_eco_1 and the second 7_eco. Extraction drops the
# router's patches from the session's database, so a round cannot go on in
# the session that extracted. The make flow runs one round: in both trials
# of a second round its reroute made setup worse (see the end of this file).
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_rounds ni {1 2} || $eco_round ni {1 2} || $eco_round > $eco_rounds} {
  error "ECO_ROUND $eco_round of ECO_ROUNDS $eco_rounds: one or two rounds"
}
set eco_input  [expr {$eco_round == 1 ? "6_route" : "7_eco_1"}]
set eco_output [expr {$eco_round == $eco_rounds ? "7_eco" : "7_eco_$eco_round"}]
utl::report "eco: round $eco_round, $eco_input to $eco_output"

read_db [file join $build_dir $eco_input.odb]
set block [ord::get_db_block]
read_flow_constraints
set_dont_use $dont_use_cells
set_dont_use $repair_dont_use

# Wire resistance for the buffers that repair adds on routed nets
set_flow_parasitics

set report_dir [file join $build_dir reports]
file mkdir $report_dir
set antenna_cell sg13g2_antennanp
set row_fill {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The stage before extracts each corner after saving its database. They are
# read here, not extracted again, so that this session's wires are the ones
# that the router wrote.
foreach corner {slow fast} {
  read_spef -corner $corner [file join $build_dir ${eco_input}_$corner.spef]
}

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  > [file join $report_dir ${eco_output}_before_setup.rpt]
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  > [file join $report_dir ${eco_output}_before_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $report_dir ${eco_output}_before_electrical.rpt]

# Pad pins and ports are left out of the count: the board's 9 pF load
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
set electrical_before [core_violations [file join $report_dir ${eco_output}_before_electrical.rpt]]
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

# ----------------------------------------------------------------------------
# Test clock multiplexer
# ----------------------------------------------------------------------------
# In shift and capture the host registers take the core clock through
# u_lclk_mux. The tree builder hung its A1 pin on a leaf of the core tree, so
# those registers saw the whole core tree and then the host tree: on the
# routed layout of R09 the host port registers came 1.58 ns after the mean of
# the port registers in the scan modes, where the limit is 1.2 ns. The pin
# moves to the core tree net whose arrival comes nearest the core registers'
# mean arrival less the host tree's latency behind the multiplexer, among
# the trunk nets within 250 um that have a free load. In the functional modes
# the multiplexer passes lclk and the pin is only a load. The latencies are
# read here, in the flow's functional mode, on the extracted parasitics: the
# host tree's from lclk's own arrival at A0, which takes the same path from
# the multiplexer down. The first round moves the pin; the second reports.
proc pin_arrival {name} {
  set latest ""
  foreach vertex [[get_pins $name] vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set time [[$paths next] arrival]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}

# Register and latch clock pins below a net, through buffers and inverters
proc clock_sinks_below {net} {
  set sinks {}
  set stack [list $net]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^sg13g2_(buf|inv|lgcp|slgcp)_} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend stack [$output getNet]
          }
        }
      } elseif {![$master isBlock] && [[$iterm getMTerm] getName] in {CLK GATE_N}} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Pins that no clock reaches in this mode (a register clocked only in test)
# are left out; none reached is an error.
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set time [pin_arrival $pin]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival at any of [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

set test_clock_move {}
# Arrivals are searched only once a slack has been asked for.
sta::worst_slack -max
set test_mux [$block findInst u_lclk_mux.u_mux]
if {$test_mux eq "NULL"} {
  error "u_lclk_mux.u_mux not found"
}
set core_sinks {}
foreach root {clk_pad clk_pad_regs} {
  set root_buffer [$block findInst clkbuf_0_$root]
  if {$root_buffer eq "NULL"} {
    error "clock tree root clkbuf_0_$root not found"
  }
  set core_sinks [concat $core_sinks [clock_sinks_below [[$root_buffer findITerm X] getNet]]]
}
set host_sinks [clock_sinks_below [[$test_mux findITerm X] getNet]]
if {[llength $core_sinks] == 0 || [llength $host_sinks] == 0} {
  error "test clock: [llength $core_sinks] core and [llength $host_sinks] host clock sinks found"
}
set core_mean [mean_arrival $core_sinks]
set host_mean [mean_arrival $host_sinks]
set target [expr {$core_mean - ($host_mean - [pin_arrival u_lclk_mux.u_mux/A0])}]
set a1_iterm [$test_mux findITerm A1]
set a1_now [pin_arrival u_lclk_mux.u_mux/A1]
if {$a1_now eq ""} {
  error "no clock arrival at u_lclk_mux.u_mux/A1"
}
utl::report [format "test clock: core registers %.3f ns, host registers %.3f ns after lclk at A0; A1 on %s at %.3f ns, target %.3f ns" \
  [expr {$core_mean * 1e9}] [expr {($host_mean - [pin_arrival u_lclk_mux.u_mux/A0]) * 1e9}] \
  [[$a1_iterm getNet] getName] [expr {$a1_now * 1e9}] [expr {$target * 1e9}]]
lassign [$test_mux getLocation] mux_x mux_y
set best_net NULL
set best_error [expr {abs($a1_now - $target)}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^clkbuf_[0-9_]+_clk_pad(_regs)?$} $name]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {abs($x - $mux_x) + abs($y - $mux_y) > 250000} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {[llength [$net getITerms]] - 1 >= 8} {
    continue
  }
  set time [pin_arrival $name/X]
  if {$time eq ""} {
    continue
  }
  set error [expr {abs($time - $target)}]
  if {$error < $best_error - 20e-12} {
    set best_error $error
    set best_net $net
  }
}
# The first round decides; the second only reports.
if {$best_net ne "NULL" && $eco_round == 1} {
  set test_clock_move $best_net
  utl::report [format "test clock: A1 moves to %s, %.3f ns from the target" [$best_net getName] [expr {$best_error * 1e9}]]
} else {
  utl::report "test clock: A1 stays on [[$a1_iterm getNet] getName]"
}

# The layout before any edit, to find what changed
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

proc iterm_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# ----------------------------------------------------------------------------
# Ring output registers
# ----------------------------------------------------------------------------
# Each ring output register also drives the next register of its scan chain,
# which the stitch placed up to 340 um away. On R12's routed layout that wire
# put 100 fF on an sdfrbpq_1 (0.78 ns), and rout_data[1] missed setup by
# 0.22 ns with 0.34 ns of hold to spare, while other bits were short of hold.
# The outputs are judged one corner a session, as sign-off does. Where a bit
# has less than the setup margin and more than the hold floor below, a
# buf_2 beside the register takes over its scan load, which takes the wire
# off the data path at the cost of a little hold.
set ring_setup_margin 0.1
set ring_hold_floor   0.2
set ring_scan_reach   100.0
foreach corner {slow fast} {
  exec -ignorestderr env STAGE=$eco_input CORNER=$corner openroad -no_splash -exit flow/ring_outputs.tcl
}
proc read_ring_slack {file} {
  set slack [dict create]
  set channel [open $file r]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} {
      dict set slack [lindex $line 0] [lindex $line 1]
    }
  }
  close $channel
  if {[dict size $slack] != 17} {
    error "ring outputs: [dict size $slack] of 17 ports in $file"
  }
  return $slack
}
set ring_setup [read_ring_slack [file join $report_dir ${eco_input}_ring_outputs_slow.txt]]
set ring_hold [read_ring_slack [file join $report_dir ${eco_input}_ring_outputs_fast.txt]]

set ring_fixes {}
dict for {port setup} $ring_setup {
  set hold [dict get $ring_hold $port]
  if {$setup >= $ring_setup_margin || $hold <= $ring_hold_floor} {
    continue
  }
  if {[regexp {^rout_data\[([0-9]+)\]$} $port -> bit]} {
    set pad [$block findInst u_pad_rout_data_$bit]
  } else {
    set pad [$block findInst u_pad_$port]
  }
  set net [[$pad findITerm c2p] getNet]
  set first_load [$pad findITerm c2p]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      break
    }
    set first_load [$driver findITerm A]
    set net [$first_load getNet]
  }
  if {$driver eq "NULL" || ![string match sg13g2_sdfrbp* [[$driver getMaster] getName]]} {
    utl::report "ring outputs: $port setup [format %.3f $setup] ns, no register behind its buffers"
    continue
  }
  lassign [$driver getLocation] register_x register_y
  set scan_loads {}
  set reach 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || $iterm eq $first_load} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set reach [expr {max($reach, [ord::dbu_to_microns [expr {abs($x - $register_x) + abs($y - $register_y)}]])}]
    lappend scan_loads [iterm_pin $iterm]
  }
  if {$reach <= $ring_scan_reach} {
    utl::report "ring outputs: $port setup [format %.3f $setup] ns, its other loads within [format %.0f $reach] um"
    continue
  }
  set name ring_scan_buffer_[llength $ring_fixes]
  lappend ring_fixes [list $name [$net getName] $scan_loads \
    [list [ord::dbu_to_microns $register_x] [ord::dbu_to_microns $register_y]]]
  utl::report [format "ring outputs: %s setup %.3f ns, hold %.3f ns, scan load %.0f um away goes to %s" \
    $port $setup $hold $reach $name]
}

# ----------------------------------------------------------------------------
# Slew that repair_design leaves
# ----------------------------------------------------------------------------
# On the extracted layout of the first ECO round, repair_design left 72 slew
# violations in the core: SRAM address and enable pins behind a buf_1 that
# drives 0.14 pF (1.23 ns against the macro's 0.595 ns), and gates such as an
# o21ai_1 driving 0.2 pF of routed wire (2.95 ns against 2.51). Each driver
# still over a limit after repair is dealt with here: a buffer becomes a
# buf_8, and any other cell gets a buf_8 beside it that takes over its loads.
# Pad pins and ports are left out, as in the count above; so are clock-tree
# buffers, kept cells and macros.
proc repair_remaining_slew {report} {
  report_check_types -max_slew -violators > $report
  set channel [open $report r]
  set lines [split [read $channel] "\n"]
  close $channel
  set done {}
  set resized 0
  set inserted 0
  foreach line $lines {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    set name [lindex $line 0]
    if {[string first / $name] < 0 || [string match u_pad_*/pad $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set net_name [get_full_name $net]
    if {[lsearch -exact $done $net_name] >= 0} {
      continue
    }
    lappend done $net_name
    set db_net [$::block findNet $net_name]
    set driver NULL
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver isDoNotTouch] || [[$driver getMaster] isBlock]
        || [string match clkbuf* [$driver getName]] || [$db_net getSigType] eq "CLOCK"} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_buf_(1|2|4)$} $master]} {
      replace_cell [$driver getName] sg13g2_buf_8
      incr resized
    } else {
      lassign [$driver getLocation] x y
      set index [expr {$resized + $inserted}]
      insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name slew_fix_${::eco_round}_$index -net_name slew_fix_net_${::eco_round}_$index
      incr inserted
    }
  }
  utl::report "eco: slew left after repair on [llength $done] nets: $resized buffers resized, $inserted buffers inserted"
}

# ----------------------------------------------------------------------------
# Weak drivers on near-critical paths
# ----------------------------------------------------------------------------
# On the routed layout of R14, repair_timing stalled at -0.18 ns on one path:
# an a221oi_1 drove 0.10 pF of routed wire at 1.93 ns of slew (1.63 ns of
# delay), and an a22oi_1 drove 0.07 pF at 0.97 ns. Neither cell comes in a
# larger size, rebuffering fails on the extracted nets (RSZ-0075), and both
# slews lie inside the Liberty limit, so repair_design leaves them. Every
# gate on a path within the setup margin whose output slew exceeds the limit
# below gets a buf_8 beside it that takes over its loads, and a smaller
# buffer there becomes a buf_8. Kept cells, clock nets, macros and pads are
# left out.
set path_slew_limit 0.5

proc split_slow_drivers {slew_limit slack_limit} {
  set paths [find_timing_paths -path_delay max -slack_max $slack_limit \
    -group_path_count 1000 -endpoint_path_count 1]
  set drivers [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"
          || [get_property $pin slew_max] <= $slew_limit} {
        continue
      }
      set db_iterm [sta::sta_to_db_pin $pin]
      set driver [$db_iterm getInst]
      set db_net [$db_iterm getNet]
      if {$db_net eq "NULL" || [$driver isDoNotTouch] || [[$driver getMaster] isBlock]
          || [string match u_pad_* [$driver getName]] || [string match clkbuf* [$driver getName]]
          || [$db_net getSigType] eq "CLOCK"} {
        continue
      }
      dict set drivers [$driver getName] [list $driver [get_nets -of_objects $pin]]
    }
  }
  set resized 0
  set inserted 0
  dict for {name entry} $drivers {
    lassign $entry driver net
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_buf_(1|2|4)$} $master]} {
      replace_cell $name sg13g2_buf_8
      incr resized
    } else {
      lassign [$driver getLocation] x y
      set index [expr {$resized + $inserted}]
      insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name path_fix_${::eco_round}_$index -net_name path_fix_net_${::eco_round}_$index
      incr inserted
    }
  }
  utl::report "eco: [llength $paths] paths within $slack_limit ns, [dict size $drivers] drivers over $slew_limit ns: $resized buffers resized, $inserted buffers inserted"
}

# Repair's own slack fell by 0.20 ns (R11) and 0.27 ns (R12) once the
# touched nets were routed, and sign-off read 0.15 to 0.2 ns better than the
# flow's extraction, so repair keeps 0.25 ns in hand.
set eco_setup_margin 0.25
set eco_hold_margin  0.05
set needed [expr {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin
                  || $electrical_before > 0 || $test_clock_move ne {} || [llength $ring_fixes]}]
if {$needed} {

  if {$test_clock_move ne {}} {
    $a1_iterm disconnect
    $a1_iterm connect $test_clock_move
  }

  remove_fillers
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # Inside the incremental route, so that the new nets get guides
  global_route -start_incremental
  foreach fix $ring_fixes {
    lassign $fix name net_name loads location
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets $net_name] -load_pins $loads \
      -location $location -buffer_name $name -net_name ${name}_net
  }
  repair_design_every_mode -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  split_slow_drivers $path_slew_limit $eco_setup_margin
  repair_timing -setup -setup_margin $eco_setup_margin -verbose
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
  repair_remaining_slew [file join $report_dir ${eco_output}_slew_left.rpt]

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

  # The router's reader ends a wire path at a turn only when the point after
  # the turn has no extension; otherwise it joins the segment before the turn
  # to that point and stops on a diagonal (DRT-1010). The router writes every
  # segment as a path of its own, so its wires read back exactly. Extraction
  # re-encodes each wire as joined paths, and on the routed layout of R10 it
  # left 1,402 nets that turn onto an extended point: the R08 ECOs, whose
  # database was written after extraction, stopped on 72 of them. The route
  # and ECO stages therefore save before they extract, and this guard routes
  # again only the nets that would still be misread.
  proc turns_onto_extension {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        lappend points [list $x $y [expr {$op == $::odb::dbWireDecoder_POINT_EXT}]]
        if {[llength $points] >= 3} {
          lassign [lindex $points end-2] x0 y0
          lassign [lindex $points end-1] x1 y1 extended1
          lassign [lindex $points end] x2 y2 extended2
          set straight [expr {($x0 == $x1 && $x1 == $x2) || ($y0 == $y1 && $y1 == $y2)}]
          if {!$straight && ($extended1 || $extended2)} {
            return 1
          }
        }
      } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
        set points [lrange $points end end]
      } elseif {$op <= $::odb::dbWireDecoder_VWIRE} {
        set points {}
      }
    }
    return 0
  }

  set touched 0
  set misread 0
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
    } elseif {$wire ne "NULL" && [turns_onto_extension $wire]} {
      odb::dbWire_destroy $wire
      incr misread
    }
  }
  utl::report "eco: $touched touched nets rerouted, $misread more whose wires the router would misread"

  global_route -end_incremental -congestion_report_file [file join $report_dir ${eco_output}_congestion.rpt]
  detailed_route -output_drc [file join $report_dir ${eco_output}_drc.rpt] -verbose 1

  # Rerouted nets can break the antenna rule again.
  set antenna_rounds 0
  while {[check_antennas -report_file [file join $report_dir ${eco_output}_antenna.rpt]] > 0 && $antenna_rounds < 3} {
    incr antenna_rounds
    remove_fillers
    repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
    detailed_placement
    filler_placement $row_fill
    global_connect
    detailed_route -output_drc [file join $report_dir ${eco_output}_drc.rpt] -verbose 1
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

write_db [file join $build_dir $eco_output.odb]

set report_error [catch {
  if {$needed} {
    utl::report "eco: [drt::detailed_route_num_drvs] violations after detailed routing"
  }
  # The second round reads the first one's extraction.
  if {$needed || $eco_output eq "7_eco_1"} {
    read_extracted_parasitics $eco_output
  }
  utl::report "eco: [check_antennas -report_file [file join $report_dir ${eco_output}_antenna.rpt]] antenna violations"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_design_area
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    > [file join $report_dir ${eco_output}_setup.rpt]
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    > [file join $report_dir ${eco_output}_hold.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $report_dir ${eco_output}_electrical.rpt]
} message]
if {$report_error} {
  utl::warn FLW 71 "eco reports failed: $message"
}

# ----------------------------------------------------------------------------
# The better of the two rounds
# ----------------------------------------------------------------------------
# Until R10 each round also rerouted some 2,500 nets with extended points,
# so a round's extracted slack could come out worse than the layout it
# started from: on the first try of two rounds, the second took setup from
# -0.350 to -0.95 ns on the flow's extraction, through nets whose new routes
# carried three times the estimated capacitance. The second round
# keeps its layout only if its extracted setup slack is within 10 ps of the
# first round's and its hold slack is met or no worse; otherwise the first
# round's database and extraction stand as 7_eco. A second trial, with the
# slew repair below, went from -0.350 to -0.876 ns.
if {$eco_round == 2 && $needed} {
  if {$report_error} {
    error "eco: round 2 has no extracted slack to compare with round 1"
  }
  set setup_after [sta::worst_slack -max]
  set hold_after [sta::worst_slack -min]
  utl::report [format "eco: round 1 setup %.3f ns, hold %.3f ns; round 2 setup %.3f ns, hold %.3f ns" \
    $setup_before $hold_before $setup_after $hold_after]
  if {$setup_after < $setup_before - 0.01 || ($hold_after < 0 && $hold_after < $hold_before)} {
    file copy -force [file join $build_dir 7_eco_1.odb] [file join $build_dir 7_eco.odb]
    foreach corner {slow fast} {
      file copy -force [file join $build_dir 7_eco_1_$corner.spef] [file join $build_dir 7_eco_$corner.spef]
    }
    utl::report "eco: round 2 is worse; the first round's layout stands as 7_eco"
  } else {
    utl::report "eco: round 2's layout stands as 7_eco"
  }
}
