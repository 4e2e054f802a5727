# ============================================================================
# scan_replace.tcl  Swap core flops for their scan twins
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

array set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# ----------------------------------------------------------------------------
# Pad nets
# ----------------------------------------------------------------------------
proc scan_pad_net {port} {
  set pad [$::block findInst u_pad_$port]
  if {$pad eq "NULL"} {
    error "scan: pad u_pad_$port not found"
  }
  set net [[$pad findITerm p2c] getNet]
  if {$net eq "NULL"} {
    error "scan: pad u_pad_$port drives no net"
  }
  return $net
}

set scan_enable_net [scan_pad_net scan_en]
set test_clock_net  [scan_pad_net tck]

# Functional source of a clock net: back through buffers, inverters, clock
# gates and the clock0 input of the clock muxes, up to a pad
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_slgcp_* -
      sg13g2_lgcp_*  { set pin CLK }
      sg13g2_mux2_*  { set pin A0 }
      sg13g2_buf_*   -
      sg13g2_inv_*   -
      sg13g2_clkbuf_* -
      sg13g2_clkinv_* { set pin A }
      default        { return $net }
    }
    set net [[$inst findITerm $pin] getNet]
  }
  error "scan: clock trace from [$net getName] does not end"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# odb swaps masters only between cells with the same pins, so each flop is
# rebuilt under its own name with the scan twin and the same connections.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists scan_twin($master)]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {[scan_clock_root $clock_net] eq $test_clock_net} {
    incr kept
    continue
  }

  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster $scan_twin($master)] ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  [$twin findITerm SCE] connect $scan_enable_net
  incr swapped
}

if {$swapped == 0} {
  error "scan: no flop was replaced"
}
utl::report "scan: $swapped flops replaced, $kept test clock flops kept"
