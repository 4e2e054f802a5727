# ============================================================================
# tringa_func.sdc  Functional mode constraints
# ============================================================================

set tringa_mode func
source flow/sdc/tringa.sdc
