BFE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BFE_BUILD ?= $(BFE_ROOT)/build

export DESIGN_NAME = bfe_top
export PLATFORM = asap7

# synthesis, with the slices as black boxes
export VERILOG_FILES = $(BFE_TOP_SOURCES)
export SYNTH_NETLIST_FILES = $(BFE_BUILD)/bfe_top/synth/bfe_top.v
export SDC_FILE = $(BFE_ROOT)/constraints/bfe_top.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export SYNTH_HIERARCHICAL = 0

# the slice's abstract, its hand-off views and the top's memories, at both corners
SLICE = $(BFE_BUILD)/bfe_slice/abstract/bfe_slice
SLICE_LIB = $(BFE_BUILD)/handoff/bfe_slice/bfe_slice
MEMORIES = fakeram7_64x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach name,$(MEMORIES),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef) $(SLICE).lef
export ADDITIONAL_LIBS = $(foreach name,$(MEMORIES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_LIB)_SS_aged.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_LIB)_FF.lib
# the clock trunk and balance read the slice's insertion from its slow view
export BFE_SLICE_CLOCK_VIEW = $(SLICE_LIB)_SS_aged.lib
export ADDITIONAL_GDS = $(BFE_BUILD)/bfe_slice/final/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# Floorplan: 2x2 slices with a 12 um channel and 20 um margins north and south set the height, the 3:2
# outline the width. The ingress strip in the west is 70 um, and the emission strip in the east takes the
# rest.
SLICE_SIDE := $(shell awk '$$1 == "SIZE" { print $$2; exit }' $(SLICE).lef 2>/dev/null)
TOP_OUTLINE := $(shell awk -v side=$(SLICE_SIDE) 'BEGIN { \
    height = int((2 * side + 12 + 40) / 0.54 + 0.999) * 0.54; printf "%.3f %.3f", 1.5 * height, height }')
export DIE_AREA = 0 0 $(TOP_OUTLINE)
export CORE_AREA = 1.08 1.08 $(shell awk -v w=$(word 1,$(TOP_OUTLINE)) -v h=$(word 2,$(TOP_OUTLINE)) 'BEGIN { printf "%.3f %.3f", w - 1.08, h - 1.08 }')
export POST_FLOORPLAN_TCL = $(BFE_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BFE_ROOT)/flow/bfe_top/macros.tcl
export POST_MACRO_PLACE_TCL = $(BFE_ROOT)/flow/bfe_top/pins.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PDN_TCL = $(BFE_ROOT)/flow/bfe_top/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
# Timing-driven placement only weights the nets. The buffers that it kept were sized for places that the
# transport registers leave once their regions hold them, and stood in idle chains along the spans.
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(BFE_ROOT)/flow/bfe_top/transports.tcl
export SCAN_CHAINS = core_clk core_clk core_clk core_clk ring_clk
export POST_GLOBAL_PLACE_TCL = $(BFE_ROOT)/flow/common/scan_stitch.tcl
export PRE_RESIZE_TCL = $(BFE_ROOT)/flow/bfe_top/drivers.tcl
# buffers that the repair at placement may not use as repeaters
export BFE_SMALL_REPEATERS = $(foreach size,2 3 4 4f 5,*/BUFx$(size)_ASAP7*)
export POST_RESIZE_TCL = $(BFE_ROOT)/flow/bfe_top/repair.tcl

# Clock tree: the core clock is built on the specification's trunk by its own hook, with the tree builder only
# below the trunk's taps and behind the clock gates, so the stock step builds only the ring clock's tree. Above
# the leaves only M6 and M7, where its wires are also estimated.
export BFE_ROOT
export BFE_SDC = $(BFE_ROOT)/constraints/bfe_top.sdc
export BFE_CLOCK_WIRE_LAYER = M6
export BFE_CLOCK_LAYERS = M6-M7
export BFE_CLOCK_SLEW = 40
export BFE_CLOCK_PIN_BUFFER = BUFx12f_ASAP7_75t_L
export BFE_MEMORY_GATE = ICGx4_ASAP7_75t_L
export PRE_CTS_TCL = $(BFE_ROOT)/flow/bfe_top/clock_trunk.tcl
export POST_CTS_TCL = $(BFE_ROOT)/flow/bfe_top/post_cts.tcl
# hold buffers ahead of an input buffer move behind it where they hold a port's setup under this slack (ps)
export BFE_PORT_SETUP_TARGET = 70
# Scan chains are put in order again after the tree, from the latest clock to the earliest in steps of this
# many ps, so that a shift hop seldom goes to a later clock.
export BFE_SCAN_ARRIVAL_STEP = 10
export BFE_SCAN_HOP_REACH = 60
export BFE_SCAN_HOP_BUFFER = BUFx4_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
# Setup repair sizes, swaps and rebuilds logic but adds no buffers. Where nothing failed after the tree, the
# repair once buffered 23,000 nets to gain 5 ps. With buffer removal allowed it also rebuffers, and on placements
# with fewer repeaters it kept 6,000 to 9,000 new buffers on paths that met.
export SETUP_MOVE_SEQUENCE = size,swap,vt_swap,remap
# LVT buffers: on one placement the RVT ones that the platform gives reached 548 ps, and these 483 ps
CLOCK_BUFFERS = $(foreach size,4 5 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_L)
# The trees below the taps stack up to three deep (behind a gate, below a region's registers, below the
# region's tap), so each keeps to 35 ps of skew. No tree is held back for another, since the trunk's padding
# balances the taps. The builder holds only the registers' pins to four fifths of its slew aim and left edges
# of up to 43 ps inside its trees, which the routed repair mends with repeaters after the taps are balanced:
# aimed at 28 ps, 55 nets got one rather than 77 on the same placement.
export BFE_CORE_CTS_ARGS = -sink_clustering_size 20 -distance_between_buffers 80 -max_skew 35 -max_slew 28 \
    -no_tree_balance -no_inverters -buf_list {$(CLOCK_BUFFERS)}
export BFE_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
export BFE_TRUNK_TAP = BUFx12f_ASAP7_75t_L
export BFE_TRUNK_PAD = BUFx4_ASAP7_75t_L
# about half a padding buffer's delay
export BFE_TRUNK_TOLERANCE = 15
export BFE_TRUNK_ROUNDS = 8
export BFE_RING_CTS_ARGS = -sink_clustering_size 20 -distance_between_buffers 150 -max_skew 60 -no_inverters \
    -buf_list {$(CLOCK_BUFFERS)}
export CTS_ARGS = $(BFE_RING_CTS_ARGS) -clk_nets ring_clk
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# routing: the leaves of the clock trees are routed like signals, the rest on the clock layers; M8 and M9
# carry only the supply
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M2
export LAYER_PARASITICS_FILE = $(BFE_ROOT)/flow/bfe_top/layer_rc.tcl
export PRE_GLOBAL_ROUTE_TCL = $(BFE_ROOT)/flow/common/pre_grt.tcl
# No repair after global routing. It buffered 1,382 nets that met the slew limit, for what routing might add, and
# without it the routed repair on extracted wires found one net over the limit.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL = $(BFE_ROOT)/flow/common/clock_layers.tcl

# the routed repair of the last violations, ahead of the fill cells
export PRE_FILLCELL_TCL = $(BFE_ROOT)/flow/common/eco.tcl
# The routed core clock is balanced again at the leaves, so that every register lies within this many ps of
# the latest one before the routed repair.
export BFE_CLOCK_BALANCE_TCL = $(BFE_ROOT)/flow/bfe_top/clock_balance.tcl
export BFE_CLOCK_WINDOW = 55
export BFE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export BFE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
