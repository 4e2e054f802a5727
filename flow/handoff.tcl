# ============================================================================
# handoff.tcl  Hand-off views of the finished chip, one corner a session
# ============================================================================
# HANDOFF_CORNER=slow or fast. Each corner runs in a session of its own:
# with both corners loaded, a timing model of the fast corner takes the slow
# corner's delays on some arcs. The slow session also writes the abstract
# LEF, the netlist with supplies and the functional constraints as read.
#
# Written to build/tringa/handoff/:
#   tringa_chip.lef               abstract of the die, pins on the bond pads
#   tringa_chip.v                 final netlist (physical-only cells left out)
#   tringa_chip_pg.v              the same with supply connections
#   tringa_chip_CORNER.spef       extracted parasitics of the corner
#   tringa_chip_CORNER.lib        timing model at the corner, functional mode
#   tringa_chip_func.sdc          functional constraints as the timer read them

source flow/config.tcl
set_thread_count 4

if {![info exists ::env(HANDOFF_CORNER)] || $::env(HANDOFF_CORNER) ni {slow fast}} {
  error "HANDOFF_CORNER must be slow or fast"
}
set corner $::env(HANDOFF_CORNER)
set handoff_dir [file join $build_dir handoff]
file mkdir $handoff_dir

read_db [file join $build_dir final.odb]
set block [ord::get_db_block]

if {$corner eq "slow"} {
  set libs [concat [list $cell_lib_slow $io_lib_slow] $sram_libs_slow]
} else {
  set libs [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
  foreach master $sram_masters {
    lappend libs $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
  }
}
foreach lib $libs {
  read_liberty $lib
}

# Extraction with the kit's rules, 11% high at the slow corner and 11% low at
# the fast one, as in the route and ECO stages (flow/parasitics.tcl).
source flow/parasitics.tcl
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set scale $rc_scale($corner)
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
set spef [file join $handoff_dir tringa_chip_$corner.spef]
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc flow/sdc/tringa_func.sdc
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name tringa_chip_$corner [file join $handoff_dir tringa_chip_$corner.lib]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $handoff_dir tringa_chip.lef]
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^sg13g2_((fill|decap)_|Filler[0-9]+$|Corner$)} [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only [file join $handoff_dir tringa_chip.v]
  write_verilog -include_pwr_gnd -remove_cells $physical_only [file join $handoff_dir tringa_chip_pg.v]
  write_sdc -no_timestamp [file join $handoff_dir tringa_chip_func.sdc]
}

utl::report "handoff: $corner views written to $handoff_dir"
