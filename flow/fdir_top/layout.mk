# CLOCK TREE
# As in the slice: one root buffer at each clock port, a BUFx12f tree under a BUFx16f root, the RTL's ICGx1 clock
# gates upsized before the tree is built, and setup and hold repaired in POST_CTS_TCL once the port budgets can be
# read against the built tree. Before that repair, the twigs that clock the port registers are fed again where that
# brings those registers nearer the mean arrival (flow/fdir_top/post_cts.tcl). The tree builder takes the slices'
# insertion delay from their views, so their clock pins are met early by it. The top has no SRAM, so the SRAM clock
# settings are unused here.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/common/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/fdir_top/post_cts.tcl
# Leaf clusters are bounded to 20 registers within 40 um. Left to the tree builder, they reached 130 um on top-r14,
# and their far registers missed the clock slew limit at TT.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -repair_clock_nets \
  -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L
export CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
export CLOCK_GATE_BALANCE = 0
export SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export SRAM_CLOCK_EARLY_PS = 0
# Hold is repaired to 20 ps over the estimate. On top-r37, repaired to 15 ps at global route, the scan-in and
# shift paths ended 6 to 12 ps lower once routed (scan_in[35] to spare_0_flop0 at +3.2 ps at FF).
export HOLD_SLACK_MARGIN = 20
# Setup repair keeps the repeaters that the resizer put on long wires. On top-r17 the repair at global route removed
# 54 of them, among them wire1174 between the final merge and merged_hit, which left one 355 um wire behind a
# BUFx16f and 658 ps of slew at SS on merged_hit (limit 320), the worst slew of the routed top.
export SKIP_BUFFER_REMOVAL = 1
# The core reset's synchroniser launches at least this much earlier than its leaf (flow/fdir_top/early_launch.tcl).
export RESET_EARLY_PS = 100
# DESIGNED TRUNK (flow/fdir_top/trunk.tcl, design review R34 and R35)
# The register tree of core_clk below its root buffer is rebuilt as a binary trunk in x along the spine: 16 taps
# 55.9 um apart, edges of a level equally long with repeaters at most 70 um apart, twigs of at most 8 leaf buffers,
# and taps more than 10 ps early given copies of their buffer in front; after the clock-tree stage the taps and the
# latency are corrected on a first global route (flow/fdir_top/trunk_balance.tcl). It is on by default since
# top-r35, whose whole sign-off run passed hold and port skew at every corner (runs/top_r33_trunk_route.rst).
# TOP_TRUNK = 0 builds release 1.0's tree; the flow is then release 1.0's up to the clock-tree stage, and its global
# route routes the clock nets above the leaves on M5 to M7 (flow/fdir_top/pre_global_route.tcl).
export TOP_TRUNK ?= 1
export TRUNK_ROOT = clkbuf_0_core_clk_root_regs
export TRUNK_LEVELS = 4
export TRUNK_REPEAT = 70
export TRUNK_GROUP = 8
export TRUNK_BALANCE = 10
# On the first global route each gated branch is brought to the mean of the core clock's registers outside the trunk
# by taking delay buffers out above its gate or putting copies of them in front of it, before the trunk is balanced
# against that mean (::align_gated_branches in flow/fdir_top/trunk.tcl).
# GATE_ALIGN = 0 leaves the tree builder's gated branches as they are.
export GATE_ALIGN ?= 1
# With the trunk, leaf nets whose loads span more than LEAF_SPAN um (width plus height) are split into groups of at
# most LEAF_GROUP um along their longer side (::split_wide_leaves in flow/fdir_top/trunk.tcl). LEAF_SPAN = 0 turns
# the split off. On routed top-r37 the 25 register clock pins over the 60 ps clock slew limit at TT hung on leaf nets
# that spanned 64 to 152 um, the worst (127.5 ps) on a gated leaf whose five registers and two dummy loads spread
# over 142 um.
export LEAF_SPAN ?= 60
export LEAF_GROUP = 40

# ROUTING
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/fdir_top/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/fdir_top/post_global_route.tcl

# FINISHING
# The slices' layout comes from the slice flow's GDS (flow/top.mk passes SLICE_GDS).
export ADDITIONAL_GDS = $(SLICE_GDS)
