# ============================================================================
# tringa_capture.sdc  Scan capture mode constraints
# ============================================================================

set tringa_mode capture
source flow/sdc/tringa.sdc

# ----------------------------------------------------------------------------
# Scan enable, clk_core at 25 MHz
# ----------------------------------------------------------------------------

# scan_en is left free in this mode, so that the shift paths and the scan
# enable net are timed together with the capture paths. The tester changes
# it while clk is low, at the falling edge 20 ns after the rising edge, and
# edge placement and board skew may move that by 2 ns either way.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins u_pad_scan_en/p2c]
set_input_delay -clock clk_core -max 22.0 [get_ports scan_en]
set_input_delay -clock clk_core -min 18.0 [get_ports scan_en]
