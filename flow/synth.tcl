# ============================================================================
# synth.tcl  Yosys synthesis of tringa_chip to sg13g2 cells
# ============================================================================

yosys -import
source flow/config.tcl

set design_json design.json
if {[info exists ::env(DESIGN_JSON)]} {
  set design_json $::env(DESIGN_JSON)
}
file mkdir $build_dir

# ----------------------------------------------------------------------------
# Cells, pads and macros as black boxes
# ----------------------------------------------------------------------------
read_liberty -lib $cell_lib_slow
read_liberty -lib $io_lib_slow
foreach lib $sram_libs_slow {
  read_liberty -lib $lib
}

# ----------------------------------------------------------------------------
# Sources in the order of the design file
# ----------------------------------------------------------------------------
set design_files [exec python3 -c {
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"]))
print(" ".join(design.get("inc") or []))
} $design_json]
set source_files [lindex [split $design_files "\n"] 0]
set include_dirs [lindex [split $design_files "\n"] 1]
if {[llength $source_files] == 0} {
  error "no source files listed in $design_json"
}

set slang_args {}
foreach dir $include_dirs {
  lappend slang_args -I $dir
}
# Assertions are checked in simulation and have no gates
read_slang {*}$slang_args --ignore-assertions --top $design_top {*}$source_files

hierarchy -check -top $design_top

# Every pad stays with the net at its core-side output, read or not: supply
# pads drive nothing, and scan takes its enable from the pad after synthesis.
setattr -set keep 1 t:sg13g2_IOPad*
setattr -set keep 1 t:sg13g2_IOPad* %co:+\[p2c\] w:* %i

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -top $design_top -flatten
opt_clean -purge

# ----------------------------------------------------------------------------
# Mapping at the slow corner
# ----------------------------------------------------------------------------
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $cell_lib_slow {*}$dont_use_args
opt
set constraint_file [file join $build_dir abc.constr]
set constraint_channel [open $constraint_file w]
puts $constraint_channel "set_driving_cell $abc_driver"
puts $constraint_channel "set_load $abc_load_ff"
close $constraint_channel

abc -liberty $cell_lib_slow -D $synth_period_ps -constr $constraint_file {*}$dont_use_args
opt_clean -purge

hilomap -singleton \
  -hicell {*}$tie_high \
  -locell {*}$tie_low
setundef -zero
opt_clean -purge

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------
check -assert -noinit
tee -o [file join $build_dir synth_stat.txt] \
  stat -top $design_top -liberty $cell_lib_slow -liberty $io_lib_slow {*}[concat {*}[lmap lib $sram_libs_slow {list -liberty $lib}]]

write_verilog -noattr -noexpr -nohex -nodec [file join $build_dir 1_synth.v]
