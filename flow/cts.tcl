# ============================================================================
# cts.tcl  Clock trees, forwarded ring clock and timing repair
# ============================================================================

source flow/config.tcl
set_thread_count $thread_count
source flow/corners.tcl

read_db [file join $build_dir 4_place.odb]
set block [ord::get_db_block]
read_sdc $sdc_file
set_flow_parasitics
set_dont_use $dont_use_cells
set_dont_use $repair_dont_use

set report_dir [file join $build_dir reports]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds clock nets too, so leaves take at most
# eight sinks and the trunk is buffered every 100 um.
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  100
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set max_fanout           8

repair_clock_inverters

# Non-default rules on the trunk stop repair_timing later (ODB-0445).
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size 4 \
  -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers \
  -root_buf sg13g2_buf_16 \
  -apply_ndr none \
  -repair_clock_nets

estimate_parasitics -placement
set_placement_padding -global -left 1 -right 1
detailed_placement

# ----------------------------------------------------------------------------
# Forwarded ring clock
# ----------------------------------------------------------------------------
# rout_clk leaves through u_rout_clk_mux from the leaf net that clocks most of
# the ring output registers, so that clock and data share the tree down to
# the last buffer. The leaf keeps its fanout of eight: if it is full, one of
# its other registers moves to the net that the mux leaves.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set leaf_votes [dict create]
set output_registers {}
foreach inst [$block getInsts] {
  if {![regexp {^u_pad_rout_(data_[0-9]+|flag)$} [$inst getName]]} {
    continue
  }
  # Synthesis may leave an inverter or buffer between register and pad.
  set register [[driver_iterm [[$inst findITerm c2p] getNet]] getInst]
  for {set depth 0} {[$register findITerm CLK] eq "NULL" && $depth < 4} {incr depth} {
    set register [[driver_iterm [[$register findITerm A] getNet]] getInst]
  }
  lappend output_registers [$register getName]
  set leaf [[$register findITerm CLK] getNet]
  dict incr leaf_votes [$leaf getName]
}
if {[llength $output_registers] != 17} {
  error "found [llength $output_registers] ring output registers, expected 17"
}
set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_votes] 0]
set leaf [$block findNet $leaf_name]

set clock_mux [$block findInst u_rout_clk_mux.u_mux]
set mux_input [$clock_mux findITerm A0]
set mux_net [$mux_input getNet]

# The register that makes room goes to the nearest leaf of the same tree
# with a free load. The tree builder names a tree's buffers after its root
# net: clkbuf_leaf_N_ROOT.
proc clock_root {net_name} {
  if {[regexp {^clknet_(?:leaf_[0-9]+|[0-9]+_[0-9]+_[0-9]+)_(.+)$} $net_name -> root]} {
    return $root
  }
  return ""
}

proc nearest_free_leaf {inst taken} {
  lassign [$inst getLocation] x y
  set root [clock_root $taken]
  set best NULL
  set best_distance 1e18
  foreach buffer [$::block getInsts] {
    if {![string match clkbuf_leaf_*_$root [$buffer getName]]} {
      continue
    }
    set net [[driver_iterm_of_inst $buffer] getNet]
    if {[$net getName] eq $taken || [load_count $net] >= $::max_fanout} {
      continue
    }
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}

proc driver_iterm_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

if {[$mux_net getName] ne $leaf_name} {
  if {[load_count $leaf] >= $max_fanout} {
    set moved NULL
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [lsearch -exact $output_registers [$inst getName]] < 0} {
        set moved $iterm
        break
      }
    }
    if {$moved eq "NULL"} {
      error "leaf $leaf_name holds only ring output registers"
    }
    set target [nearest_free_leaf [$moved getInst] $leaf_name]
    if {$target eq "NULL"} {
      error "no leaf with a free load for [[$moved getInst] getName]"
    }
    $moved disconnect
    $moved connect $target
    utl::report "rout_clk: [[$moved getInst] getName] moved from $leaf_name to [$target getName]"
  }
  $mux_input disconnect
  $mux_input connect $leaf
}
utl::report "rout_clk: forwarded from leaf $leaf_name, [dict get $leaf_votes $leaf_name] of 17 ring output registers"

