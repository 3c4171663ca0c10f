# SOURCES
# flow/slice.mk copies the sources into FLOW_INPUTS only when their content changes, and passes SLICE_VERILOG.
export PLATFORM = asap7
export DESIGN_NAME = fdir_slice
export VERILOG_FILES = $(SLICE_VERILOG)
export SDC_FILE = $(FLOW_INPUTS)/constraints/fdir_slice.sdc
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 800
export SYNTH_HDL_FRONTEND = slang
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# LIBRARIES AND CORNERS
# Synthesis maps at SS. LVT comes first, so flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_INPUTS)/flow/common/set_rc.tcl

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass give slow arithmetic at 800 ps.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# FLOORPLAN
# The die and core come from the first synthesis at 48% utilization, cells and macros over the core.
export DIE_AREA = 0 0 215.352 182.52
export CORE_AREA = 2.16 2.16 213.192 180.36
export SLICE_CHANNEL = 12
export SLICE_COLUMN_GAP = 2
export SLICE_LEVEL_BAND = 10
export SRAM_INDEX_PATTERN = level\D*(\d).*way\D*(\d).*word\D*(\d)
export FOOTPRINT_TCL = $(FLOW_INPUTS)/flow/fdir_slice/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_INPUTS)/flow/fdir_slice/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_INPUTS)/flow/fdir_slice/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_INPUTS)/flow/fdir_slice/floorplan.tcl
export MAX_ROUTING_LAYER = M6

# PLACEMENT
# repair_design overfixes slews by 15%. The compare cones' registers drive two XNORs and a scan input across the
# channel, and on extracted wires 21 of those pins came out 1 to 30 ps over the 320 ps limit at SS (slice-r09).
export PLACE_DENSITY = 0.60
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
export POST_GLOBAL_PLACE_TCL = $(FLOW_INPUTS)/flow/common/post_global_place.tcl
export SCAN_CHAINS = core_clk {0 1 2 3}
export SPARE_CLOCK = core_clk
export SPARE_AREA_PCT = 2
export SPARE_REACH = 30
export POST_DETAIL_PLACE_TCL = $(FLOW_INPUTS)/flow/common/post_detail_place.tcl

# CLOCK TREE
# The port feeds one root buffer at its pin, the tree is built of BUFx12f under a BUFx16f root, and the three
# clock gates are upsized from the RTL's ICGx1 so that their branches arrive with the ungated registers. The
# tree then needs no delay cells in front of the gates (slice-r07).
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_INPUTS)/flow/common/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_INPUTS)/flow/common/post_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L
export CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
export CLOCK_GATE_BALANCE = 0
export HOLD_SLACK_MARGIN = 15
export SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export SRAM_CLOCK_EARLY_PS = 15
