# ============================================================================
# closure.tcl  Placement and cell ECO on the routed database for what the
#              general repair cannot reach
# ============================================================================
# The ECO stage repairs with the resizer, which leaves kept cells, clock-tree
# nets and the ring outputs (judged one corner a session) alone. On the
# routed layout of release 1.2 (run R20) sign-off failed on three items that
# lie exactly there:
#
#   - setup -0.789 ns from rin_data[14] to its elastic-buffer register: the
#     bit's six kept delay cells were legalised in a zigzag, two of them
#     235 um from the others, and the chain's wire took 1.9 ns;
#   - output hold -0.004 ns on rout_data[7] at the fast corner, with six more
#     ring outputs under 0.02 ns, while their slow-corner setup kept 0.66 to
#     0.83 ns;
#   - clk_host port skew 0.625 ns against 0.6 ns at the slow corner: the
#     tree's level-5 net clknet_5_31_0_lclk_core ran 1.5 mm to two leaf
#     buffers and took 0.48 ns of wire delay before eight lb_ad registers.
#
# This stage mends each cause by a rule, not by instance name:
#
#   1. A delay chain behind an input pad whose path from the pad to its sink
#      detours by more than chain_detour_limit is placed again, its cells
#      evenly along the L-shaped path from the pad pin to the sink.
#   2. The last delay cell in front of each ring output pad becomes the one
#      of the candidate cells that leaves the larger of the port's setup
#      slack (slow) and hold slack (fast) the larger, each read in a session
#      of its own corner (flow/ring_output_cells.tcl).
#   3. A clock-tree net whose wire delay to some load exceeds
#      clock_wire_limit at the slow corner gets a buf_16 repeater at the
#      midpoint between its driver and its far loads, which take it over.
#   4. A register data pin under test_hold_margin of hold in shift or
#      capture, at the slow or fast corner, each read in a session of its
#      own (flow/test_hold.tcl), gets a delay cell in front of it that covers
#      the shortfall, where its functional setup keeps
#      test_hold_setup_margin.
#   5. On each register-to-register path under setup_fix_margin of setup,
#      every driver whose output slew exceeds setup_slew_limit at the slow
#      corner is strengthened: a small buffer becomes a buf_8, and another
#      gate gets a buf_8 that takes over its loads.
#   6. Every core driver over a slew or capacitance limit on the stage's
#      extraction is strengthened in the same way.
#
# Rule 4 came from the 1.3 layout (run R22), where sign-off read -0.024 ns
# of hold in both test modes on the host FIFOs' pointer synchronizers, and
# rule 5 from the 1.4 layout (run R23), where the ECO stage's repair left
# -0.28 ns of setup on the stage's extraction behind weak buffers, and a
# buf_1 over its capacitance limit that the ECO stage's repair had left.
#
# Everything else stays placed; only nets whose pins change or move are
# routed again. The stage reads 7_eco and writes 7_closure with its
# extraction and reports.

source flow/config.tcl
set_thread_count $thread_count
source flow/corners.tcl

set stage_input  7_eco
set stage_output 7_closure

read_db [file join $build_dir $stage_input.odb]
set block [ord::get_db_block]
read_flow_constraints
set_dont_use $dont_use_cells
set_dont_use $repair_dont_use
set_flow_parasitics
foreach corner {slow fast} {
  read_spef -corner $corner [file join $build_dir ${stage_input}_$corner.spef]
}

set report_dir [file join $build_dir reports]
file mkdir $report_dir
set antenna_cell sg13g2_antennanp
set row_fill {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

set chain_detour_limit 100.0
set chain_setup_margin 1.0
set ring_margin        0.1
set clock_wire_limit   0.30
set ring_output_cells  {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

report_worst_slack -max
report_worst_slack -min
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Centre of an instance pin's shapes, in microns
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set location [[$iterm getInst] getLocation]
    set master [[$iterm getInst] getMaster]
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[join $location ,]/[$master getName]"
  }
  return [lsort $pins]
}

# Latest arrival at a pin over the loaded corners (the slow one binds)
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

