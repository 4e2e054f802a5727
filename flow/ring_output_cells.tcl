# ============================================================================
# ring_output_cells.tcl  Ring output slack for each last delay cell, one corner
# ============================================================================
# Each ring output leaves through a chain of delay cells that the clock-tree
# stage put between its register and its pad. For each candidate master of
# the chain's last cell, this session swaps that cell on every ring output
# and writes the port's slack: setup at the slow corner, hold at the fast
# one. The candidates share one footprint height and differ in width by at
# most one site, so the extracted wires of the stage stay valid to within
# that site. The closure stage picks, for each port, the cell that leaves the
# larger of its two slacks the larger.
#
# Environment: STAGE (database and its extraction), CORNER (slow or fast),
# CANDIDATES (masters), OUTPUT (file: port, master, slack a line).

source flow/config.tcl
set_thread_count 2

set stage  $::env(STAGE)
set corner $::env(CORNER)
set candidates $::env(CANDIDATES)
set output $::env(OUTPUT)

set cell_lib_fast $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set io_lib_fast   $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
set libraries(slow) [concat [list $cell_lib_slow $io_lib_slow] $sram_libs_slow]
set libraries(fast) [list $cell_lib_fast $io_lib_fast]
foreach master $sram_masters {
  lappend libraries(fast) $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
foreach library $libraries($corner) {
  read_liberty $library
}

read_db [file join $build_dir $stage.odb]
read_spef [file join $build_dir ${stage}_$corner.spef]
set ::clock_tree_built 1
read_sdc flow/sdc/tringa_func.sdc
set block [ord::get_db_block]

# The cell that drives each ring output pad
set last_cells [dict create]
foreach port [get_ports {rout_data[*] rout_flag}] {
  set name [get_full_name $port]
  if {[regexp {^rout_data\[([0-9]+)\]$} $name -> bit]} {
    set pad [$block findInst u_pad_rout_data_$bit]
  } else {
    set pad [$block findInst u_pad_$name]
  }
  set driver NULL
  foreach iterm [[[$pad findITerm c2p] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [lsearch -exact $candidates [[$driver getMaster] getName]] < 0} {
    error "ring output cells: $name is not driven by one of $candidates"
  }
  dict set last_cells $name $driver
}
if {[dict size $last_cells] != 17} {
  error "ring output cells: [dict size $last_cells] of 17 ports"
}

set side [expr {$corner eq "slow" ? "max" : "min"}]
set report [open $output w]
foreach master $candidates {
  dict for {name inst} $last_cells {
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $master
    $inst setDoNotTouch 1
  }
  dict for {name inst} $last_cells {
    set path [find_timing_paths -to [get_ports $name] -path_delay $side]
    if {$path eq ""} {
      error "ring output cells: no $side path to $name"
    }
    puts $report [format "%-16s %-24s %8.3f" $name $master [get_property $path slack]]
  }
}
close $report
