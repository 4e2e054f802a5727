# ============================================================================
# capacitance_extra_load.sdc  One core-side pin loaded past its limit
# ============================================================================

set_load 1.0 [get_nets -of_objects [get_pins u_pad_rst_n/p2c]]
