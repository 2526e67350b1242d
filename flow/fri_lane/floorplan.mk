# fri_lane floorplan

# The core holds the ten macros (7,022 um2) and the synthesized cells with
# their scan flops (3,483 um2) at 52% utilization, which gives 20,200 um2. We
# keep the planned width of 170.1 um (3,150 sites) and take 440 rows of
# 0.27 um, 118.8 um. The core stands two rows inside the die at the bottom,
# where the port pins are on M5: one row in, pdngen removed the bottom rail's
# vias to M5 for their spacing to the pins (PDN-0195), and that rail read 1.3%
# of drop. At the top it stands one row in.
export DIE_AREA = 0 0 170.100 119.610
export CORE_AREA = 0 0.540 170.100 119.340

export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(LANE_FLOW)/post_pdn.tcl

# every flop becomes a scan flop before placement
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
