# =============================================================================
# eco.mk  Settings of the kalisz extracted-wire repair
# =============================================================================
# As on the L1, only the nets that the repair touched are routed again, so
# that the clock trunk and tree keep the wires that the hold repair timed.
export ECO_SLEW_MARGIN = 20
export ECO_HOLD_MARGIN = 10
export ECO_REROUTE     = incremental
# Each round routes its own repair, and the new wires can break the slew
# limit again: on the base top of commit d6387ba the two rounds found 162
# and 41 slew misses, and 2 were left on the new wires (wire6670/A at
# 355 ps against 320 ps, and the quadrant input u_quad3/vta_ins_line[1]
# at 178 ps against its view's 160 ps), which the sign-off's electrical
# check failed. A third round runs only where the second leaves a miss.
export ECO_ROUNDS      = 3
