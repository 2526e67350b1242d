# fri_engine on ASAP7, for OpenROAD-flow-scripts, with the eight lanes as hardened macros

ENGINE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ENGINE_FLOW := $(ENGINE_ROOT)/flow/fri_engine
COMMON_FLOW := $(ENGINE_ROOT)/flow/common
LANE_VIEWS ?= $(ENGINE_ROOT)/build/fri_lane/views
ENGINE_BUILD ?= $(ENGINE_ROOT)/build/fri_engine

export ENGINE_ROOT
export DESIGN_NAME = fri_engine
export DESIGN_NICKNAME = fri_engine
export PLATFORM = asap7
export PLATFORM_DIR = $(ENGINE_ROOT)/build/kit/asap7
export WORK_HOME = $(ENGINE_BUILD)/orfs

# The top's own RTL and the wrappers it uses. fri_lane comes from its Liberty
# view as a black box.
export VERILOG_FILES = $(addprefix $(ENGINE_ROOT)/rtl/, \
  reset_pipe.sv sync_2ff.sv clk_gate.sv exchange_xbar.sv ingress.sv egress.sv \
  round_seq.sv chal_fifo.sv axil_regs.sv hash_pipe.sv fri_engine.sv)
export SDC_FILE = $(ENGINE_ROOT)/constraints/fri_engine/flow.sdc

# The lanes' abstract and their Liberty views, one a corner
export ADDITIONAL_LEFS = $(LANE_VIEWS)/fri_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/fri_lane_slow.lib

# corners: synthesis at SS, repair at SS and FF
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/fri_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/fri_lane_fast.lib

# synthesis
# The stock adder map gives FAx1 and HAxp5 chains, so we leave it out and let
# ABC map for delay.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 909

# floorplan
# The outline comes from the lane's size. The lanes, the pins and the hash
# stages are placed by script, and every flop becomes a scan flop.
include $(ENGINE_BUILD)/floorplan/floorplan.mk
export ENGINE_FLOORPLAN_TCL = $(ENGINE_BUILD)/floorplan/floorplan.tcl
export FOOTPRINT_TCL = $(ENGINE_FLOW)/pins.tcl

# Over a lane the top has vertical M7 alone, so a cell in a channel could reach
# the pins and lanes around it only through the spine. The rows' halo takes
# half a channel on either side, which leaves rows in the spine alone.
export MACRO_ROWS_HALO_X = 5.0
export MACRO_ROWS_HALO_Y = 1.08

export POST_TAPCELL_TCL = $(ENGINE_FLOW)/hash_stages.tcl
export PDN_TCL = $(ENGINE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(ENGINE_FLOW)/pdn_post.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl

# placement
# The top is mostly empty spine, so placement need not spread for routing.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export TNS_END_PERCENT = 100

# Buffers that repair or the stitcher put on wires over a lane, or at a pin,
# find their nearest rows in the spine, up to 130 um away.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 500}

# The same for our own hooks after the tree, where the flow drops the above
export ENGINE_LEGALIZE_ARGS = $(DETAIL_PLACEMENT_ARGS)

# eight chains of clk_core, two of clk_fabric and one of clk_axi, stitched by location
export POST_GLOBAL_PLACE_TCL = $(ENGINE_FLOW)/global_place_post.tcl
export SCAN_CHAINS = clk_core 32 33 34 35 36 37 38 39 clk_fabric 40 41 clk_axi 42
export SCAN_MAX_LENGTH = 1000
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# routing: the lanes hold M1 to M6, so the top crosses them on M7 alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree
# The lanes come off the clock for the tree and get feeds of ours after it,
# and the top's trees are then delayed to the lanes' registers (clock_feeds.tcl).
export LANE_VIEWS
export PRE_CTS_TCL = $(ENGINE_FLOW)/cts_pre.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ENGINE_FLOW)/cts_post.tcl
export ENGINE_SDC = $(ENGINE_ROOT)/constraints/fri_engine/flow.sdc
export ENGINE_FEED_SPACING_UM = 80
export ENGINE_FEED_STEP_PS = 16
export ENGINE_BALANCE_PERCENTILE = 0.9
export ENGINE_BALANCE_BUFFER = BUFx2_ASAP7_75t_L
export ENGINE_BALANCE_STEP_PS = 14

# Repair margins in ps, for the stages after the tree
export ENGINE_SETUP_MARGIN = 5
export ENGINE_HOLD_MARGIN = 10

# routing, then an ECO on the routed and filled database
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)/pre_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(ENGINE_FLOW)/pre_detail_route.tcl
export ECO_HOLD_TARGET = 5
# The repair sees the nets it changes on placement estimates over the routed
# SPEF. In the clean build of pass 8 it ended at +0.3 ps, its own extraction
# after the route read -13.8 ps and sign-off -16.8 ps (an output) and -10.5 ps:
# the repair therefore aims 20 ps above zero.
export ECO_SETUP_TARGET = 20

# final: the lanes' GDS, and M8 and M9 resistance for the drop analysis
export ADDITIONAL_GDS = $(ENGINE_ROOT)/build/fri_lane/final.gds
export PRE_FINAL_REPORT_TCL = $(ENGINE_FLOW)/pre_final_report.tcl
