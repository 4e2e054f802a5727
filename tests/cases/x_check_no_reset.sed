# ============================================================================
# x_check_no_reset.sed  Netlist whose flops have lost their resets
# ============================================================================
# Bad input for scripts/x_check_sim.sh: every flop's reset is tied inactive,
# so the control outputs start unknown and the check must fail.
s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
