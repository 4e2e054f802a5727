# ============================================================================
# macros.tcl  SRAM placement around the cross of logic
# ============================================================================

# ----------------------------------------------------------------------------
# Macros by role
# ----------------------------------------------------------------------------
# Each role is the instance of its master whose path matches the pattern, the
# first or second of them in name order.
set macro_roles {
  translation     RM_IHPSG13_1P_1024x32_c2_bm_bist {translation|window}       0
  line_buffer_0   RM_IHPSG13_2P_256x32_c2_bm_bist  {line_buffer|read_engine}  0
  line_buffer_1   RM_IHPSG13_2P_256x32_c2_bm_bist  {line_buffer|read_engine}  1
  stream_buffer_0 RM_IHPSG13_2P_256x32_c2_bm_bist  {stream_buffer|gather}     0
  stream_buffer_1 RM_IHPSG13_2P_256x32_c2_bm_bist  {stream_buffer|gather}     1
  retry_store_0   RM_IHPSG13_2P_512x32_c2_bm_bist  {retry|(^|\.)u_tx\.}       0
  retry_store_1   RM_IHPSG13_2P_512x32_c2_bm_bist  {retry|(^|\.)u_tx\.}       1
  bypass_fifo     RM_IHPSG13_2P_256x16_c2_bm_bist  {bypass|(^|\.)u_rx\.}      0
  receive_queue   RM_IHPSG13_2P_512x32_c2_bm_bist  {rx_queue|receive_queue}   0
}

set assigned {}
foreach {role master pattern index} $macro_roles {
  set matches {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $master && [regexp {u_macro$} $name] && [regexp $pattern $name]} {
      lappend matches $name
    }
  }
  set matches [lsort -dictionary $matches]
  if {$index >= [llength $matches]} {
    error "no instance of $master matches {$pattern} for $role"
  }
  set macro($role) [$block findInst [lindex $matches $index]]
  lappend assigned [lindex $matches $index]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [lsearch -exact $assigned [$inst getName]] < 0} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}
if {[llength [lsort -unique $assigned]] != [llength $assigned]} {
  error "one macro matched two roles: $assigned"
}

# ----------------------------------------------------------------------------
# Core frame
# ----------------------------------------------------------------------------
set core_box [$block getCoreArea]
set frame_x0 [ord::dbu_to_microns [$core_box xMin]]
set frame_y0 [ord::dbu_to_microns [$core_box yMin]]
set frame_x1 [ord::dbu_to_microns [$core_box xMax]]
set frame_y1 [ord::dbu_to_microns [$core_box yMax]]
set frame_xc [expr {($frame_x0 + $frame_x1) / 2.0}]

proc macro_width {role} {
  return [ord::dbu_to_microns [[$::macro($role) getMaster] getWidth]]
}
proc macro_height {role} {
  return [ord::dbu_to_microns [[$::macro($role) getMaster] getHeight]]
}

# Lower-left corners go on the site grid and the row grid of the core,
# rounded away from the neighbour that the macro is stacked against.
proc snap_x {x rounding} {
  set steps [expr {round(($x - $::frame_x0) / $::site_width * 1e6) / 1e6}]
  return [expr {$::frame_x0 + [tcl::mathfunc::$rounding $steps] * $::site_width}]
}
proc snap_y {y rounding} {
  set steps [expr {round(($y - $::frame_y0) / $::row_height * 1e6) / 1e6}]
  return [expr {$::frame_y0 + [tcl::mathfunc::$rounding $steps] * $::row_height}]
}
proc put_macro {role x y orientation} {
  place_macro -macro_name [$::macro($role) getName] -location [list $x $y] -orientation $orientation -exact
  $::macro($role) setPlacementStatus FIRM
}

proc macro_edge {role edge} {
  return [ord::dbu_to_microns [[$::macro($role) getBBox] $edge]]
}

# ----------------------------------------------------------------------------
# Quadrants
# ----------------------------------------------------------------------------
# Every macro has its signal pins on the long lower edge. R0 turns them south
# and MX north. In each quadrant the macro next to the ring arm faces it, and
# the outer one faces a pin channel that opens into the host arm.

# North-west: written by the receiver, read by the host
set y [snap_y [expr {$frame_y1 - [macro_height receive_queue]}] floor]
put_macro receive_queue $frame_x0 $y R0
set y [snap_y [expr {[macro_edge receive_queue yMin] - $pin_channel - [macro_height line_buffer_0]}] floor]
put_macro line_buffer_0 $frame_x0 $y R0

# North-east: read by the transmitter
set x [snap_x [expr {$frame_x1 - [macro_width stream_buffer_0]}] floor]
set y [snap_y [expr {$frame_y1 - [macro_height stream_buffer_0]}] floor]
put_macro stream_buffer_0 $x $y R0
set x [snap_x [expr {$frame_x1 - [macro_width retry_store_0]}] floor]
set y [snap_y [expr {[macro_edge stream_buffer_0 yMin] - $pin_channel - [macro_height retry_store_0]}] floor]
put_macro retry_store_0 $x $y R0

# South-west: the translation SRAM at the corner of both arms, next to the
# window decoder
put_macro line_buffer_1 $frame_x0 $frame_y0 MX
set x [snap_x [expr {[macro_edge line_buffer_1 xMax] - [macro_width translation]}] floor]
set y [snap_y [expr {[macro_edge line_buffer_1 yMax] + $pin_channel}] ceil]
put_macro translation $x $y MX

# South-east: read by the transmitter
set x [snap_x [expr {$frame_x1 - [macro_width stream_buffer_1]}] floor]
put_macro stream_buffer_1 $x $frame_y0 MX
set x [snap_x [expr {$frame_x1 - [macro_width retry_store_1]}] floor]
set y [snap_y [expr {[macro_edge stream_buffer_1 yMax] + $pin_channel}] ceil]
put_macro retry_store_1 $x $y MX

# Centre: the bypass FIFO on the host arm, its pins on the ring arm, halfway
# between the west compare stage and the east output stage. It sits two
# halos below the north macros: level with them it left two 84 um gaps for
# every wire between the north pads and the centre, and global routing
# overflowed there.
set x [snap_x [expr {$frame_xc - [macro_width bypass_fifo] / 2.0}] round]
set wall [expr {min([macro_edge line_buffer_0 yMin], [macro_edge retry_store_0 yMin])}]
set y [snap_y [expr {$wall - 2 * $macro_halo - [macro_height bypass_fifo]}] floor]
put_macro bypass_fifo $x $y R0

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------
# Row pieces narrower than the mesh pitch could miss a strap of one net.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $mesh_pitch

foreach {role master pattern index} $macro_roles {
  set box [$macro($role) getBBox]
  utl::report [format "%-16s %-34s %-4s %8.2f %8.2f %8.2f %8.2f  %s" $role $master \
    [$macro($role) getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] \
    [$macro($role) getName]]
}
