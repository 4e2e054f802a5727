# ============================================================================
# eco_1_1.tcl  Metal-only request generation ECO on the 1.0 layout
# ============================================================================

source flow/config.tcl
set_thread_count $thread_count
source flow/corners.tcl

set eco_start $::env(ECO_START)
read_db $eco_start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_flow_constraints

set report_dir [file join $build_dir reports]
file mkdir $report_dir
set eco_log [open [file join $report_dir eco_1_1_changes.txt] w]
puts $eco_log "# written by flow/eco_1_1.tcl from $eco_start"

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc fail {message} {
  utl::error FLW 101 "eco_1_1: $message"
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "net $name not found"
  }
  return $net
}

proc inst_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "instance $name not found"
  }
  return $inst
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "net [$net getName] has no driving cell"
}

# Through repair buffers, to the logic cell that makes a net's value
proc source_cell {net} {
  set iterm [driver_of $net]
  set inst [$iterm getInst]
  while {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
    set inst [[driver_of [[pin_of $inst A] getNet]] getInst]
  }
  return $inst
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    fail "[$inst getName] is $master, expected $pattern"
  }
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc mean_point {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [centre_of $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Groups are spare_<n>_<cell>, their tie cells spare_<n>_tie_<k> on nets
# spare_<n>_low_<k>. Each cell of the fix takes the nearest free spare of its
# type; a tie input takes the nearest tie net.
set spares {}
set tie_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_([0-9]+)_tie_[0-9]+$} $name -> group]} {
    lappend tie_nets [[pin_of $inst L_LO] getNet]
  } elseif {[regexp {^spare_([0-9]+)_(\w+)$} $name -> group cell]} {
    dict lappend spares $cell $inst
  }
}
set used_spares {}

proc take_spare {cell point} {
  lassign $point x y
  set best NULL
  set best_distance 1e9
  foreach inst [dict get $::spares $cell] {
    if {[lsearch -exact $::used_spares $inst] >= 0} {
      continue
    }
    lassign [centre_of $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    fail "no free spare $cell"
  }
  lappend ::used_spares $best
  $best setDoNotTouch 0
  puts $::eco_log [format "spare %-24s for point %8.1f %8.1f at %6.1f um" [$best getName] $x $y $best_distance]
  return $best
}

# A tie net keeps at most eight loads.
proc nearest_tie {point} {
  lassign $point x y
  set best NULL
  set best_distance 1e9
  foreach net $::tie_nets {
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    lassign [centre_of [[driver_of $net] getInst]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    fail "no tie net with room near $x $y"
  }
  return $best
}

# Every net whose pins change is rerouted. Existing nets that gain loads are
# kept for the fanout pass.
set touched {}
set gained {}

proc wire {inst pin net} {
  if {[$inst isDoNotTouch]} {
    fail "[$inst getName] is dont_touch"
  }
  set iterm [pin_of $inst $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
  if {![string match eco_* [$net getName]]} {
    dict lappend ::gained [$net getName] $iterm
  }
  puts $::eco_log [format "connect %-40s %-8s %s (was %s)" [$inst getName] $pin [$net getName] \
    [expr {$old eq "NULL" ? "open" : [$old getName]}]]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    fail "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# Output of a spare onto a new net
proc drive {inst pin name} {
  set net [new_net $name]
  wire $inst $pin $net
  return $net
}

# ----------------------------------------------------------------------------
# Incremental global route
# ----------------------------------------------------------------------------
# Started ahead of the edits: the nets made or rewired from here on get new
# guides, and a net made before the start would stay unrouted.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Functional nets of the fix
# ----------------------------------------------------------------------------
set chip_reset [[pin_of [inst_named u_pad_rst_n] p2c] getNet]
set test_mode_net [[pin_of [inst_named u_pad_test_mode] p2c] getNet]

# The branch of a buffered net whose driver is nearest to a point and has
# room below eight loads. test_mode crosses the die; a new pin on its pad net
# drew a long wire that broke the antenna rule on the new gate.
proc nearest_branch {net point} {
  lassign $point x y
  set best NULL
  set best_distance 1e9
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue branch]
    set loads 0
    foreach iterm [$branch getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        lappend queue [[pin_of $inst X] getNet]
      }
    }
    if {$loads >= 8} {
      continue
    }
    lassign [centre_of [[driver_of $branch] getInst]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $branch
      set best_distance $distance
    }
  }
  return $best
}
set tracker_bits [list [net_named {u_core.read_request_tag[0]}] [net_named {u_core.read_request_tag[1]}]]
set end_tag_bits [list [net_named {u_core.response_end_tag[0]}] [net_named {u_core.response_end_tag[1]}] \
                       [net_named {u_core.response_end_tag[2]}]]

set commit_enables {}
set commit_gates {}
foreach tracker {0 1 2 3} {
  set gate [inst_named "u_core.u_read_engine.g_tracker\\\[$tracker\\\].u_commit_gate.u_gate"]
  lappend commit_gates $gate
  lappend commit_enables [[pin_of $gate GATE] getNet]
}

# Hold multiplexers of the staged end and word tags, bit 2
proc hold_mux {held_name new_name} {
  set held [net_named $held_name]
  set new [net_named $new_name]
  foreach iterm [$held getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A0"
        && [[pin_of $inst A1] getNet] eq $new} {
      expect_master $inst sg13g2_mux2_*
      return $inst
    }
  }
  fail "no hold multiplexer from $new_name to $held_name"
}
set end_hold  [hold_mux {u_core.u_read_engine.end_stage_tag[2]} {u_core.response_end_tag[2]}]
set word_hold [hold_mux {u_core.u_read_engine.response_index[4]} {u_core.response_tag[2]}]

