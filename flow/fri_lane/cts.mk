# fri_lane clock tree

export PRE_CTS_TCL = $(LANE_FLOW)/pre_cts.tcl

# one strong buffer throughout, since the tree runs on M5 over dense sinks
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L

# Delay buffers taken out of the register tree's balancing chain. Each one
# moves the ungated registers about 10 ps earlier at FF and 16 ps at SS, which
# widens the input ports' window but draws the registers at the lane's ports
# and macros away from the mean arrival, where sign-off allows 45 ps. With 3
# the port registers stood 52 ps early at SS. With 2 they stand 20 ps off,
# and the input ports miss hold at FF by up to 12 ps (register_tree.tcl).
export LANE_REGISTER_TREE_TRIM = 2

# Timing is repaired in our own hook, after the SDC has been read again with
# the tree in place, so that the port budgets count from the real clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW)/post_cts.tcl
# registers farther than this from their clock driver get a buffer of their own
export LANE_CLOCK_REACH_UM = 40

export LANE_SDC = $(PROJECT_ROOT)/constraints/fri_lane/func.sdc

# Repair margins in ps, applied by the hooks of the stages after placement
# only. The hold margin covers the few ps by which hold inside the lane reads
# worse in flat timing at the top, and the spread between the flow's
# estimate and extracted parasitics.
export LANE_SETUP_MARGIN = 5
export LANE_HOLD_MARGIN = 12
