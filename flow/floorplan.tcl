# ============================================================================
# floorplan.tcl  Die, core, rows, tracks, pad ring and macros
# ============================================================================

source flow/config.tcl
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
read_lef $io_lef
read_lef $bondpad_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_verilog [file join $build_dir 1_synth.v]
link_design $design_top

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pad order
# ----------------------------------------------------------------------------
# North and south run west to east, west and east run south to north.
# Forwarded clocks sit in the middle of their data, I/O supplies among the
# switching outputs, and the core supplies near the quarter points.
proc bus_pads {port first last} {
  set names {}
  set step [expr {$last >= $first ? 1 : -1}]
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend names u_pad_${port}_$bit
  }
  return $names
}

set pads(north) [concat \
  [bus_pads lb_ad 16 19] u_pad_vss_north [bus_pads lb_ad 20 23] \
  u_pad_iovss_north \
  u_pad_lb_be_n_2 u_pad_lb_be_n_3 u_pad_lb_blast_n u_pad_lb_ready_n u_pad_lb_int_n \
  u_pad_iovdd_north \
  [bus_pads lb_ad 24 27] u_pad_vdd_north [bus_pads lb_ad 28 31]]

set pads(south) [concat \
  [bus_pads lb_ad 0 3] u_pad_vss_south [bus_pads lb_ad 4 7] \
  u_pad_iovss_south \
  u_pad_lb_be_n_0 u_pad_lb_be_n_1 u_pad_lb_ads_n u_pad_lb_wr \
  u_pad_iovdd_south \
  [bus_pads lb_ad 8 11] u_pad_vdd_south [bus_pads lb_ad 12 15]]

set pads(west) [concat \
  u_pad_scan_en u_pad_test_mode u_pad_vss_west \
  [bus_pads rin_data 0 7] u_pad_rin_flag u_pad_rin_clk [bus_pads rin_data 8 15] \
  u_pad_clk u_pad_vdd_west u_pad_rst_n u_pad_lclk]

set pads(east) [concat \
  u_pad_tck u_pad_tms u_pad_vss_east \
  [bus_pads rout_data 0 3] u_pad_iovss_east [bus_pads rout_data 4 7] \
  u_pad_rout_flag u_pad_rout_clk \
  [bus_pads rout_data 8 11] u_pad_iovdd_east [bus_pads rout_data 12 15] \
  u_pad_vdd_east u_pad_tdi u_pad_tdo]

# ----------------------------------------------------------------------------
# Side lengths
# ----------------------------------------------------------------------------
proc is_supply_pad {name} {
  return [regexp {^u_pad_(vdd|vss|iovdd|iovss)_} $name]
}

# Smallest gap after each pad: a supply pad never abuts another pad
proc side_gaps {names gap} {
  set gaps {}
  for {set index 0} {$index < [llength $names] - 1} {incr index} {
    set here [lindex $names $index]
    set next [lindex $names [expr {$index + 1}]]
    if {[is_supply_pad $here] || [is_supply_pad $next]} {
      lappend gaps $gap
    } else {
      lappend gaps 0.0
    }
  }
  return $gaps
}

foreach side {north south west east} {
  foreach name $pads($side) {
    if {[$block findInst $name] eq "NULL"} {
      error "pad $name of the $side side is not in the netlist"
    }
  }
  set gaps($side) [side_gaps $pads($side) $supply_pad_gap]
  set need($side) [expr {[llength $pads($side)] * $io_width + [tcl::mathop::+ 0.0 {*}$gaps($side)]}]
}

set pad_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    incr pad_count
  }
}
set listed_count [expr {[llength $pads(north)] + [llength $pads(south)] + [llength $pads(west)] + [llength $pads(east)]}]
if {$pad_count != $listed_count} {
  error "netlist has $pad_count pads, the pad order lists $listed_count"
}

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------
# The ring sets the die unless the core at the starting utilization needs
# more, and then each side of the core grows only as far as it must.
set ring_depth  [expr {$sealring_offset + $bondpad_size + $io_length}]
set core_inset  [expr {$ring_depth + $io_channel}]

