# ============================================================================
# check_capacitance.tcl  Capacitance violators of the finished chip
# ============================================================================

# The sign-off command's pending row for capacitance covers the whole item,
# so this check stands in for every pin that the row hides. One corner a
# session (CAP_CORNER), on the hand-off extraction of that corner.
# CAP_EXTRA_SDC adds a constraints file after the functional one, for the
# failing case.

source flow/config.tcl
set_thread_count 4

foreach name {CAP_CORNER CAP_REPORT} {
  if {![info exists ::env($name)]} {
    error "check_capacitance: $name is not set"
  }
}
set corner $::env(CAP_CORNER)
if {$corner ni {slow typ fast}} {
  error "check_capacitance: CAP_CORNER must be slow, typ or fast"
}
set spef [file join $build_dir handoff tringa_chip_$corner.spef]
foreach file [list [file join $build_dir final.odb] $spef] {
  if {![file exists $file]} {
    error "check_capacitance: $file is missing"
  }
}

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------
set libs(slow) [concat [list $cell_lib_slow $io_lib_slow] $sram_libs_slow]
set libs(typ) [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
set libs(fast) [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                     $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
  lappend libs(typ) $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
  lappend libs(fast) $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

read_db [file join $build_dir final.odb]
foreach lib $libs($corner) {
  read_liberty $lib
}
read_spef $spef
set ::clock_tree_built 1
read_sdc flow/sdc/tringa_func.sdc
if {[info exists ::env(CAP_EXTRA_SDC)]} {
  read_sdc $::env(CAP_EXTRA_SDC)
}

# ----------------------------------------------------------------------------
# Violators
# ----------------------------------------------------------------------------
set report $::env(CAP_REPORT)
file mkdir [file dirname $report]
report_check_types -max_capacitance -violators > $report

# The 32 lb_ad ports carry the board's 9 pF against the limit of the
# board's own driver, which no layout can change. The output pads drive
# the same load, above their Liberty limit; as under the sign-off command's
# macro pin rule, they are held to the 10 pF that their delay tables reach.
set bus_ports {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend bus_ports "lb_ad\[$bit\]"
}
set board_pads {u_pad_lb_ad_*/pad u_pad_lb_ready_n/pad u_pad_lb_int_n/pad u_pad_rout_data_*/pad
                u_pad_rout_flag/pad u_pad_rout_clk/pad u_pad_tdo/pad}
set board_pad_count [expr {32 + 2 + 16 + 3}]
set table_limit 10.0

proc board_pad {pin} {
  foreach pattern $::board_pads {
    if {[string match $pattern $pin]} {
      return 1
    }
  }
  return 0
}

# Every line of the report is read: the section title, the column heads and
# rule, a violator row, or blank.
set stream [open $report]
set rows 0
set ports 0
set pads 0
set failures {}
set section ""
while {[gets $stream line] >= 0} {
  set text [string trim $line]
  if {$text eq ""} {
    continue
  }
  if {$text eq "max capacitance"} {
    set section capacitance
    continue
  }
  if {[regexp {^-+$} $text] || [regexp {^Pin\s+Limit\s+Cap\s+Slack$} $text]} {
    continue
  }
  if {$section eq "capacitance" &&
      [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $text -> pin limit cap slack]} {
    incr rows
    if {$pin in $bus_ports} {
      incr ports
    } elseif {[board_pad $pin]} {
      incr pads
      if {$cap > $table_limit} {
        lappend failures "$pin cap $cap beyond the pad's delay tables ($table_limit pF)"
      }
    } else {
      lappend failures "$pin limit $limit cap $cap slack $slack"
    }
    continue
  }
  lappend failures "unparsed report line: $text"
}
close $stream

# Without the board-loaded ports and pads among the violators the board
# load was not applied, and the report proves nothing.
if {$ports != 32} {
  lappend failures "expected the 32 lb_ad ports among the violators, found $ports"
}
if {$pads != $board_pad_count} {
  lappend failures "expected the $board_pad_count board-loaded output pads among the violators, found $pads"
}

puts "capacitance $corner: $rows violators, $ports lb_ad ports and $pads output pads under the board load, report $report"
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "capacitance $corner: FAIL $failure"
  }
  exit 1
}
puts "capacitance $corner: PASS, no violator other than the lb_ad ports and the output pads under the board load"
