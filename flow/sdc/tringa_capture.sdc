# ============================================================================
# tringa_capture.sdc  Scan capture mode constraints
# ============================================================================

set tringa_mode capture
source flow/sdc/tringa.sdc
