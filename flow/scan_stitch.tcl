# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
if {![info exists build_dir]} {
  set build_dir build/tringa
}

# ----------------------------------------------------------------------------
# Pads and clocks
# ----------------------------------------------------------------------------
proc scan_pad_iterm {port pin} {
  set pad [$::block findInst u_pad_$port]
  if {$pad eq "NULL"} {
    error "scan: pad u_pad_$port not found"
  }
  return [$pad findITerm $pin]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Functional source of a clock net: back through buffers, inverters, clock
# gates and the clock0 input of the clock muxes, up to a pad
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* -
      sg13g2_lgcp_*  { set pin CLK }
      sg13g2_mux2_*  { set pin A0 }
      sg13g2_buf_*   -
      sg13g2_inv_*   -
      sg13g2_clkbuf_* -
      sg13g2_clkinv_* { set pin A }
      default        { return $net }
    }
    set net [[$inst findITerm $pin] getNet]
  }
  error "scan: clock trace from [$net getName] does not end"
}

proc scan_new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "scan: net $name exists already"
  }
  return $net
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [scan_new_net [$inst getName]_scan_q]
    $iterm connect $net
  }
  return $net
}

proc scan_place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set test_mode_net [[scan_pad_iterm test_mode p2c] getNet]

# ----------------------------------------------------------------------------
# Scan flops and synchronizer pairs
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrb* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flop_total [llength $flops]
if {$flop_total < $chain_count} {
  error "scan: only $flop_total scan flops"
}

# A first stage is stitched straight into its second stage, so that it feeds
# nothing but that flop and never ends a chain.
set follower [dict create]
foreach inst $flops {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || ![string match *meta_q* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdfrb* [[$load getMaster] getName]]} {
      dict set follower $inst $load
    }
  }
  if {![dict exists $follower $inst]} {
    error "scan: synchronizer stage [$inst getName] has no second stage"
  }
}
set second_stages [dict values $follower]

# ----------------------------------------------------------------------------
# Units grouped by clock branch
# ----------------------------------------------------------------------------
set branch_units [dict create]
set branch_size [dict create]
set root_size [dict create]
set branch_root [dict create]
foreach inst $flops {
  if {$inst in $second_stages} {
    continue
  }
  set members [list $inst]
  if {[dict exists $follower $inst]} {
    lappend members [dict get $follower $inst]
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set branch [[$inst findITerm CLK] getNet]
  set root [scan_clock_root $branch]
  dict lappend branch_units $branch [list $members $x $y]
  dict incr branch_size $branch [llength $members]
  dict incr root_size $root [llength $members]
  dict set branch_root $branch $root
}

# Largest domain first, then its branches by size
set keys {}
foreach branch [dict keys $branch_units] {
  set root [dict get $branch_root $branch]
  lappend keys [list $branch [dict get $branch_size $branch] [$root getName] [dict get $root_size $root]]
}
set keys [lsort -integer -decreasing -index 1 $keys]
set keys [lsort -index 2 $keys]
set keys [lsort -integer -decreasing -index 3 $keys]
set branches [lmap key $keys {lindex $key 0}]

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Each branch is walked in vertical strips of about one chain, south to north
# and back, so that a chain cut from the walk stays in one area.
set chain_length [expr {double($flop_total) / $chain_count}]
set walk {}
foreach branch $branches {
  set units [lsort -integer -index 1 [dict get $branch_units $branch]]
  set strips [expr {max(1, round([dict get $branch_size $branch] / $chain_length))}]
  set per_strip [expr {double([llength $units]) / $strips}]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {round($strip * $per_strip)}]
    set last [expr {round(($strip + 1) * $per_strip) - 1}]
    set column [lsort -integer -index 2 [lrange $units $first $last]]
    if {$strip % 2} {
      set column [lreverse $column]
    }
    lappend walk {*}$column
  }
}

# Cut into chains of equal length, never inside a pair
set chunks {}
set chunk {}
set taken 0
foreach unit $walk {
  lappend chunk $unit
  incr taken [llength [lindex $unit 0]]
  if {$taken >= round(([llength $chunks] + 1) * $chain_length)} {
    lappend chunks $chunk
    set chunk {}
  }
}
if {[llength $chunk] > 0} {
  lappend chunks $chunk
}
if {[llength $chunks] != $chain_count} {
  error "scan: walk cut into [llength $chunks] chains"
}