# Loads of the loss report's tag bit 2, scan data pins apart
set lost_loads {}
foreach iterm [[net_named {u_core.request_lost_tag[2]}] getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
    lappend lost_loads $iterm
  }
}
if {[llength $lost_loads] == 0} {
  fail "request_lost_tag\[2\] has no functional load"
}

# Retry store 0 write data. Bit 17 carries tag bit 1 in the header word as
# a21oi(header, nor2b(handoff, tag[1])) into the bit's o21ai; bit 18 takes
# the same term with tag bit 2 on the C1 input of its a221oi.
set bit17_out [source_cell [net_named {u_core.u_tx.u_retry0.port_a_data[17]}]]
expect_master $bit17_out sg13g2_o21ai_*
set bit17_term [source_cell [[pin_of $bit17_out A2] getNet]]
expect_master $bit17_term sg13g2_a21oi_*
set header_net [[pin_of $bit17_term A1] getNet]
set tag1_gate [source_cell [[pin_of $bit17_term A2] getNet]]
expect_master $tag1_gate sg13g2_nor2b_*
if {[[pin_of $tag1_gate B_N] getNet] ne [lindex $tracker_bits 1]} {
  fail "bit 17 of the header word is not taken from tag bit 1"
}
set handoff_net [[pin_of $tag1_gate A] getNet]

set bit18_out [source_cell [net_named {u_core.u_tx.u_retry0.port_a_data[18]}]]
expect_master $bit18_out sg13g2_o21ai_*
set bit18_sum [source_cell [[pin_of $bit18_out A2] getNet]]
expect_master $bit18_sum sg13g2_a221oi_*
set bit18_other [[pin_of $bit18_sum C1] getNet]

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# A spare flop takes the nearest leaf of the core clock's register tree that
# has room below the fanout limit of 8. The tree of the clock gates and
# macros arrives about 0.5 ns earlier, and a generation flop on it missed
# hold by 0.08 ns at the fast corner into the staged end tag.
set core_leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_clk_pad_regs [$net getName]]} {
    lappend core_leaves $net
  }
}
if {[llength $core_leaves] == 0} {
  fail "no leaf net of the core clock tree"
}