# ----------------------------------------------------------------------------
# 1. Input delay chains
# ----------------------------------------------------------------------------
# A chain is the run of kept delay cells (named *_delay_*) that starts at an
# input pad's core pin, each cell the only load of the net before it besides
# antenna diodes. Its sink is the first load after the chain that is not a
# delay cell; where the last net has several, the farthest from the pad
# counts. The antenna repair put each diode beside the gate whose input it
# protects, so a diode on a chain cell's input moves with that cell.
set chain_moves {}
foreach pad [$block getInsts] {
  if {![string match u_pad_* [$pad getName]]} {
    continue
  }
  set p2c [$pad findITerm p2c]
  if {$p2c eq "NULL" || [$p2c getNet] eq "NULL"} {
    continue
  }
  set start [iterm_centre $p2c]
  set net [$p2c getNet]
  set cells {}
  set cell_diodes [dict create]
  while {1} {
    set loads {}
    set diodes {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] getName] eq $antenna_cell} {
        lappend diodes [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match *_delay_* [[[lindex $loads 0] getInst] getName]]
        && [string match sg13g2_dlygate* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set cell [[lindex $loads 0] getInst]
      lappend cells $cell
      dict set cell_diodes [$cell getName] $diodes
      set net [[output_iterm $cell] getNet]
      continue
    }
    break
  }
  if {[llength $cells] == 0} {
    continue
  }
  set sink ""
  set reach -1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set point [iterm_centre $iterm]
      if {[distance $start $point] > $reach} {
        set reach [distance $start $point]
        set sink $point
      }
    }
  }
  if {$sink eq ""} {
    continue
  }

  set walked 0.0
  set previous $start
  foreach cell $cells {
    set here [inst_centre $cell]
    set walked [expr {$walked + [distance $previous $here]}]
    set previous $here
  }
  set walked [expr {$walked + [distance $previous $sink]}]
  set detour [expr {$walked - [distance $start $sink]}]
  if {$detour <= $chain_detour_limit} {
    continue
  }
  # Chains that hold a test-mode or fast-corner hold margin and keep setup
  # to spare stay as they are.
  set bterms [[[$pad findITerm pad] getNet] getBTerms]
  if {[llength $bterms] != 1} {
    error "closure: [$pad getName] has [llength $bterms] ports on its pad net"
  }
  set path [find_timing_paths -from [get_ports [[lindex $bterms 0] getName]] -path_delay max]
  if {$path eq "" || [get_property $path slack] >= $chain_setup_margin} {
    continue
  }
  lappend chain_moves [list [$pad getName] $cells $start $sink $detour $cell_diodes]
}

# The cells go evenly along an L-shaped path from the pad pin to the sink,
# the shorter leg first: away from the pad across the I/O channel, then
# along the core edge. The legaliser later puts each on a free site nearby.
proc place_chain {cells start sink cell_diodes} {
  lassign $start sx sy
  lassign $sink ex ey
  set dx [expr {$ex - $sx}]
  set dy [expr {$ey - $sy}]
  set length [expr {abs($dx) + abs($dy)}]
  set count [llength $cells]
  set index 0
  foreach cell $cells {
    incr index
    set along [expr {$length * $index / ($count + 1.0)}]
    if {abs($dx) <= abs($dy)} {
      set first [expr {min($along, abs($dx))}]
      set x [expr {$sx + ($dx < 0 ? -$first : $first)}]
      set rest [expr {$along - $first}]
      set y [expr {$sy + ($dy < 0 ? -$rest : $rest)}]
    } else {
      set first [expr {min($along, abs($dy))}]
      set y [expr {$sy + ($dy < 0 ? -$first : $first)}]
      set rest [expr {$along - $first}]
      set x [expr {$sx + ($dx < 0 ? -$rest : $rest)}]
    }
    set box [$cell getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set cell_x [expr {[ord::microns_to_dbu $x] - $width / 2}]
    set cell_y [expr {[ord::microns_to_dbu $y] - $height / 2}]
    $cell setLocation $cell_x $cell_y
    foreach diode [dict get $cell_diodes [$cell getName]] {
      $diode setLocation [expr {$cell_x - [[$diode getMaster] getWidth]}] $cell_y
    }
  }
}

foreach move $chain_moves {
  lassign $move pad cells start sink detour
  utl::report [format "closure: %s chain of %d cells detours %.0f um; placed along %.0f um from the pad pin to its sink" \
    $pad [llength $cells] $detour [distance $start $sink]]
}

# ----------------------------------------------------------------------------
# 2. Ring output delay cells
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
  exec -ignorestderr env STAGE=$stage_input CORNER=$corner CANDIDATES=$ring_output_cells \
    OUTPUT=[file join $report_dir ${stage_output}_ring_cells_$corner.txt] \
    openroad -no_splash -exit flow/ring_output_cells.tcl
}
proc read_ring_cells {file} {
  set slack [dict create]
  set channel [open $file r]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 3} {
      dict set slack [lindex $line 0] [lindex $line 1] [lindex $line 2]
    } elseif {[string trim $line] ne ""} {
      error "ring output cells: unparsed line '$line' in $file"
    }
  }
  close $channel
  if {[dict size $slack] != 17} {
    error "ring output cells: [dict size $slack] of 17 ports in $file"
  }
  return $slack
}
set ring_setup [read_ring_cells [file join $report_dir ${stage_output}_ring_cells_slow.txt]]
set ring_hold [read_ring_cells [file join $report_dir ${stage_output}_ring_cells_fast.txt]]