# Every chain starts at its south end, and the west chain takes the first pads.
set ordered {}
foreach chunk $chunks {
  if {[lindex $chunk 0 2] > [lindex $chunk end 2]} {
    set chunk [lreverse $chunk]
  }
  set sum 0
  foreach unit $chunk {
    incr sum [lindex $unit 1]
  }
  lappend ordered [list [expr {$sum / [llength $chunk]}] $chunk]
}
set ordered [lsort -integer -index 0 $ordered]

# ----------------------------------------------------------------------------
# Scan output pins
# ----------------------------------------------------------------------------
# The test-mode sharing mux in front of the output pad takes the chain on the
# input that test_mode selects. Where synthesis has folded that input away, a
# mux is put back in front of the pad.
proc scan_output_pin {chain} {
  set pad_iterm [scan_pad_iterm lb_ad_[expr {$chain + 16}] c2p]
  set pad_net [$pad_iterm getNet]
  set driver [scan_driver $pad_net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] &&
        [[$inst findITerm S] getNet] eq $::test_mode_net} {
      set pin [$inst findITerm A1]
      $pin disconnect
      return $pin
    }
  }

  set mux [odb::dbInst_create $::block [$::db findMaster sg13g2_mux2_1] scan_out_mux_$chain]
  set mux_net [scan_new_net scan_out_$chain]
  $pad_iterm disconnect
  $pad_iterm connect $mux_net
  [$mux findITerm X] connect $mux_net
  [$mux findITerm A0] connect $pad_net
  [$mux findITerm S] connect $::test_mode_net
  set core [$::block getCoreArea]
  set pad_box [[$pad_iterm getInst] getBBox]
  set x [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$mux getMaster] getWidth])}]
  set y [expr {min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$mux getMaster] getHeight])}]
  scan_place_near $mux $x $y
  utl::report "scan: mux inserted ahead of [[$pad_iterm getInst] getName]"
  return [$mux findITerm A1]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# A lockup latch, open while the launching clock is low, follows every change
# of clock branch, so the capture edge on the other branch sees stable data.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set report_lines {}
set lockup_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chunk [lindex $ordered $chain 1]
  set scan_in_net [[scan_pad_iterm lb_ad_$chain p2c] getNet]
  set previous_net $scan_in_net
  set previous_clock NULL
  set previous_inst NULL
  set lines {}
  set length 0
  set lockups 0
  foreach unit $chunk {
    foreach inst [lindex $unit 0] {
      set clock [[$inst findITerm CLK] getNet]
      if {$previous_clock ne "NULL" && $clock ne $previous_clock} {
        incr lockups
        set name scan_lockup_${chain}_$lockups
        set latch [odb::dbInst_create $block $latch_master $name]
        set tie [odb::dbInst_create $block $tie_master ${name}_tie]
        set tie_net [scan_new_net ${name}_high]
        set latch_net [scan_new_net ${name}_q]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect $previous_clock
        [$latch findITerm Q] connect $latch_net
        set location [$previous_inst getLocation]
        scan_place_near $latch {*}$location
        scan_place_near $tie {*}$location
        set previous_net $latch_net
        lappend lines [format "  %-6s %-40s %s" lockup $name [$previous_clock getName]]
      }
      set scan_in_pin [$inst findITerm SCD]
      $scan_in_pin disconnect
      $scan_in_pin connect $previous_net
      set previous_net [scan_output_net $inst]
      set previous_clock $clock
      set previous_inst $inst
      incr length
      lappend lines [format "  %-6d %-40s %-40s %s" $length [$inst getName] [$previous_net getName] [$clock getName]]
    }
  }
  set out_pin [scan_output_pin $chain]
  $out_pin connect $previous_net
  incr lockup_total $lockups
  lappend report_lines [format "chain %d length %d lockups %d in %s out %s/%s" \
    $chain $length $lockups [$scan_in_net getName] [[$out_pin getInst] getName] [[$out_pin getMTerm] getName]]
  lappend report_lines {*}$lines
}

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------
file mkdir $build_dir
set channel [open [file join $build_dir scan_chains.txt] w]
puts $channel "# Scan chains of [$block getName] in shift order, scan input first, written by flow/scan_stitch.tcl"
puts $channel "chains $chain_count flops $flop_total lockups $lockup_total"
puts $channel [join $report_lines "\n"]
close $channel
utl::report "scan: $flop_total flops in $chain_count chains, $lockup_total lockup latches"