proc nearest_leaf {point} {
  lassign $point x y
  set best NULL
  set best_distance 1e9
  foreach net $::core_leaves {
    if {[llength [$net getITerms]] - 1 >= 8} {
      continue
    }
    lassign [centre_of [[driver_of $net] getInst]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    fail "no clock leaf with room near $x $y"
  }
  return $best
}

# ----------------------------------------------------------------------------
# Generations
# ----------------------------------------------------------------------------
# One flop a tracker on the chip reset, next = Q xor commit enable, built as
# a21oi(Q, enable, nor2(Q, enable)).
set tag_source [source_cell [lindex $tracker_bits 0]]
set end_source [source_cell [lindex $end_tag_bits 0]]
set generation_point [mean_point [concat $commit_gates [list $tag_source $end_source]]]

# The generations' own reset synchronizer, as tringa_reset_sync: two flops
# released by rst_n and a multiplexer that takes rst_n itself in test mode.
# The first flop's D is 1 from an inverter on a tie net.
set sync_first [take_spare dfrbpq_1 $generation_point]
set sync_point [centre_of $sync_first]
set sync_second [take_spare dfrbpq_1 $sync_point]
set sync_high [take_spare inv_2 $sync_point]
set sync_select [take_spare mux2_1 $sync_point]
wire $sync_high A [nearest_tie $sync_point]
wire $sync_first D [drive $sync_high Y eco_generation_reset_high]
wire $sync_first CLK [nearest_leaf $sync_point]
wire $sync_first RESET_B $chip_reset
wire $sync_second D [drive $sync_first Q eco_generation_reset_meta]
wire $sync_second CLK [nearest_leaf [centre_of $sync_second]]
wire $sync_second RESET_B $chip_reset
wire $sync_select A0 [drive $sync_second Q eco_generation_reset_sync]
wire $sync_select A1 $chip_reset
wire $sync_select S [nearest_branch $test_mode_net $sync_point]
set generation_reset [drive $sync_select X eco_generation_reset]

set generations {}
foreach tracker {0 1 2 3} {
  set enable [lindex $commit_enables $tracker]
  set flop [take_spare dfrbpq_1 $generation_point]
  set flop_point [centre_of $flop]
  set same [take_spare nor2_1 $flop_point]
  set next [take_spare a21oi_1 $flop_point]

  set generation [drive $flop Q eco_generation_$tracker]
  lappend generations $generation
  wire $flop CLK [nearest_leaf $flop_point]
  wire $flop RESET_B $generation_reset
  wire $same A $generation
  wire $same B $enable
  drive $same Y eco_generation_same_$tracker
  wire $next A1 $generation
  wire $next A2 $enable
  wire $next B1 [$block findNet eco_generation_same_$tracker]
  wire $flop D [drive $next Y eco_generation_next_$tracker]
}

# Four to one on two select nets
proc select_generation {name selects point} {
  lassign $::generations g0 g1 g2 g3
  lassign $selects low high
  set mux_low  [take_spare mux2_1 $point]
  set mux_high [take_spare mux2_1 $point]
  set mux_out  [take_spare mux2_1 $point]
  wire $mux_low A0 $g0
  wire $mux_low A1 $g1
  wire $mux_low S $low
  wire $mux_high A0 $g2
  wire $mux_high A1 $g3
  wire $mux_high S $low
  wire $mux_out A0 [drive $mux_low X ${name}_01]
  wire $mux_out A1 [drive $mux_high X ${name}_23]
  wire $mux_out S $high
  return [drive $mux_out X $name]
}

# ----------------------------------------------------------------------------
# Request tag bit 2 into the header word
# ----------------------------------------------------------------------------
set request_generation [select_generation eco_request_generation $tracker_bits [centre_of $tag_source]]

# bit 18 = other | header & ~handoff & generation
set tx_point [centre_of $bit18_sum]
set tx_mask [take_spare mux2_1 $tx_point]
set tx_term [take_spare a21oi_1 $tx_point]
set tx_invert [take_spare inv_2 $tx_point]
wire $tx_mask A0 $request_generation
wire $tx_mask S $handoff_net
wire $tx_term A1 $header_net
wire $tx_term A2 [drive $tx_mask X eco_header_generation]
wire $tx_term B1 $bit18_other
wire $tx_invert A [drive $tx_term Y eco_store_bit18_n]
wire $bit18_sum C1 [drive $tx_invert Y eco_store_bit18]

# ----------------------------------------------------------------------------
# End of a response: a stale generation stages as tag bit 2
# ----------------------------------------------------------------------------
set end_point [centre_of $end_hold]
set end_generation [select_generation eco_end_generation [lrange $end_tag_bits 0 1] $end_point]
set end_same [take_spare nor2_1 $end_point]
set end_stale [take_spare a21oi_1 $end_point]
set end_tag2 [lindex $end_tag_bits 2]
wire $end_same A $end_tag2
wire $end_same B $end_generation
wire $end_stale A1 $end_tag2
wire $end_stale A2 $end_generation
wire $end_stale B1 [drive $end_same Y eco_end_same]
wire $end_hold A1 [drive $end_stale Y eco_end_stale]

# ----------------------------------------------------------------------------
# Word tags and loss reports: bit 2 is the generation, not a tracker bit
# ----------------------------------------------------------------------------
wire $word_hold A1 [nearest_tie [centre_of $word_hold]]
foreach iterm $lost_loads {
  set inst [$iterm getInst]
  wire $inst [[$iterm getMTerm] getName] [nearest_tie [centre_of $inst]]
}

# ----------------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------------
# An existing net that now drives more than eight loads, the cells' fanout
# limit, hands its new loads to a spare buf_2, with its scan data pins first
# and then its nearest loads until it is back at eight. Clock and tie nets
# are chosen with room and are left out.
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set buffer_count 0
set buffer_of {}
foreach name [lsort [dict keys $gained]] {
  set net [net_named $name]
  if {[lsearch -exact $core_leaves $net] >= 0 || [lsearch -exact $tie_nets $net] >= 0} {
    continue
  }
  set loads [input_loads $net]
  if {[llength $loads] <= 8} {
    continue
  }
  set new_loads [lsort -unique [dict get $gained $name]]

  # Beside the net's own pins, so that the long wire is the buffer's output
  # with the new gates on it, not a branch of the old net to one small gate
  set old_pins {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $new_loads $iterm] < 0} {
      lappend old_pins [$iterm getInst]
    }
  }
  set buffer [take_spare buf_2 [mean_point $old_pins]]
  lassign [centre_of $buffer] buffer_x buffer_y
  set buffered [drive $buffer X eco_buffer_$buffer_count]
  dict set buffer_of $name $buffered
  incr buffer_count

  set others {}
  foreach iterm $loads {
    if {[lsearch -exact $new_loads $iterm] >= 0 || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    lassign [centre_of [$iterm getInst]] x y
    set scan [expr {[[$iterm getMTerm] getName] eq "SCD" ? 0 : 1}]
    lappend others [list $scan [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}] $iterm]
  }
  set moving $new_loads
  set extra [expr {[llength $loads] + 1 - [llength $new_loads] - 8}]
  foreach entry [lrange [lsort -index 0 -integer [lsort -index 1 -real $others]] 0 [expr {$extra - 1}]] {
    lappend moving [lindex $entry 2]
  }
  wire $buffer A $net
  foreach iterm $moving {
    wire [$iterm getInst] [[$iterm getMTerm] getName] $buffered
  }
  if {[llength [input_loads $net]] > 8 || [llength [input_loads $buffered]] > 8} {
    fail "$name still drives more than eight loads after buffering"
  }
}