set ring_swaps {}
dict for {port by_master} $ring_setup {
  set best ""
  set best_margin ""
  foreach master $ring_output_cells {
    set margin [expr {min([dict get $by_master $master], [dict get $ring_hold $port $master])}]
    if {$best eq "" || $margin > $best_margin} {
      set best $master
      set best_margin $margin
    }
  }
  if {[regexp {^rout_data\[([0-9]+)\]$} $port -> bit]} {
    set pad [$block findInst u_pad_rout_data_$bit]
  } else {
    set pad [$block findInst u_pad_$port]
  }
  set cell [[driver_iterm [[$pad findITerm c2p] getNet]] getInst]
  set now [[$cell getMaster] getName]
  set margin_now [expr {min([dict get $by_master $now], [dict get $ring_hold $port $now])}]
  utl::report [format "closure: %s %s leaves %.3f ns (setup %.3f, hold %.3f); %s leaves %.3f ns" \
    $port $now $margin_now [dict get $by_master $now] [dict get $ring_hold $port $now] $best $best_margin]
  if {$best ne $now && $margin_now < $ring_margin} {
    lappend ring_swaps [list $cell $best]
  }
}

# ----------------------------------------------------------------------------
# 3. Long clock-tree nets
# ----------------------------------------------------------------------------
# Arrivals are searched only once a slack has been asked for.
sta::worst_slack -max
set clock_repeaters {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [output_iterm $inst]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set start [pin_arrival [$inst getName]/[[$output getMTerm] getName]]
  if {$start eq ""} {
    continue
  }
  set delays {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set time [pin_arrival $name]
    if {$time eq ""} {
      continue
    }
    set delay [expr {($time - $start) * 1e9}]
    lappend delays [list $iterm $name $delay]
    set worst [expr {max($worst, $delay)}]
  }
  if {$worst <= $clock_wire_limit} {
    continue
  }
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $delays {
    lassign $entry iterm name delay
    if {$delay > $worst / 2} {
      lappend far $name
      lassign [iterm_centre $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  lassign [iterm_centre $output] driver_x driver_y
  set x [expr {($driver_x + $sum_x / [llength $far]) / 2}]
  set y [expr {($driver_y + $sum_y / [llength $far]) / 2}]
  lappend clock_repeaters [list [$net getName] $far [list $x $y] $worst]
  utl::report [format "closure: clock net %s has %.3f ns of wire delay; a repeater at (%.0f, %.0f) takes %s" \
    [$net getName] $worst $x $y [join $far {, }]]
}

# ----------------------------------------------------------------------------
# 4. Test-mode hold
# ----------------------------------------------------------------------------
# In shift and capture clk drives the host registers through u_lclk_mux,
# whose core-side input the ECO stage moves after the route stage's
# test-mode hold repair, so paths between the host and core trees keep hold
# only by the balance of the two trees. Both test modes run clk at 25 MHz,
# so the functional setup is the one to keep. A cell's nominal delay is
# its fast-corner delay on a short net.
set test_hold_margin       0.05
set test_hold_setup_margin 1.0
set test_hold_cells        {sg13g2_dlygate4sd1_1 0.07 sg13g2_dlygate4sd2_1 0.12 sg13g2_dlygate4sd3_1 0.20}

proc read_test_hold {stage tag} {
  set worst [dict create]
  foreach mode {shift capture} {
    foreach corner {slow fast} {
      set file [file join $::report_dir ${::stage_output}_test_hold_${tag}_${mode}_$corner.txt]
      exec -ignorestderr env STAGE=$stage CORNER=$corner MODE=$mode MARGIN=$::test_hold_margin OUTPUT=$file \
        openroad -no_splash -exit flow/test_hold.tcl
      set channel [open $file r]
      foreach line [split [read $channel] "\n"] {
        if {[string trim $line] eq ""} {
          continue
        }
        if {[llength $line] != 3} {
          error "test hold: unparsed line '$line' in $file"
        }
        lassign $line endpoint startpoint slack
        if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 1]} {
          dict set worst $endpoint [list $startpoint $slack $mode $corner]
        }
      }
      close $channel
    }
  }
  return $worst
}

set hold_cells {}
dict for {endpoint entry} [read_test_hold $stage_input before] {
  lassign $entry startpoint slack mode corner
  set split [string last / $endpoint]
  if {$split < 0 || [string first / $startpoint] < 0} {
    utl::report [format "closure: test hold %s from %s %.3f ns (%s, %s) is a port path, left to the port delay cells" \
      $endpoint $startpoint $slack $mode $corner]
    continue
  }
  set path [find_timing_paths -to [get_pins $endpoint] -path_delay max]
  set setup [expr {$path eq "" ? "unconstrained" : [format %.3f [get_property $path slack]]}]
  if {$setup ne "unconstrained" && $setup < $test_hold_setup_margin} {
    utl::report [format "closure: test hold %s %.3f ns (%s, %s) left, functional setup %.3f ns" \
      $endpoint $slack $mode $corner $setup]
    continue
  }
  set shortfall [expr {$test_hold_margin - $slack}]
  set master ""
  foreach {cell delay} $test_hold_cells {
    set master $cell
    if {$delay >= $shortfall} {
      break
    }
  }
  set iterm [[$block findInst [string range $endpoint 0 [expr {$split - 1}]]] findITerm \
    [string range $endpoint [expr {$split + 1}] end]]
  lappend hold_cells [list $endpoint $master [iterm_centre $iterm]]
  utl::report [format "closure: test hold %s from %s %.3f ns (%s, %s), functional setup %s; %s in front" \
    $endpoint $startpoint $slack $mode $corner $setup $master]
}

# ----------------------------------------------------------------------------
# 5. Slow drivers on register paths under the setup margin
# ----------------------------------------------------------------------------
# The ECO stage repairs setup on its estimate of the touched nets, and their
# routed wires can come out longer. On the 1.4 layout (run R23) its repair
# ended at +0.050 ns on the estimate and the extraction read -0.28 ns at the
# enable of the gather unit's spill clock gate: a buf_2 that repair_design
# had put on a fanout net drove 0.22 pF at 0.69 ns of slew, and the buf_1
# after it 0.11 pF at 0.67 ns. On each register-to-register path under
# setup_fix_margin on this stage's extraction, every driver whose output
# slew at the slow corner exceeds setup_slew_limit is strengthened: a buf_1,
# buf_2 or buf_4 becomes a buf_8, and any other gate gets a buf_8 beside it
# that takes over its loads. Delay cells (they hold hold), kept cells, clock
# nets, macros and pads are left alone, and so are paths from or to a port,
# which rules 1 and 2 and the port budgets govern.
set setup_fix_margin 0.10
set setup_slew_limit 0.35

set setup_resizes {}
set setup_buffers {}
set setup_paths [find_timing_paths -path_delay max -slack_max $setup_fix_margin \
  -group_path_count 1000 -endpoint_path_count 1]
set setup_seen [dict create]
set setup_path_count 0
foreach path $setup_paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port] || [get_property $end is_port]} {
    continue
  }
  incr setup_path_count
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"
        || [get_property $pin slew_max] <= $setup_slew_limit} {
      continue
    }
    set db_iterm [sta::sta_to_db_pin $pin]
    set driver [$db_iterm getInst]
    set db_net [$db_iterm getNet]
    set master [[$driver getMaster] getName]
    if {$db_net eq "NULL" || [$driver isDoNotTouch] || [[$driver getMaster] isBlock]
        || [string match u_pad_* [$driver getName]] || [string match clkbuf* [$driver getName]]
        || [$db_net getSigType] eq "CLOCK" || [string match sg13g2_dlygate* $master]
        || [dict exists $setup_seen [$driver getName]]} {
      continue
    }
    dict set setup_seen [$driver getName] 1
    utl::report [format "closure: setup driver %s (%s) %.3f ns of slew on %s, path slack %.3f ns to %s" \
      [$driver getName] $master [get_property $pin slew_max] [$db_net getName] [get_property $path slack] \
      [get_full_name $end]]
    if {[regexp {^sg13g2_buf_(1|2|4)$} $master]} {
      lappend setup_resizes [$driver getName]
    } else {
      lappend setup_buffers [list [$db_net getName] [iterm_centre $db_iterm]]
    }
  }
}
utl::report "closure: $setup_path_count register paths under $setup_fix_margin ns of setup; [llength $setup_resizes] buffers to buf_8, [llength $setup_buffers] buf_8 added"