set ring_width_x  [expr {max($need(north), $need(south)) + 2 * $io_length}]
set ring_height_y [expr {max($need(west), $need(east)) + 2 * $io_length}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization_core_area [expr {($cell_area + $macro_area) / $core_utilization}]

# The synthesized cell area stays in the database as the core's sizing basis.
odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area
set utilization_side [expr {sqrt($utilization_core_area)}]

set ring_core_width  [expr {$ring_width_x + 2 * ($sealring_offset + $bondpad_size) - 2 * $core_inset}]
set ring_core_height [expr {$ring_height_y + 2 * ($sealring_offset + $bondpad_size) - 2 * $core_inset}]
if {$ring_core_width * $ring_core_height >= $utilization_core_area} {
  set core_width  $ring_core_width
  set core_height $ring_core_height
} elseif {$ring_core_height >= $utilization_side} {
  set core_height $ring_core_height
  set core_width  [expr {$utilization_core_area / $core_height}]
} elseif {$ring_core_width >= $utilization_side} {
  set core_width  $ring_core_width
  set core_height [expr {$utilization_core_area / $core_width}]
} else {
  set core_width  $utilization_side
  set core_height $utilization_side
}
set die_width  [expr {ceil($core_width + 2 * $core_inset)}]
set die_height [expr {ceil($core_height + 2 * $core_inset)}]

set core_x0 [expr {ceil($core_inset / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_inset / $row_height) * $row_height}]
set core_x1 [expr {floor(($die_width - $core_inset) / $site_width) * $site_width}]
set core_y1 [expr {$core_y0 + floor(($die_height - $core_inset - $core_y0) / $row_height) * $row_height}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site $core_site

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
utl::report [format "die %.2f x %.2f um, core %.2f x %.2f um" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
utl::report [format "cells %.0f um2, macros %.0f um2, core at %.0f%% needs %.0f um2, core is %.0f um2 (%.1f%%)" \
  $cell_area $macro_area [expr {100 * $core_utilization}] $utilization_core_area \
  $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
foreach {net type} {VDD POWER VSS GROUND IOVDD POWER IOVSS GROUND} {
  set supply [odb::dbNet_create $block $net]
  $supply setSpecial
  $supply setSigType $type
}
add_global_connection -net VDD   -pin_pattern {^vdd$} -power
add_global_connection -net VSS   -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD   -pin_pattern {^VDD$} -power
add_global_connection -net VSS   -pin_pattern {^VSS$} -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS   -pin_pattern {^VSS!$}
global_connect

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------
make_io_sites \
  -horizontal_site sg13g2_ioSite \
  -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite \
  -offset [expr {$sealring_offset + $bondpad_size}]

# Slack on a side is shared out evenly between its gaps and its ends.
proc place_side {row names gaps span} {
  set used [expr {[llength $names] * $::io_width + [tcl::mathop::+ 0.0 {*}$gaps]}]
  set share [expr {floor(($span - $used) / ([llength $names] + 1))}]
  set offset [expr {$::sealring_offset + $::bondpad_size + $::io_length + $share}]
  foreach name $names gap [concat $gaps 0.0] {
    place_pad -row $row -location $offset $name
    set offset [expr {$offset + $::io_width + $gap + $share}]
  }
}

set span_x [expr {$die_width - 2 * $ring_depth}]
set span_y [expr {$die_height - 2 * $ring_depth}]
place_side IO_NORTH $pads(north) $gaps(north) $span_x
place_side IO_SOUTH $pads(south) $gaps(south) $span_x
place_side IO_WEST  $pads(west)  $gaps(west)  $span_y
place_side IO_EAST  $pads(east)  $gaps(east)  $span_y

place_corners $io_corner

foreach row {IO_NORTH IO_SOUTH IO_WEST IO_EAST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

place_bondpad -bond $bondpad_master u_pad_* -offset [list 5.0 [expr {-$bondpad_size}]]

remove_io_rows

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
source flow/macros.tcl

# ----------------------------------------------------------------------------
# Scan replacement
# ----------------------------------------------------------------------------
# Flops are swapped here, ahead of the power grid, which stops scan_replace.
if {[file exists $scan_replace_hook]} {
  source $scan_replace_hook
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
report_design_area
write_db [file join $build_dir 2_floorplan.odb]