# ----------------------------------------------------------------------------
# Capacitance
# ----------------------------------------------------------------------------
# The sign-off of release 1.0 finds three core outputs over their Liberty
# limit of 300 fF at the slow corner, each a weak cell on a long wire:
# _77744_/Q (sdfrbpq_1, u_core.queue_word_valid, 317 fF, loads 510 and
# 600 um away and a scan data pin beside it), and place21687/X and
# place21678/X (buf_1, 308 and 301 fF, each to one buf_8 640 um north, on
# stream buffer read data towards the retry stores). A spare buf_2 (600 fF)
# takes the far loads. It stands nearest to the point a quarter of the way
# from the driver towards them, so that the driver keeps a short wire; a
# load within 60 um stays on the driver. The old net's wire is removed, or
# its branches to the far loads would stay on the driver as floating metal.
set capacity_nets {}
set capacity_count 0
foreach {name pin master} {_77744_ Q sg13g2_sdfrbpq_1 place21687 X sg13g2_buf_1 place21678 X sg13g2_buf_1} {
  set inst [inst_named $name]
  expect_master $inst $master
  set net [[pin_of $inst $pin] getNet]
  lassign [centre_of $inst] dx dy
  set far {}
  set far_insts {}
  foreach iterm [input_loads $net] {
    lassign [centre_of [$iterm getInst]] x y
    if {abs($x - $dx) + abs($y - $dy) > 60.0} {
      lappend far $iterm
      lappend far_insts [$iterm getInst]
    }
  }
  if {[llength $far] == 0} {
    fail "[$net getName] has no load beyond 60 um"
  }
  lassign [mean_point $far_insts] fx fy
  set buffer [take_spare buf_2 [list [expr {$dx + 0.25 * ($fx - $dx)}] [expr {$dy + 0.25 * ($fy - $dy)}]]]
  set buffered [drive $buffer X eco_capacity_$capacity_count]
  incr capacity_count
  wire $buffer A $net
  foreach iterm $far {
    wire [$iterm getInst] [[$iterm getMTerm] getName] $buffered
  }
  lappend capacity_nets $net
}

