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
export HOLD_SLACK_MARGIN = 15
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
# With the trunk, leaf nets whose registers span more than LEAF_SPAN um (width plus height) can be split into groups
# of at most LEAF_GROUP um along their longer side (::split_wide_leaves in flow/fdir_top/trunk.tcl). Off (0) until a
# whole sign-off run judges it: top-r36 used 60 and 40.
export LEAF_SPAN ?= 0
export LEAF_GROUP = 40

# ROUTING
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/fdir_top/pre_global_route.tcl

# FINISHING
# The slices' layout comes from the slice flow's GDS (flow/top.mk passes SLICE_GDS).
export ADDITIONAL_GDS = $(SLICE_GDS)
