# =============================================================================
# eco.mk  Settings of the l1_cache extracted-wire repair
# =============================================================================
# Run l15 repaired to the limits and then routed every wire afresh, the clock
# tree too. Three nets (an OR5x1 with 15 loads, a BUFx6f with 63 loads and a
# register with 5) then came out 1 to 38 ps over the 320 ps slew limit, and
# the l2fill_data inputs 2.2 ps short of hold at FF. Margins alone did not
# cover that change: with 20% on slew and 15 ps on hold, the fresh route left
# 14 pins over the slew limit and SRAM data inputs 5 ps short of hold, since
# the clock wires to the SRAMs were routed anew. The repair now routes only
# the nets that it touched, and a second round mends what the first leaves.
export ECO_SLEW_MARGIN = 20
export ECO_HOLD_MARGIN = 10
export ECO_REROUTE     = incremental
export ECO_ROUNDS      = 3

# Run l27 left 4 pins 6 to 10 ps over the 320 ps slew limit after two
# rounds, and two registers of the fill buffer 27 to 29 um from their leaf
# buffer had an 82 ps clock slew at TT against 60 ps. The tree builder had
# put 18 registers more than 20 um from their leaf buffer, each within 6 um
# of another leaf of the tree (one within 16 um). The first round moves them
# there, and a third round mends what the second leaves.
export ECO_CLOCK_REACH = 20

# Run l28 still left the same four pins 6 to 9 ps over the slew limit after
# three rounds, at the far ends of two 68 um wires behind BUFx2 cells and a
# 113 um wire behind a BUFx5. The repair times them with their global route
# and does not see the misses. The later rounds upsize those drivers first.
export ECO_SLEW_UPSIZE = 1

# The sign-off counts the output budget of cfg_ready from a register of the
# tree's mean arrival that the flow's SDC does not pick exactly, so a path
# that the repair left at 0 ps missed by 2.6 ps at SS (run l20, signoff
# slack output_setup/func/SS, u_tag_array.sweep_done to cfg_ready). The
# repair keeps 10 ps of setup margin.
export ECO_SETUP_MARGIN = 10

# Setup repair keeps its buffers, because removing one crashes OpenROAD 26Q2
# on this netlist (segmentation fault in estimateSlewsAfterBufferRemoval
# from UnbufferMove, run l26).
export ECO_KEEP_BUFFERS = 1