# ----------------------------------------------------------------------------
# Route the touched nets
# ----------------------------------------------------------------------------
# A tie net whose loads all went to the fix takes one input of an unused
# spare of its group from another tie net, since the router stops on a net
# with one pin (DRT-0222) and a tie cell with nothing connected drops out of
# the netlist.
proc refill_tie_nets {} {
  foreach net [lsort -unique $::touched] {
    if {![regexp {^(spare_[0-9]+)_low_[0-9]+$} [$net getName] -> group] || [llength [input_loads $net]] > 0} {
      continue
    }
    set donor NULL
    foreach other $::tie_nets {
      if {$other eq $net || ![string match ${group}_low_* [$other getName]]} {
        continue
      }
      set loads [input_loads $other]
      if {[llength $loads] < 2} {
        continue
      }
      foreach iterm $loads {
        if {[lsearch -exact $::used_spares [$iterm getInst]] < 0} {
          set donor $iterm
          break
        }
      }
      if {$donor ne "NULL"} {
        break
      }
    }
    if {$donor eq "NULL"} {
      fail "no unused spare input for the emptied tie net [$net getName]"
    }
    set spare [$donor getInst]
    $spare setDoNotTouch 0
    wire $spare [[$donor getMTerm] getName] $net
    $spare setDoNotTouch 1
  }
}
refill_tie_nets
set touched [lsort -unique $touched]
utl::report "eco_1_1: [llength $used_spares] spare cells used, [llength $touched] nets to reroute"

