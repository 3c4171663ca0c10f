SLICE_WORK := $(CURDIR)/build/fdir_slice
SLICE_INPUTS := $(SLICE_WORK)/inputs
SLICE_VARIANT ?= base
SLICE_RTL ?= rtl/fdir_pkg.sv rtl/fdir_clock_gate.sv rtl/fdir_sram.sv rtl/fdir_row_map.sv rtl/fdir_slice.sv
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/fdir_slice/$(SLICE_VARIANT)
SLICE_VIEWS = $(SLICE_WORK)/views

# The platform overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4 is barred because it has no
# scan twin, and SDF* and ICG* are freed because the scan swap and the RTL use them.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

SLICE_VERILOG = $(foreach file,$(SLICE_RTL),$(if $(filter rtl/%,$(file)),$(SLICE_INPUTS)/$(file),$(abspath $(file))))
SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/fdir_slice/config.mk \
  WORK_HOME=$(SLICE_WORK) FLOW_VARIANT=$(SLICE_VARIANT) FLOW_INPUTS=$(SLICE_INPUTS) \
  SLICE_VERILOG="$(SLICE_VERILOG)" NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(SLICE_DONT_USE)"

.PHONY: slice-inputs slice-synth slice-floorplan slice-place slice-cts slice-views slice-check slice-early ci-slice \
  slice-picture slice-clean

# Copies change only with their content, so the flow's date checks rerun exactly the stages whose inputs changed.
slice-inputs:
	mkdir -p $(SLICE_INPUTS)
	rsync -rc --delete rtl constraints flow $(SLICE_INPUTS)/

slice-synth: slice-inputs
	$(SLICE_ORFS) synth

slice-floorplan: slice-inputs
	$(SLICE_ORFS) floorplan

slice-place: slice-inputs
	$(SLICE_ORFS) place

slice-cts: slice-inputs
	$(SLICE_ORFS) cts

# Each corner's view is written in a session of its own, so the fast view keeps the fast clock-to-output.
SLICE_VIEW_SOURCE ?= $(if $(wildcard $(SLICE_RESULTS)/4_cts.odb),4_cts,3_place)
slice-views: slice-inputs
	$(SLICE_ORFS) vars
	mkdir -p $(SLICE_VIEWS)
	for corner in slow fast; do \
	  VIEW_VARS=$(SLICE_WORK)/objects/asap7/fdir_slice/$(SLICE_VARIANT)/vars.tcl VIEW_CORNER=$$corner \
	  VIEW_ODB=$(SLICE_RESULTS)/$(SLICE_VIEW_SOURCE).odb VIEW_DIR=$(SLICE_VIEWS) \
	  VIEW_PROPAGATED=$(if $(filter 3_%,$(SLICE_VIEW_SOURCE)),0,1) \
	  openroad -exit -no_init -threads $(NUM_CORES) $(SLICE_INPUTS)/flow/common/write_views.tcl || exit 1; \
	done

slice-check:
	CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb CHECK_CONFIG=$(CURDIR)/flow/fdir_slice/config.mk \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

SLICE_SIGNOFF ?= signoff/fdir_slice.toml
slice-early:
	signoff run $(SLICE_SIGNOFF) --early $(SLICE_RESULTS)/3_3_place_gp.odb --out $(SLICE_WORK)/signoff_early

# The flow through global placement stops on its own checks (flow/common/place_checks.tcl), then the placed
# database is held to the floorplan and scan targets and to the sign-off constraint checks.
ci-slice: slice-inputs
	$(SLICE_ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory slice-check
	$(MAKE) --no-print-directory slice-early

SLICE_PICTURE_SOURCE ?= 3_place
slice-picture:
	PICTURE_ODB=$(SLICE_RESULTS)/$(SLICE_PICTURE_SOURCE).odb PICTURE_PNG=$(SLICE_WORK)/$(SLICE_PICTURE_SOURCE).png \
	  openroad -exit -no_init $(SLICE_INPUTS)/flow/common/layout_picture.tcl

# Restart from a stage whose hooks or settings changed, for example slice-clean-floorplan.
slice-clean-%:
	$(SLICE_ORFS) clean_$*

slice-clean:
	rm -rf $(addsuffix /asap7/fdir_slice/$(SLICE_VARIANT),$(addprefix $(SLICE_WORK)/,results logs reports objects))
