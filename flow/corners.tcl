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

source flow/parasitics.tcl

# Extracted parasitics a corner. The router's patches are dropped by
# extraction, so the database must be written first.
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

proc read_extracted_parasitics {stage} {
  define_process_corner -ext_model_index 0 X
  foreach corner {slow fast} {
    set scale $::rc_scale($corner)
    extract_parasitics -ext_model_file $::rcx_rules
    adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
    set spef [file join $::build_dir ${stage}_$corner.spef]
    write_spef $spef
    read_spef -corner $corner $spef
  }
}

# Electrical repair with test_mode free. Its case analysis makes the BIST
# and scan controls constant, and repair_design leaves constant nets alone
# (a die-wide SRAM write-enable net on a buf_1 kept 4.4 ns of slew), yet the
# test modes switch them.
proc repair_design_every_mode {args} {
  set test_pins [list [get_ports test_mode] [get_pins u_pad_test_mode/p2c]]
  foreach pin $test_pins {
    unset_case_analysis $pin
  }
  repair_design {*}$args
  foreach pin $test_pins {
    set_case_analysis 0 $pin
  }
}
