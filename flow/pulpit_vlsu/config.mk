TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = pulpit_vlsu
export DESIGN_NICKNAME = pulpit_vlsu
export PLATFORM = asap7

# inputs
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export TOP_FLOW_SDC = $(TOP_FLOW_DIR)/flow.sdc
export SDC_FILE = $(TOP_FLOW_SDC)
export TOP_SDC
export ADDITIONAL_LEFS = $(firstword $(wildcard $(SLICE_VIEWS)/*.lef))
export ADDITIONAL_LIBS = $(firstword $(wildcard $(SLICE_VIEWS)/*SS*.lib $(SLICE_VIEWS)/*ss*.lib))
export TOP_FAST_SLICE_LIB = $(firstword $(wildcard $(SLICE_VIEWS)/*FF*.lib $(SLICE_VIEWS)/*ff*.lib))

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_FAST_SLICE_LIB)
export TOP_FAST_LIB_FILES = $(FAST_LIB_FILES)
export ASAP7_USE_VT = RVT LVT SLVT

# floorplan
export TOP_CHANNEL_WIDTH = 4.0
export TOP_END_CHANNEL_WIDTH = 2.0
# The slices span the die's height but for two gaps. The south one, a step
# of the slices' track grid, holds the wires from the channels to the
# slice_id pins. The north one gives the clock, reset and scan_en pins an M6
# track above the slice: a via from the corridor's last track inside the
# slice reaches past the pin into the slice's M5.
export TOP_SOUTH_GAP = 0.192
export TOP_NORTH_GAP = 0.096
export TOP_SPINE_STRAP_INSET = 3.0
export TOP_SPINE_STRAP_PITCH = 8.64
export TOP_SPINE_UTILIZATION = 0.40
export TOP_SPINE_STRAP_CLEARANCE = 0.3
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0
export MACRO_PLACE_HALO = 0.5 0
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/../scan/swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/place_slices.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# port buffers, ties and scan
export TOP_PORT_BUFFER = BUFx2_ASAP7_75t_R
export TOP_OUTPUT_PORT_BUFFER = BUFx4_ASAP7_75t_R
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/ports.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan.tcl
export TOP_SCAN_CHAINS = clk 192 12 reg_clk 204 1
export TOP_SCAN_CHAIN_LIMIT = 500
export TOP_SCAN_OUT_GATE = AND2x2_ASAP7_75t_R

# clock trunk
export TOP_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_TRUNK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export TOP_TRUNK_WIDTH = 0.032
export TOP_TRUNK_SPACING = 0.064

# placement
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/trunk.tcl

# clock tree from the port, with the trunk kept as placed, then the spine's
# branches delayed to the slices' registers and repair at both corners; the
# tree takes the trunk's threshold, so that both scale alike between corners
export CTS_ARGS = -repair_clock_nets -buf_list {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clock.tcl
export TOP_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export TOP_DELAY_STEP = 15
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 20
export SKIP_LAST_GASP = 1

# routing; global route goes on past overflow so that its congestion report
# is written, and the make targets stop before detailed routing on any
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export TOP_TURNS_TCL = $(TOP_FLOW_DIR)/turns.tcl
export TOP_ROUTING_ADJUSTMENT = 0.05
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# final report and GDS; the slices' GDS joins the merge once the slice's
# layout has written it
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
export TOP_SLICE_GDS = $(abspath $(TOP_FLOW_DIR)/../../build/flow/vlsu_slice/final.gds)
export ADDITIONAL_GDS = $(wildcard $(TOP_SLICE_GDS))
export GDS_ALLOW_EMPTY = $(if $(ADDITIONAL_GDS),fakeregfile.*,vlsu_slice|fakeregfile.*)

# repair of the last misses on the routed database
export TOP_ECO_SETUP_MARGIN = 5
export TOP_ECO_HOLD_MARGIN = 3
