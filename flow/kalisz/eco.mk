# =============================================================================
# eco.mk  Settings of the kalisz extracted-wire repair
# =============================================================================
# As on the L1, only the nets that the repair touched are routed again, so
# that the clock trunk and tree keep the wires that the hold repair timed.
export ECO_SLEW_MARGIN = 20
export ECO_HOLD_MARGIN = 10
export ECO_REROUTE     = incremental
export ECO_ROUNDS      = 2
