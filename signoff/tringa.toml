# ============================================================================
# tringa.toml  Sign-off configuration of the tringa level
# ============================================================================

include = "signoff/tringa.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/tringa/1_synth.v"
odb   = "build/tringa/final.odb"
gds   = "build/tringa/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/tringa_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/sdc/tringa_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/tringa_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/sdc/tringa_capture.sdc"]

# ----------------------------------------------------------------------------
# Corners: pad Liberty beside the kit's cells
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
