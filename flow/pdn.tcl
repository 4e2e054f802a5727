# ============================================================================
# pdn.tcl  Core ring, top-metal mesh, rails and SRAM straps
# ============================================================================

source flow/config.tcl
set_thread_count $thread_count

read_db [file join $build_dir 2_floorplan.odb]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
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

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The ring takes the pad ring's core rails, which the four VDD and four VSS
# pads feed, all round the die.
define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid \
  -layers {TopMetal1 TopMetal2} \
  -widths $ring_width \
  -spacings $ring_spacing \
  -core_offsets $ring_offset \
  -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins \
  -extend_to_core_ring

# Narrow TopMetal1 straps keep the via stacks to the rails off most Metal2
# and Metal4 tracks, and wide TopMetal2 straps carry the current across.
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.0 \
  -pitch $mesh_pitch -spacing [expr {$mesh_pitch / 2.0 - 3.0}] -offset 15.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $mesh_width \
  -pitch $mesh_pitch -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}] -offset 15.0 \
  -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# VDD!, VDDARRAY! and VSS! run upright on Metal4 across each macro: Metal5
# straps cross them and meet the TopMetal1 straps above.
define_pdn_grid -macro -name sram_grid -cells $sram_masters \
  -orient {R0 MX MY R180} -halo {1.0 1.0} -voltage_domains CORE

add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width \
  -pitch $macro_strap_pitch -spacing [expr {$macro_strap_pitch / 2.0 - $macro_strap_width}] \
  -offset 6.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Build and check
# ----------------------------------------------------------------------------
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db [file join $build_dir 3_pdn.odb]
