# ============================================================================
# tringa.toml  Sign-off configuration of the tringa level
# ============================================================================

include = "signoff/tringa.limits.toml"
design = "design.json"
patience = 6

# The whole run reads the finished layout; -D database=4_place reads an
# earlier stage while working.
[vars]
database = "final"

[files]
synth = "build/tringa/1_synth.v"
odb   = "build/tringa/$database.odb"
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

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------

# Test access port at 10 MHz: TDI and TMS are taken on the rising edge of
# TCK, TDO changes on the falling edge.
[[timing.port]]
name      = ["tms", "tdi"]
input_ns  = [0.0, 20.0]

[[timing.port]]
name      = ["tdo"]
output_ns = [0.0, 20.0]

# Scan modes run every register on clk_core at 40 ns; the bus pads carry
# scan data and the ring pads stay timed against the core clock.
[[timing.port]]
name      = ["lb_*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["rin_data*", "rin_flag"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = ["rout_data*", "rout_flag"]
modes     = ["shift", "capture"]
output_ns = [0.0, 4.5]

# Every output pad drives the board's 10 pF, beyond the pad's own Liberty
# limit; its tables reach that load.
[[timing.macro_pin]]
name   = ["u_pad_lb_ad_*/pad", "u_pad_lb_ready_n/pad", "u_pad_lb_int_n/pad", "u_pad_rout_data_*/pad", "u_pad_rout_flag/pad", "u_pad_rout_clk/pad", "u_pad_tdo/pad"]
reason = "the board loads every output with 10 pF, above the pad's Liberty capacitance limit, inside its delay tables"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops, chain stitching, lockup latches and the scan-out multiplexers are added after placement; they change nothing while scan_en and test_mode are low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock-tree branch or clock"
