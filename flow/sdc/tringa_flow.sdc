# ============================================================================
# tringa_flow.sdc  Implementation constraints, functional with scan_en free
# ============================================================================

set tringa_mode flow
source flow/sdc/tringa.sdc
