# fri_lane routing

# port pins clear of the supply straps, and the repair margins
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/pre_global_route.tcl

# ECO on the routed, filled database, which then becomes 5_route.odb
export ECO_HOLD_TARGET = 5
export ECO_SETUP_TARGET = 0