# ----------------------------------------------------------------------------
# 6. Slew and capacitance left on the extraction
# ----------------------------------------------------------------------------
# The ECO stage repairs slew and capacitance on its estimate of the touched
# nets. On the 1.4 layout (run R23) a buf_1 of the placement repair,
# place23449, drove 0.31 pF against its limit of 0.30 pF at the slow corner
# from the route stage on, on the flow's extraction and in sign-off, where
# the pending capacitance row of the lb_ad ports covers every capacitance
# item. Every core driver that the stage's extraction finds over a slew or
# capacitance limit is strengthened as in rule 5; a delay cell keeps its
# master and gets a buf_8 after it. Pad pins, ports, kept cells, clock nets
# and macros are left alone, as in the ECO stage.
set electrical_report [file join $report_dir ${stage_output}_electrical_before.rpt]
report_check_types -max_slew -max_capacitance -violators > $electrical_report
set channel [open $electrical_report r]
set electrical_lines [split [read $channel] "\n"]
close $channel
set electrical_count 0
foreach line $electrical_lines {
  if {![string match "*VIOLATED*" $line]} {
    continue
  }
  set name [string map {\\ ""} [lindex $line 0]]
  if {[string first / $name] < 0 || [string match u_pad_*/pad $name]} {
    continue
  }
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$split + 1}] end]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::report "closure: electrical violator $name left, no connected pin of that name in the database"
    continue
  }
  set db_net [$iterm getNet]
  set driver_term [driver_iterm $db_net]
  if {$driver_term eq "NULL"} {
    continue
  }
  set driver [$driver_term getInst]
  set master [[$driver getMaster] getName]
  if {[$driver isDoNotTouch] || [[$driver getMaster] isBlock] || [string match u_pad_* [$driver getName]]
      || [string match clkbuf* [$driver getName]] || [$db_net getSigType] eq "CLOCK"
      || [dict exists $setup_seen [$driver getName]]} {
    continue
  }
  dict set setup_seen [$driver getName] 1
  incr electrical_count
  utl::report "closure: electrical driver [$driver getName] ($master) on [$db_net getName]: [string trim $line]"
  if {[regexp {^sg13g2_buf_(1|2|4)$} $master]} {
    lappend setup_resizes [$driver getName]
  } else {
    lappend setup_buffers [list [$db_net getName] [iterm_centre $driver_term]]
  }
}
utl::report "closure: $electrical_count drivers over a slew or capacitance limit in the core"