# Existing nets keep their wires, and the router joins each new pin to the
# old wire. Routed again whole, long nets broke the antenna rule at pins far
# from the change (trials 1 to 4 of R17).
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![string match eco_* [$net getName]] && ![string match spare_*_low_* [$net getName]]
      && [lsearch -exact $capacity_nets $net] < 0} {
    continue
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file [file join $report_dir eco_1_1_congestion.rpt]
detailed_route -output_drc [file join $report_dir eco_1_1_drc.rpt] -verbose 1

# ----------------------------------------------------------------------------
# Antenna
# ----------------------------------------------------------------------------
# A rerouted net can break the antenna rule. No diode may be added, and on a
# routed database repair_antennas -jumper_only inserts no jumper (GRT-0121).
# The input of an unused spare inverter beside the failing pin adds gate
# area to the net instead (0.48 um2 against 0.18 to 0.4 um2 for most inputs),
# and the net is routed again.
proc antenna_failures {report} {
  set failures {}
  set channel [open $report r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      unset -nocomplain pin_inst
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)/\S+\s} $line -> inst]} {
      set pin_inst $inst
      continue
    }
    if {[string match "*VIOLATED*" $line] && [info exists net] && [info exists pin_inst]} {
      dict set failures $net $pin_inst
    }
  }
  close $channel
  return $failures
}

set antenna_report [file join $report_dir eco_1_1_antenna.rpt]
set antenna_rounds 0
while {[check_antennas -report_file $antenna_report] > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  set failures [antenna_failures $antenna_report]
  global_route -start_incremental
  set rerouted {}
  dict for {name inst_name} $failures {
    set net [net_named $name]
    if {[llength [input_loads $net]] >= 8 && [dict exists $buffer_of $name]} {
      # Room first: the load nearest to the net's fanout buffer moves to it
      set buffered [dict get $buffer_of $name]
      lassign [centre_of [[driver_of $buffered] getInst]] bx by
      set nearest NULL
      set nearest_distance 1e9
      foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[string match spare_* [$inst getName]] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          continue
        }
        lassign [centre_of $inst] x y
        set distance [expr {abs($x - $bx) + abs($y - $by)}]
        if {$distance < $nearest_distance} {
          set nearest $iterm
          set nearest_distance $distance
        }
      }
      if {$nearest ne "NULL" && [llength [input_loads $buffered]] < 8} {
        wire [$nearest getInst] [[$nearest getMTerm] getName] $buffered
        lappend rerouted $buffered
      }
    }
    if {[llength [input_loads $net]] >= 8} {
      puts $eco_log "antenna round $antenna_rounds: $name has no room for another load"
      continue
    }
    set load [take_spare inv_2 [centre_of [inst_named $inst_name]]]
    wire $load A $net
    puts $eco_log "antenna round $antenna_rounds: [$load getName] loads $name beside $inst_name"
    lappend rerouted $net
  }
  refill_tie_nets
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ([lsearch -exact $rerouted $net] >= 0 || [string match spare_*_low_* [$net getName]])} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [file join $report_dir eco_1_1_drc.rpt] -verbose 1
}
set touched [lsort -unique $touched]
set used_file [open [file join $build_dir spares_used.txt] w]
puts $used_file "# written by flow/eco_1_1.tcl: spare cells that the ECO uses"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $used_spares] {
  puts $used_file [$inst getName]
}
close $used_file
puts $eco_log "spares used: [llength $used_spares], nets rerouted: [llength [lsort -unique $touched]]"
close $eco_log

set unrouted {}
foreach net $touched {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  fail "[llength $unrouted] touched nets have no wire: [lrange $unrouted 0 9]"
}

write_db [file join $build_dir 7_eco.odb]

# ----------------------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------------------
set report_error [catch {
  utl::report "eco_1_1: [drt::detailed_route_num_drvs] violations after detailed routing"
  utl::report "eco_1_1: [check_antennas -report_file [file join $report_dir eco_1_1_antenna.rpt]] antenna violations"
  read_extracted_parasitics 7_eco
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -through [get_nets eco_*] -format full_clock_expanded -fields {slew cap fanout} \
    > [file join $report_dir eco_1_1_setup.rpt]
  report_checks -path_delay min -through [get_nets eco_*] -format full_clock_expanded -fields {slew cap fanout} \
    > [file join $report_dir eco_1_1_hold.rpt]
  report_check_types -max_capacitance -max_slew -max_fanout -violators \
    > [file join $report_dir eco_1_1_electrical.rpt]
} message]
if {$report_error} {
  utl::warn FLW 102 "eco_1_1: reports failed: $message"
}
