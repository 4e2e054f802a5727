# ============================================================================
# corners.tcl  Slow and fast views for the multi-corner stages
# ============================================================================

# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
set cell_lib_fast   $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set io_lib_fast     $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
set sram_libs_fast  {}
foreach master $sram_masters {
  lappend sram_libs_fast $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

set corner_libs(slow) [concat [list $cell_lib_slow $io_lib_slow] $sram_libs_slow]
set corner_libs(fast) [concat [list $cell_lib_fast $io_lib_fast] $sram_libs_fast]

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# Flow constraints with propagated clocks once the tree exists. With both
# corners in one session the forwarded clock takes the fast corner's latency
# against slow data, so repair would chase false misses on the ring outputs:
# they are balanced by hand in the clock tree stage and judged one corner at
# a time.
proc read_flow_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set_false_path -to [get_ports {rout_data[*] rout_flag}]
}

proc set_flow_parasitics {} {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal5
}
