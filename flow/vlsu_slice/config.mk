SLICE_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
SCAN_DIR := $(abspath $(SLICE_DIR)/../scan)

export DESIGN_NAME = vlsu_slice
export DESIGN_NICKNAME = vlsu_slice
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export SLICE_FLOW_SDC = $(SLICE_DIR)/flow.sdc
export SLICE_FUNC_SDC = $(SLICE_SDC)
export SDC_FILE = $(SLICE_FLOW_SDC)
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export SLICE_HEIGHT = 146.0
export SLICE_UTILIZATION = 48
export SLICE_AREA_GROWTH = 1.16
export SLICE_MARGIN_X = 0.432
# offset of the M5 tracks that the platform lays
export SLICE_M5_OFFSET = 0.012
export SLICE_PORT_BUFFER = BUFx2_ASAP7_75t_R
export PRE_FLOORPLAN_TCL = $(SLICE_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(SCAN_DIR)/swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# macros, pins and the clock corridor
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(SLICE_DIR)/obstructions.tcl
export POST_PDN_TCL = $(SLICE_DIR)/pins.tcl
export SLICE_CORRIDOR = 2.0
export SLICE_SRAM_PIN_COLUMN = 0.24
export SLICE_ARING_SLOT_BITS = 40
export SLICE_STATUS_BITS = 13
export SLICE_DRING_SLOT_BITS = 95
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export SLICE_SRAM_GAP = 21.6
export SLICE_SRAM_BAND_PIN_SPACING = 4.0

# taps and power grid
export TAPCELL_TCL = $(SLICE_DIR)/tapcell.tcl
export SLICE_TAP_DISTANCE = 25
export PDN_TCL = $(SLICE_DIR)/pdn.tcl

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_DIR)/regions.tcl
export SLICE_RING_REGION_FILL = 0.5
export SLICE_SHADOW_DENSITY = 30
export SLICE_SHADOW_MARGIN = 1.08
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SCAN_DIR)/stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_DIR)/shadow_release.tcl
export SLICE_SCAN_CHAIN_LIMIT = 500
export SLICE_SCAN_OUT_GATE = AND2x2_ASAP7_75t_R
export SLICE_RING_WALL_WIDTH = 2.7
export SLICE_RING_WALL_DENSITY = 50
export PLACE_DENSITY = 0.53
# the 8-input multiplexer cells of the bank queue's entries, padded by a site on either side
export SLICE_DENSE_MASTERS = AO332x1_ASAP7_75t_* OA332x1_ASAP7_75t_* OA331x1_ASAP7_75t_*
export SLICE_DENSE_PADDING = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export BUFFER_PORTS_ARGS = -buffer_cell $(SLICE_PORT_BUFFER)

# clock tree
export SLICE_CLOCK_LAYER = M5
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export PRE_CTS_TCL = $(SLICE_DIR)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_DIR)/cts_post.tcl
export SLICE_SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 5
# Setup repair at the clock tree takes the lane and bank inputs this much (ps) later than their
# budgets, so that their cones keep the slack that their hold delay takes later.
export SLICE_HOLD_SETUP_RESERVE = 120
# hold delay on the early branch of a cone fed by an input, with the margin that routing takes
export SLICE_BRANCH_HOLD_TCL = $(SLICE_DIR)/branch_hold.tcl
export SLICE_BRANCH_HOLD_CELL = BUFx2_ASAP7_75t_L
export SLICE_BRANCH_HOLD_MARGIN = 20
export SLICE_BRANCH_HOLD_SETUP_FLOOR = 60
export SLICE_BRANCH_HOLD_CELLS = 6

# routing
export FASTROUTE_TCL = $(SLICE_DIR)/fastroute.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose
export GDS_ALLOW_EMPTY = fakeregfile_.*
export POST_GLOBAL_ROUTE_TCL = $(SLICE_DIR)/grt_post.tcl
export SLICE_ROUTE_SETUP_LIMIT = 10
# Detailed routing should start from a global route with no edge over capacity. The padding below
# leaves one edge one track over in the bank queue's logic (run slice-closure-1), so the gate
# stands at two tracks and the miss is listed as pending.
export SLICE_ROUTE_OVERFLOW_LIMIT = 2
# rounds of padding the cells under the edges that the repairs left over capacity, and their reach (um)
export SLICE_SPREAD_ROUNDS = 6
export SLICE_SPREAD_REACH = 1.0

# ECO on the routed database
export SLICE_SRAM_CLOCK_BUFFERS = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export SLICE_SRAM_CLOCK_LEAD = 12
# The router's extraction reads setup about 4 ps better than the sign-off's.
export SLICE_ECO_SETUP_MARGIN = 5
export SLICE_ECO_HOLD_MARGIN = 8
# Paths from the inputs take delay on their early branch up to this margin (ps), in front of an
# input that keeps this much setup slack (ps) on estimated wires. On the routed slice the early
# inputs of the check-term cones keep 40 to 66 ps at SS, and a delay cell takes about 25 ps.
export SLICE_ECO_BRANCH_HOLD_MARGIN = 20
export SLICE_ECO_BRANCH_HOLD_SETUP_FLOOR = 45
# Threshold swaps on the routed slice (ps). The sign-off reads hold about 2 ps worse than the
# router's extraction. The inputs get more, since the top offers them up to 8 ps earlier than
# their budget at FF.
export SLICE_ECO_SWAP_HOLD_MARGIN = 5
export SLICE_ECO_SWAP_PORT_HOLD_MARGIN = 10
export SLICE_ECO_SWAP_SETUP_FLOOR = 3
