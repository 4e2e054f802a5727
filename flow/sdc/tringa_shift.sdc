# ============================================================================
# tringa_shift.sdc  Scan shift mode constraints
# ============================================================================

set tringa_mode shift
source flow/sdc/tringa.sdc
