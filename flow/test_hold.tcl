# ============================================================================
# test_hold.tcl  Test-mode hold endpoints below margin, one corner
# ============================================================================
# Environment: STAGE (database and its extraction), CORNER (slow or fast),
# MODE (shift or capture), MARGIN (ns), OUTPUT (file: endpoint pin,
# startpoint, hold slack a line).

source flow/config.tcl
set_thread_count 2

set stage  $::env(STAGE)
set corner $::env(CORNER)
set mode   $::env(MODE)
set margin $::env(MARGIN)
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
read_sdc flow/sdc/tringa_$mode.sdc

# Every endpoint once, its worst path
set report [open $output w]
set paths [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack]
foreach path $paths {
  puts $report [format "%-60s %-60s %8.4f" [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]] [get_property $path slack]]
}
close $report
utl::report "test hold: [llength $paths] endpoints under $margin ns in $mode at the $corner corner"
