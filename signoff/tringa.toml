# ============================================================================
# tringa.toml  Sign-off configuration of the tringa level
# ============================================================================

include = "signoff/tringa.limits.toml"
name = "tringa-1.5"
design = "design.json"
patience = 6

# The whole run reads the finished layout; -D database=4_place reads an
# earlier stage while working, and -D build=... another build folder.
[vars]
build    = "build/tringa"
database = "final"

[files]
synth = "$build/1_synth.v"
odb   = "$build/$database.odb"
gds   = "$build/final.gds"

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
# Power: the peak workload
# ----------------------------------------------------------------------------

# All nine BIST controllers together draw more on the core supply than the
# line-rate traffic (scripts/check_power_workloads.py: 71.5 against 49.3 mW
# on the synthesized netlist), so power and static drop are taken from the
# BIST run, over the window in which every controller is running.
[power]
workload = "test=bist"
from_ns  = "bist_power_from_ns"
to_ns    = "bist_power_to_ns"

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------

# Test access port at 10 MHz: the tester changes TDI and TMS at the falling
# edge of TCK, 50 ns after the rising edge, within 2 ns. TDO changes on the
# falling edge.
[[timing.port]]
name      = ["tms", "tdi"]
input_ns  = [48.0, 52.0]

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

# In capture scan_en is free: the tester changes it at the falling edge of
# clk, 20 ns after the rising edge, within 2 ns.
[[timing.port]]
name      = ["scan_en"]
modes     = ["capture"]
input_ns  = [18.0, 22.0]

[[timing.port]]
name      = ["rin_data*", "rin_flag"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = ["rout_data*", "rout_flag"]
modes     = ["shift", "capture"]
output_ns = [0.0, 4.5]

# Every output pad drives the board's 9 pF, beyond the pad's own Liberty
# limit; its tables reach 10 pF in all, pad pin and wire included.
[[timing.macro_pin]]
name   = ["u_pad_lb_ad_*/pad", "u_pad_lb_ready_n/pad", "u_pad_lb_int_n/pad", "u_pad_rout_data_*/pad", "u_pad_rout_flag/pad", "u_pad_rout_clk/pad", "u_pad_tdo/pad"]
reason = "the board loads every output with 9 pF, above the pad's Liberty capacitance limit; with the pad's own pin and wire (about 0.3 pF) the load stays inside its delay tables, which reach 10 pF"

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

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Test modes bypass the reset synchronizers, so that scan controls every
# asynchronous reset straight from rst_n.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["capture", "shift"]
reason = "reset synchronizers are bypassed in test mode; rst_n is held by the tester during shift and capture"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_command_fifo.u_write_pointer_sync.d", "u_core.u_command_fifo.read_gray_q", "u_core.u_response_fifo.u_write_pointer_sync.d", "u_core.u_response_fifo.read_gray_q", "u_core.u_rx.u_elastic_buffer.u_write_pointer_sync.d", "u_core.u_rx.u_elastic_buffer.read_gray_q"]
reason = "Gray-coded FIFO pointers, one bit changes per push or pop"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.core_interrupt", "u_core.u_reset_ctrl.core_available_q"]
reason = "single-bit levels from the core to the host domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.bist_run_mask", "u_core.bist_start_toggle", "u_core.bist_address_select", "u_core.bist_fail_address", "u_core.u_bist.g_macro[*].u_ctrl.done", "u_core.u_bist.g_macro[*].u_ctrl.fail"]
reason = "TAP levels held stable for four TCK cycles around each update and qualified by a toggle; BIST results read only after done"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.bist_running"]
reason = "BIST running flag, a single-bit level into the two-stage status synchronizer of the TAP"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_core.reset_core", "u_core.reset_rin", "u_core.u_reset_ctrl.rin_running_q", "u_core.u_reset_ctrl.u_core_reset.sync_q", "u_core.u_reset_ctrl.u_host_fifo_reset.sync_q"]
reason = "chip reset and the host register's CORE and RIN bits, asserted asynchronously and released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_command_fifo.storage"]
reason = "command FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_response_fifo.storage"]
reason = "response FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_rx.u_elastic_buffer.storage"]
reason = "elastic buffer words, read only behind the synchronized write pointer"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "tringa_gather"
text   = ["default: begin"]
reason = "the flush state has five codes in three bits; codes 5 to 7 are never written, so no input reaches the default arm"

[[coverage.exclude]]
module = "tringa_read_engine"
text   = ["default: begin"]
reason = "the read and request states use six and seven of eight codes; the unused codes are never written, so no input reaches the default arms"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# The die area goal (7,396,800 um2, from the RTL freeze record's derivation)
# is set with the limits.
