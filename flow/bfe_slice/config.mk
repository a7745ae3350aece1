BFE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BFE_BUILD ?= $(BFE_ROOT)/build

export DESIGN_NAME = bfe_slice
export PLATFORM = asap7

# synthesis
export VERILOG_FILES = $(BFE_SLICE_SOURCES)
export SYNTH_NETLIST_FILES = $(BFE_BUILD)/bfe_slice/synth/bfe_slice.v
export SDC_FILE = $(BFE_ROOT)/constraints/bfe_slice.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export SYNTH_HIERARCHICAL = 0

# memories, with their typical views at both corners
MEMORIES = fakeram7_256x34 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MEMORIES),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MEMORIES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan: a square die. 52% of the frozen netlist's 1,767.4 um2 of cells and 4,873.1 um2 of memories gives
# a core of 113.13 um on a side, on the site and row grid, and the die adds 1.08 um all round.
export DIE_AREA = 0 0 115.29 115.29
export CORE_AREA = 1.08 1.08 114.21 114.21
export POST_FLOORPLAN_TCL = $(BFE_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BFE_ROOT)/flow/bfe_slice/macros.tcl
export POST_MACRO_PLACE_TCL = $(BFE_ROOT)/flow/bfe_slice/pins.tcl
export MACRO_ROWS_HALO_X = 7.2
export MACRO_ROWS_HALO_Y = 1.08
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PDN_TCL = $(BFE_ROOT)/flow/bfe_slice/pdn.tcl

# placement
export PLACE_DENSITY = 0.58
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS = core_clk core_clk core_clk core_clk ring_clk
export POST_GLOBAL_PLACE_TCL = $(BFE_ROOT)/flow/common/scan_stitch.tcl

# clock tree: above the leaves only M5 and M6, where its wires are also estimated
export BFE_ROOT
export BFE_SDC = $(BFE_ROOT)/constraints/bfe_slice.sdc
export BFE_CLOCK_WIRE_LAYER = M5
export BFE_CLOCK_LAYERS = M5-M6
export BFE_CLOCK_SLEW = 40
export BFE_CLOCK_PIN_BUFFER = BUFx12f_ASAP7_75t_L
export BFE_MEMORY_GATE = ICGx4_ASAP7_75t_L
export PRE_CTS_TCL = $(BFE_ROOT)/flow/common/pre_cts.tcl
export POST_CTS_TCL = $(BFE_ROOT)/flow/common/post_cts.tcl
# Scan chains are put in order again after the tree, from the latest clock to the earliest in steps of this
# many ps, so that a shift hop seldom goes to a later clock.
export BFE_SCAN_ARRIVAL_STEP = 10
export BFE_SCAN_HOP_REACH = 60
export BFE_SCAN_HOP_BUFFER = BUFx4_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
# LVT buffers: with the RVT ones that the platform gives, the slice's insertion was 300 ps, and 259 ps with these
CLOCK_BUFFERS = $(foreach size,4 5 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_L)
export CTS_ARGS = -sink_clustering_size 20 -distance_between_buffers 60 -max_skew 40 -buf_list {$(CLOCK_BUFFERS)}
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# routing: the leaves of the clock trees are routed like signals, the rest on the clock layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M2
export PRE_GLOBAL_ROUTE_TCL = $(BFE_ROOT)/flow/common/pre_grt.tcl
export PRE_DETAIL_ROUTE_TCL = $(BFE_ROOT)/flow/common/clock_layers.tcl

# the routed repair of the last violations, ahead of the fill cells
export PRE_FILLCELL_TCL = $(BFE_ROOT)/flow/common/eco.tcl
export BFE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export BFE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
