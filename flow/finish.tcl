# ============================================================================
# finish.tcl  Final database, netlist, DEF and filled GDS
# ============================================================================

source flow/config.tcl
set_thread_count $thread_count

read_db [file join $build_dir 7_eco.odb]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
write_db [file join $build_dir final.odb]
set final_def [file join $build_dir final.def]
write_def $final_def

# Fill and decap have no function and stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only [file join $build_dir final.v]

# ----------------------------------------------------------------------------
# GDS merge
# ----------------------------------------------------------------------------
# KLayout reads the LEFs relative to the DEF's folder, so its technology
# file is written into the build folder with paths from there.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set layout_tech [file join $build_dir klayout.lyt]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/sg13g2.lyt \
  --output $layout_tech \
  --lef-files $tech_lef $cell_lef $io_lef $bondpad_lef {*}$sram_lefs \
  --reference-dir $build_dir \
  --map-files $platform_dir/sg13g2.map >@ stdout 2>@ stderr

set cell_gds [list \
  $kit_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $kit_dir/sg13g2_io/gds/sg13g2_io.gds \
  $platform_dir/gds/bondpad_70x70.gds]
foreach master $sram_masters {
  lappend cell_gds $kit_dir/sg13g2_sram/gds/$master.gds
}

set merged_gds [file join $build_dir 8_merged.gds]
exec klayout -zz \
  -rd design_name=$design_top \
  -rd in_def=$final_def \
  -rd in_files=[join $cell_gds " "] \
  -rd seal_file= \
  -rd out_file=$merged_gds \
  -rd tech_file=$layout_tech \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Seal ring and fill
# ----------------------------------------------------------------------------
# The kit's scripts want its KLayout technology and PDK in the environment.
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set kit_scripts $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

set sealed_gds [file join $build_dir 8_sealed.gds]
exec klayout -n sg13g2 -zz \
  -rd width=$die_width \
  -rd height=$die_height \
  -rd input=$merged_gds \
  -rd output=$sealed_gds \
  -r $kit_scripts/sealring.py >@ stdout 2>@ stderr

# The kit's Activ and poly fill does not finish on a die of this size, so
# metal fill comes from its script and active fill is left out.
exec klayout -n sg13g2 -zz \
  -rd output_file=[file join $build_dir final.gds] \
  -rd no_activ=1 \
  -r $kit_scripts/filler.py $sealed_gds >@ stdout 2>@ stderr

utl::report "finish: [file join $build_dir final.gds] written"