# ----------------------------------------------------------------------------
# Edits, placement and routing
# ----------------------------------------------------------------------------
set needed [expr {[llength $chain_moves] || [llength $ring_swaps] || [llength $clock_repeaters]
                  || [llength $hold_cells] || [llength $setup_resizes] || [llength $setup_buffers]}]
if {$needed} {
  remove_fillers
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # Inside the incremental route, so that the new nets get guides
  global_route -start_incremental

  foreach move $chain_moves {
    lassign $move pad cells start sink detour cell_diodes
    place_chain $cells $start $sink $cell_diodes
  }
  foreach swap $ring_swaps {
    lassign $swap cell master
    $cell setDoNotTouch 0
    replace_cell [$cell getName] $master
    $cell setDoNotTouch 1
  }
  set index 0
  foreach repeater $clock_repeaters {
    lassign $repeater net_name loads location
    set name clkbuf_closure_$index
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $net_name] -load_pins [get_pins $loads] \
      -location $location -buffer_name $name -net_name clknet_closure_$index
    # insert_buffer appends a number to both names: the new net is found
    # from a load that it took.
    lassign [split [lindex $loads 0] /] load_inst load_pin
    set new_net [[[$block findInst $load_inst] findITerm $load_pin] getNet]
    $new_net setSigType CLOCK
    utl::report "closure: repeater [[[driver_iterm $new_net] getInst] getName] drives [$new_net getName]"
    incr index
  }
  set index 0
  foreach entry $hold_cells {
    lassign $entry endpoint master location
    lassign [split $endpoint /] load_inst load_pin
    set load_iterm [[$block findInst $load_inst] findITerm $load_pin]
    insert_buffer -buffer_cell $master -net [get_nets [[$load_iterm getNet] getName]] -load_pins [get_pins $endpoint] \
      -location $location -buffer_name hold_closure_$index -net_name hold_closure_net_$index
    utl::report "closure: [[[driver_iterm [$load_iterm getNet]] getInst] getName] drives $endpoint"
    incr index
  }
  foreach name $setup_resizes {
    replace_cell $name sg13g2_buf_8
  }
  set index 0
  foreach entry $setup_buffers {
    lassign $entry net_name location
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] -location $location \
      -buffer_name setup_closure_$index -net_name setup_closure_net_$index
    incr index
  }

  # Unchanged cells are locked, so that only the moved, new and resized
  # cells move.
  set moved {}
  foreach move $chain_moves {
    foreach cell [lindex $move 1] {
      lappend moved [$cell getName]
      foreach diode [dict get [lindex $move 5] [$cell getName]] {
        lappend moved [$diode getName]
      }
    }
  }
  set fixed_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName] && [lsearch -exact $moved $name] < 0} {
      $inst setPlacementStatus LOCKED
      lappend fixed_insts $inst
    }
  }
  detailed_placement
  foreach inst $fixed_insts {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach move $chain_moves {
    lassign $move pad cells start sink detour
    set walked 0.0
    set previous $start
    foreach cell $cells {
      set here [inst_centre $cell]
      set walked [expr {$walked + [distance $previous $here]}]
      set previous $here
    }
    set walked [expr {$walked + [distance $previous $sink]}]
    utl::report [format "closure: %s chain now walks %.0f um, %.0f um over the direct path" \
      $pad $walked [expr {$walked - [distance $start $sink]}]]
  }
  filler_placement $row_fill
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
  utl::report "closure: $touched touched nets routed again"

  global_route -end_incremental -congestion_report_file [file join $report_dir ${stage_output}_congestion.rpt]
  detailed_route -output_drc [file join $report_dir ${stage_output}_drc.rpt] -verbose 1

  # Rerouted nets can break the antenna rule again.
  set antenna_rounds 0
  while {[check_antennas -report_file [file join $report_dir ${stage_output}_antenna.rpt]] > 0 && $antenna_rounds < 3} {
    incr antenna_rounds
    remove_fillers
    repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
    detailed_placement
    filler_placement $row_fill
    global_connect
    detailed_route -output_drc [file join $report_dir ${stage_output}_drc.rpt] -verbose 1
  }
} else {
  utl::report "closure: nothing to mend"
}

