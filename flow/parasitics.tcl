# ============================================================================
# parasitics.tcl  Estimated wire parasitics for placement and repair
# ============================================================================

# Wire parasitics by layer at the nominal corner, in kohm/um and pF/um: a
# least-squares fit of the extracted resistance and capacitance of 29,090
# routed nets against their length on each layer, made by
# scripts/rc_correlation.py on the routed database of run R08. The technology
# LEF gives about half this capacitance (0.09 fF/um on Metal3), so repair saw
# long nets too light until extraction: on that layout the placement
# estimate read 0.41 ns of setup slack with the LEF's values, 2.76 ns with
# these, and extraction -4.17 ns.
set layer_rc {
  Metal2 0.4366e-3 1.346e-4
  Metal3 0.4412e-3 1.685e-4
  Metal4 0.4345e-3 1.564e-4
  Metal5 0.4400e-3 1.6415e-4
}
set signal_rc_layers {Metal2 Metal3 Metal4 Metal5}
set clock_rc_layers  {Metal4 Metal5}

# The kit's extraction rules hold one nominal model; the slow corner takes it
# 11% high and the fast corner 11% low, as the sign-off extraction does.
set rc_scale(slow) 1.11
set rc_scale(fast) 0.89

# With corners defined, each takes its own scale; without, the slow one's.
proc set_flow_parasitics {{corners {slow fast}}} {
  foreach corner $corners {
    set scale $::rc_scale($corner)
    set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach {layer resistance capacitance} $::layer_rc {
      set_layer_rc -layer $layer {*}$corner_args \
        -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
    }
    set_wire_rc -signal -layers $::signal_rc_layers {*}$corner_args
    set_wire_rc -clock -layers $::clock_rc_layers {*}$corner_args
  }
}
