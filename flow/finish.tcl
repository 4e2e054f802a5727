# ============================================================================
# finish.tcl  Final database, netlist, DEF and filled GDS
# ============================================================================

source flow/config.tcl
set finish_threads 4
set_thread_count $finish_threads

read_db [file join $build_dir 7_closure.odb]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supplies of kept cells
# ----------------------------------------------------------------------------
# global_connect passes over dont_touch cells, so the ring-port delay cells
# of the clock-tree stage kept their supply pins off the nets (404 pins in
# sign-off's grid check of the routed layout). Their rails abut the row
# rails, so only the database's connections are missing.
set kept {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend kept $inst
      break
    }
  }
}
foreach inst $kept {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
utl::report "finish: supply pins of [llength $kept] kept cells connected"

# ----------------------------------------------------------------------------
# Spare-cell map of the final layout
# ----------------------------------------------------------------------------
# Repair after global routing legalizes around the spares and may move them:
# the map of the global-route stage is written again from this database.
set spare_map [open [file join $build_dir spare_cells_final.txt] w]
puts $spare_map "# written by flow/finish.tcl from the final database"
puts $spare_map [format "%-8s %-24s %-18s %10s %10s" group instance master x_um y_um]
set dbu [$block getDbUnitsPerMicron]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
    lassign [$inst getLocation] x y
    puts $spare_map [format "%-8s %-24s %-18s %10.2f %10.2f" $group [$inst getName] \
      [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
close $spare_map

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
write_db [file join $build_dir final.odb]
set final_def [file join $build_dir final.def]
write_def $final_def

# Fill, decap and the I/O ring's fillers and corners have no function and
# stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sg13g2_((fill|decap)_|Filler[0-9]+$|Corner$)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only [file join $build_dir final.v]

# ----------------------------------------------------------------------------
# GDS merge
# ----------------------------------------------------------------------------
# KLayout takes each cell from the kit's GDS, the bond pad from the same
# platform folder as its LEF. Every LEF goes by absolute path, so no via of
# the DEF depends on the folder it was written to; the script stops on a
# lost via or a cell without layout.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lef_files [list $tech_lef $cell_lef $io_lef $bondpad_lef {*}$sram_lefs]
set gds_files [list \
  $kit_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $kit_dir/sg13g2_io/gds/sg13g2_io.gds \
  [file join [file dirname [file dirname $bondpad_lef]] gds $bondpad_master.gds]]
foreach master $sram_masters {
  lappend gds_files $kit_dir/sg13g2_sram/gds/$master.gds
}

set merged_gds [file join $build_dir 8_merged.gds]
exec klayout -zz \
  -rd def_file=$final_def \
  -rd lef_files=[join $lef_files " "] \
  -rd gds_files=[join $gds_files " "] \
  -rd layer_map=$platform_dir/sg13g2.map \
  -rd top=$design_top \
  -rd output=$merged_gds \
  -r scripts/stream_gds.py >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------
# The kit's script wants its KLayout technology and PDK in the environment.
# Its PCell lays the width argument along y, so the die's sides go in
# swapped; fill.py checks the ring's boundary against the die.
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set kit_scripts $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

set die [$block getDieArea]
set die_um [list \
  [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

set sealed_gds [file join $build_dir 8_sealed.gds]
exec klayout -n sg13g2 -zz \
  -rd width=[ord::dbu_to_microns [$die dy]] \
  -rd height=[ord::dbu_to_microns [$die dx]] \
  -rd input=$merged_gds \
  -rd output=$sealed_gds \
  -r $kit_scripts/sealring.py >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Own fill in place of the kit's filler.py, whose Activ and GatPoly step does
# not end on a die of this size.
exec klayout -zz \
  -rd input=$sealed_gds \
  -rd output=[file join $build_dir final.gds] \
  -rd top=$design_top \
  -rd die=[join $die_um " "] \
  -r scripts/fill.py >@ stdout 2>@ stderr

utl::report "finish: [file join $build_dir final.gds] written"
