# ============================================================================
# mode_report.tcl  Timing of every mode at one corner
# ============================================================================

source flow/config.tcl
set_thread_count 2

# One corner a session: with both loaded, the forwarded clock takes the
# other corner's latency, so the ring outputs are judged only here.
set stage  $::env(STAGE)
set corner $::env(CORNER)
set modes  {func bist shift capture}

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

# ----------------------------------------------------------------------------
# Modes and parasitics
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode flow/sdc/tringa_$mode.sdc
}
read_spef -name extracted [file join $build_dir ${stage}_$corner.spef]
foreach mode $modes {
  define_scene $mode -mode $mode -liberty $libraries($corner) -spef extracted
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set summary [open [file join $report_dir ${stage}_modes_$corner.txt] w]
puts $summary [format "%-8s %-6s %10s %10s %8s %8s" mode corner setup_ns hold_ns setup_n hold_n]
foreach mode $modes {
  set worst {}
  set count {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -scenes $mode -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max 0.0]
    set slack 1e9
    foreach path [find_timing_paths -path_delay $delay -scenes $mode -group_path_count 1] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
    lappend worst $slack
    lappend count [llength $paths]
  }
  puts $summary [format "%-8s %-6s %10.3f %10.3f %8d %8d" $mode $corner {*}$worst {*}$count]
  report_checks -path_delay max -scenes $mode -group_path_count 3 -format full_clock_expanded \
    > [file join $report_dir ${stage}_${mode}_${corner}_setup.rpt]
  report_checks -path_delay min -scenes $mode -group_path_count 3 -format full_clock_expanded \
    > [file join $report_dir ${stage}_${mode}_${corner}_hold.rpt]
  report_check_types -max_slew -max_capacitance -violators -scenes $mode \
    > [file join $report_dir ${stage}_${mode}_${corner}_electrical.rpt]
}
close $summary
puts [exec cat [file join $report_dir ${stage}_modes_$corner.txt]]