# ----------------------------------------------------------------------------
# Save, then reports on extracted parasitics
# ----------------------------------------------------------------------------
# The database goes out before extraction, which drops the router's patches.
write_db [file join $build_dir $stage_output.odb]

set report_error [catch {
  if {$needed} {
    utl::report "closure: [drt::detailed_route_num_drvs] violations after detailed routing"
    read_extracted_parasitics $stage_output
  } else {
    foreach corner {slow fast} {
      file copy -force [file join $build_dir ${stage_input}_$corner.spef] [file join $build_dir ${stage_output}_$corner.spef]
    }
  }
  utl::report "closure: [check_antennas -report_file [file join $report_dir ${stage_output}_antenna.rpt]] antenna violations"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_design_area
  utl::report [format "closure: setup %.3f ns, hold %.3f ns before; setup %.3f ns, hold %.3f ns after" \
    $setup_before $hold_before [sta::worst_slack -max] [sta::worst_slack -min]]
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    > [file join $report_dir ${stage_output}_setup.rpt]
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    > [file join $report_dir ${stage_output}_hold.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $report_dir ${stage_output}_electrical.rpt]
  foreach corner {slow fast} {
    exec -ignorestderr env STAGE=$stage_output CORNER=$corner openroad -no_splash -exit flow/ring_outputs.tcl
  }
  set test_hold_after [read_test_hold $stage_output after]
  utl::report "closure: [dict size $test_hold_after] test-mode hold endpoints under $test_hold_margin ns after"
  dict for {endpoint entry} $test_hold_after {
    utl::report [format "closure: test hold after %s %.3f ns (%s, %s)" $endpoint {*}[lrange $entry 1 end]]
  }
} message]
if {$report_error} {
  utl::warn FLW 81 "closure reports failed: $message"
}
