CHECK_WORK := $(CURDIR)/build/checks
CHECK_CORES ?= 3
CHECK_SLICE_RESULTS := $(CURDIR)/build/fdir_slice/results/asap7/fdir_slice/base
CHECK_SLICE_REPORTS := $(CURDIR)/build/fdir_slice/reports/asap7/fdir_slice/base
CHECK_TOP_RESULTS := $(CURDIR)/build/fdir_top/results/asap7/fdir_top/base
CHECK_TOP_REPORTS := $(CURDIR)/build/fdir_top/reports/asap7/fdir_top/base
# Where the top's placement starts, for utilization (revision B names revision A's).
CHECK_TOP_START = $(CHECK_TOP_RESULTS)/3_3_place_gp.odb

# LIBRARIES
# Every threshold voltage of a corner, as the flow reads them. The top's own database is timed with the slice view
# that its flow used.
CHECK_LIBRARY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
check_cells = $(wildcard $(CHECK_LIBRARY_DIR)/asap7sc7p5t_*VT_$(1)_nldm_2[12]*.lib*)
CHECK_LIBRARIES_slow = $(call check_cells,SS) $(CHECK_LIBRARY_DIR)/fakeram_256x128.lib
CHECK_LIBRARIES_fast = $(call check_cells,FF) $(CHECK_LIBRARY_DIR)/fakeram_256x128.lib
CHECK_SLICE_VIEW = $(or $(TOP_SLICE_VIEWS),$(CURDIR)/build/fdir_slice/views)/fdir_slice_slow.lib

# DATABASES AND NETLISTS
# A level's newest database. A level without one names its missing 3_place.odb, so that make stops there. The
# flow's final netlist and SPEF are used only while 6_final.odb is the newest, else a netlist is written from the
# database and the wires go without parasitics.
check_database = $(or $(firstword $(shell ls -t $(addprefix $(1)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb) \
  2>/dev/null)),$(1)/3_place.odb)
CHECK_SLICE_DATABASE := $(call check_database,$(CHECK_SLICE_RESULTS))
CHECK_TOP_DATABASE := $(call check_database,$(CHECK_TOP_RESULTS))
check_final = $(if $(filter %/6_final.odb,$(1)),$(wildcard $(dir $(1))6_final.$(2)))
CHECK_SLICE_NETLIST := $(or $(call check_final,$(CHECK_SLICE_DATABASE),v),$(CHECK_WORK)/netlists/fdir_slice.v)
CHECK_TOP_NETLIST := $(or $(call check_final,$(CHECK_TOP_DATABASE),v),$(CHECK_WORK)/netlists/fdir_top.v)
CHECK_SLICE_SPEF := $(call check_final,$(CHECK_SLICE_DATABASE),spef)
CHECK_TOP_SPEF := $(call check_final,$(CHECK_TOP_DATABASE),spef)
CHECK_WRITE_NETLIST = mkdir -p $(@D) && printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $@.tcl && \
  openroad -exit -no_init -no_splash $@.tcl > $@.log

$(CHECK_WORK)/netlists/fdir_slice.v: $(CHECK_SLICE_DATABASE)
	$(CHECK_WRITE_NETLIST)

$(CHECK_WORK)/netlists/fdir_top.v: $(CHECK_TOP_DATABASE)
	$(CHECK_WRITE_NETLIST)

.PHONY: checks check-scan-slice check-scan-top check-flat-timing check-figures-slice check-figures-top \
  check-revision-b check-port-banks

checks: check-scan-slice check-scan-top check-flat-timing check-figures-slice check-figures-top check-revision-b \
  check-port-banks

# SCAN SHIFT
check-scan-slice: $(CHECK_SLICE_NETLIST)
	SHIFT_DESIGN=fdir_slice SHIFT_WORK=$(CHECK_WORK)/scan_shift/fdir_slice SHIFT_NETLIST=$(CHECK_SLICE_NETLIST) \
	  SHIFT_REPORT=$(CHECK_SLICE_REPORTS)/scan_chains.txt tclsh scripts/scan_shift/run.tcl

check-scan-top: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)
	SHIFT_DESIGN=fdir_top SHIFT_WORK=$(CHECK_WORK)/scan_shift/fdir_top SHIFT_NETLIST=$(CHECK_TOP_NETLIST) \
	  SHIFT_REPORT=$(CHECK_TOP_REPORTS)/scan_chains.txt SHIFT_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
	  SHIFT_SLICE_REPORT=$(CHECK_SLICE_REPORTS)/scan_chains.txt tclsh scripts/scan_shift/run.tcl

# FLAT TIMING
# One session for each mode and corner, for example check-flat-shift-fast. make -k runs all four past a failure.
CHECK_FLAT = $(foreach mode,func shift,$(foreach corner,slow fast,check-flat-$(mode)-$(corner)))

check-flat-timing: $(CHECK_FLAT)

check-flat-%: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)
	FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_SDC=constraints/fdir_top_$(word 1,$(subst -, ,$*)).sdc \
	  FLAT_LIBRARIES="$(CHECK_LIBRARIES_$(word 2,$(subst -, ,$*)))" \
	  FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
	  FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) FLAT_SLICE_SPEF=$(CHECK_SLICE_SPEF) \
	  sta -exit -no_init -no_splash -threads $(CHECK_CORES) scripts/flat_timing.tcl

# DESIGN FIGURES
# Utilization is taken where placement starts, the other figures on the latest database.
check-figures-slice:
	FIGURES_ODB=$(CHECK_SLICE_DATABASE) FIGURES_START_ODB=$(CHECK_SLICE_RESULTS)/3_3_place_gp.odb \
	  openroad -exit -no_init -no_splash -threads $(CHECK_CORES) scripts/design_figures.tcl

check-figures-top:
	FIGURES_ODB=$(CHECK_TOP_DATABASE) FIGURES_START_ODB=$(CHECK_TOP_START) \
	  openroad -exit -no_init -no_splash -threads $(CHECK_CORES) scripts/design_figures.tcl

# REVISION B MARGIN
check-revision-b:
	MARGIN_ODB=$(CHECK_TOP_DATABASE) MARGIN_SDC=constraints/fdir_top_func.sdc \
	  MARGIN_SPEF=$(CHECK_TOP_SPEF) \
	  MARGIN_LIBRARIES="$(call check_cells,SS) $(CHECK_SLICE_VIEW)" \
	  openroad -exit -no_init -no_splash -threads $(CHECK_CORES) scripts/revision_b_margin.tcl

# PORT BANKS
# The S1 and S14 banks within 30 ps of the mean core-clock arrival, one corner a session.
check-port-banks: check-port-banks-slow check-port-banks-fast

check-port-banks-%:
	BANKS_ODB=$(CHECK_TOP_DATABASE) BANKS_SPEF=$(CHECK_TOP_SPEF) BANKS_SDC=constraints/fdir_top_func.sdc \
	  BANKS_CORNER=$* BANKS_LIBRARIES="$(call check_cells,$(if $(filter slow,$*),SS,FF)) \
	  $(or $(TOP_SLICE_VIEWS),$(CURDIR)/build/fdir_slice/views)/fdir_slice_$*.lib" \
	  openroad -exit -no_init -no_splash -threads $(CHECK_CORES) scripts/port_banks.tcl
