# ============================================================================
# tringa_test.sdc  Implementation constraints, test mode with scan_en free
# ============================================================================

set tringa_mode capture
source flow/sdc/tringa.sdc

# Shift and capture at once: scan_en is left free and untimed, as it is
# constant in each test mode, so that hold repair sees the scan-data and the
# functional paths of test mode together.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins u_pad_scan_en/p2c]
