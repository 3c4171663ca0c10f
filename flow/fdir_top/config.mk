PROJECT_ROOT ?= $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW = $(PROJECT_ROOT)/flow/fdir_top

export DESIGN_NAME = fdir_top
export DESIGN_NICKNAME = fdir_top
export PLATFORM = asap7

# SLICE VIEWS
# flow/top.mk passes the folder, the stand-in abstract until the slice's views come from its clock tree.
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/fdir_slice/views
export SLICE_LEF = $(SLICE_VIEWS)/fdir_slice.lef
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/fdir_slice_slow.lib

# SYNTHESIS
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/fdir_top.json'))['files']))")
# The slice is a hardened block here, known to synthesis by its Liberty view only, so its own modules stay out.
SLICE_FILES = rtl/fdir_slice.sv rtl/fdir_sram.sv rtl/fdir_row_map.sv
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(filter-out $(SLICE_FILES),$(DESIGN_FILES)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/fdir_top_func.sdc
export FLOW_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/fdir_top/synth_keep.tcl

# The flow times the chain paths in functional mode too, so that hold repair covers them.
export FDIR_TIME_SHIFT_PATHS = 1

# TIMING CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/fdir_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/fdir_slice_fast.lib
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/fdir_top/set_rc.tcl

# FLOORPLAN
# Four slices a row, 12 um apart and 10 um from the die edge, with the spine between the rows.
export SLICE_SPACING = 12
export SLICE_EDGE_MARGIN = 10
# The spine was 50 um high up to top-r11, whose global route crowded around the east end of the hash bank, where the
# CRC trees are densest. It is now the plan's upper bound.
export SPINE_HEIGHT = 60
SLICE_SIZE := $(shell awk '/^MACRO fdir_slice/ { found = 1 } found && $$1 == "SIZE" { print $$2, $$4; exit }' $(SLICE_LEF))
DIE_WIDTH := $(shell echo $(SLICE_SIZE) | awk '{ printf "%.3f", 2 * $(SLICE_EDGE_MARGIN) + 4 * $$1 + 3 * $(SLICE_SPACING) }')
DIE_HEIGHT := $(shell echo $(SLICE_SIZE) | awk '{ printf "%.3f", 2 * $(SLICE_EDGE_MARGIN) + 2 * $$2 + $(SPINE_HEIGHT) }')
export DIE_AREA := 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA := 1.08 1.08 $(shell echo $(DIE_WIDTH) $(DIE_HEIGHT) | awk '{ printf "%.3f %.3f", $$1 - 1.08, $$2 - 1.08 }')

export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/place_pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/place_slices.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/floorplan.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
# The global placer runs without its routability mode. That mode's congestion estimate stayed above its target
# through all its rounds (1.060 to 1.028 on top-r12) while global routing used 9% of the tracks, and each round
# reverted to a snapshot, which took placement to 78 minutes (top-r14). At the stock step coefficient of 1.05 it
# takes about 4 minutes (runs/top_r15_place.rst).
export GPL_ROUTABILITY_DRIVEN = 0
# Nor in its timing mode. Its repair inside the placer added 7,029 buffers at an overflow of 0.64 and 3,500 more at
# 0.19, none of them in a bank's group, and the placer stopped on a divergence either way. Placed without it and
# spread to the end without the regions (below), the trial after top-r15 met setup after detailed placement
# (+1.4 ps at SS), where the same spread with the timing mode was still at -79 ps in repair.
export GPL_TIMING_DRIVEN = 0
# The placer's density penalty where it goes on without the banks' regions (flow/fdir_top/post_global_place.tcl).
export FINISH_DENSITY_PENALTY = 10
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/post_detail_place.tcl
# Four core chains and one ring chain of the top's own flops, on scan ports 32 to 36. Ports 0 to 31 belong to the
# slices' chains, which the RTL connects.
export SCAN_CHAINS = core_clk {32 33 34 35} ring_clk {36}
export SCAN_AVOID_LAST = *_sync.first_stage*
export SPARE_CLOCK = core_clk
# Spares are sized against the cell area at global placement, and repair, the clock tree and hold buffers then add
# to it: on top-r17 the 72 clusters were 2.50% of 3,366 um2 at placement and 1.58% of the routed 5,313 um2, short of
# the specification's 2%. With the placer's timing mode, as up to top-r15, its buffers were already in the area.
# 3.5% at placement leaves 2.2% after a growth like top-r17's (not yet built).
export SPARE_AREA_PCT = 3.5
# The resizer repairs slew and capacitance to 80% of their limits. On routed top-r17, 411 pins at SS were over the
# 320 ps slew limit, against 184 with the wires estimated from its global route: the routed nets had up to 1.45
# times the wire capacitance that the global route's estimate gave them (s2_lanes[60], s4_rows[62],
# command_key[72]), and the margin is for that difference.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SPARE_REACH = 30

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE, ROUTING AND FINISHING
# Kept apart so that a change there reruns the flow from the clock tree, not from synthesis (flow/top.mk).
include $(TOP_FLOW)/layout.mk
