# ============================================================================
# tringa_bist.sdc  At-speed memory BIST mode constraints
# ============================================================================

set tringa_mode bist
source flow/sdc/tringa.sdc