# ----------------------------------------------------------------------------
# Registers left on the trunk
# ----------------------------------------------------------------------------
# The tree builder hung three registers on a level-5 trunk net, up to 1.1 mm
# from its buffer; on the routed layout of R08 they saw 322 ps of clock slew
# at the typical corner. A register more than 150 um from the buffer that
# clocks it moves to the nearest leaf of its tree with a free load.
set far_limit 150000
set far_moves 0
foreach net [$block getNets] {
  set driver [driver_iterm $net]
  if {$driver eq "NULL" || [clock_root [$net getName]] eq ""
      || [string match clknet_leaf_* [$net getName]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] dx dy
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"
        || [string match clk* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $dx) + abs($y - $dy) <= $far_limit} {
      continue
    }
    set target [nearest_free_leaf $inst [$net getName]]
    if {$target eq "NULL"} {
      utl::warn FLW 31 "no free leaf near [$inst getName] on [$net getName]"
      continue
    }
    $iterm disconnect
    $iterm connect $target
    incr far_moves
    utl::report "clock: [$inst getName] moved from [$net getName] to [$target getName]"
  }
}
utl::report "clock: $far_moves registers moved from trunk nets to leaves"

# ----------------------------------------------------------------------------
# Ring port delays by hand
# ----------------------------------------------------------------------------
# One corner at a time, the ring outputs missed hold by 0.64 ns (slow) and
# 0.55 ns (fast) with 2.0 ns of setup to spare, and the ring inputs missed
# hold against the -0.5 ns minimum by 0.65 ns, where repair_timing stopped
# after one delay cell (RSZ-0064). A dlygate4sd3 gives 0.71 ns slow and
# 0.23 ns fast, so three of them on an output overshot setup by 0.14 ns.
set output_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
set input_delay_cells  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}

estimate_parasitics -placement
set bits {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
foreach pad [concat [lmap bit $bits {list rout_data_$bit}] rout_flag] {
  set index 0
  foreach cell $output_delay_cells {
    insert_buffer -buffer_cell $cell -load_pins [get_pins u_pad_$pad/c2p] \
      -buffer_name ${pad}_delay_$index -net_name ${pad}_delayed
    incr index
  }
}

foreach pad [concat [lmap bit $bits {list rin_data_$bit}] rin_flag] {
  set net [[[$block findInst u_pad_$pad] findITerm p2c] getNet]
  set index 0
  foreach cell $input_delay_cells {
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -buffer_name ${pad}_delay_$index -net_name ${pad}_delayed
    incr index
  }
}
set_dont_touch [get_cells *_delay_*]

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
# The constraints are read again with the tree in place, so that port
# budgets and the forwarded clock see propagated latency.
read_flow_constraints
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

# Setup reads about 0.6 ns worse on global-route parasitics than here, and
# repair there is slow, so the tree stage repairs with 0.3 ns in hand.
repair_design_every_mode -max_wire_length 800 -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -max_passes 10000 -verbose

# Hold repair stops with RSZ-3009 when it tries to buffer a net whose only
# load is a delay chain cell (the pad's core-side net of rin_data[3] in the
# release 1.5 layout), so the nets into the chains are left to them, as in
# the global route.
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
repair_timing -hold -hold_margin 0.08 -verbose
unset_dont_touch [get_nets $chain_nets]

detailed_placement
optimize_mirroring
check_placement -verbose

# Port delay cells, tree and repair buffers join the supply nets
global_connect

# ----------------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  > [file join $report_dir 5_cts_setup.rpt]
report_checks -path_delay min -group_path_count 3 -scenes fast -format full_clock_expanded \
  > [file join $report_dir 5_cts_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $report_dir 5_cts_electrical.rpt]

write_db [file join $build_dir 5_cts.odb]
