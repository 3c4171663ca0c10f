TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD = $(TOP_ROOT)/build/fdir_top
TOP_RESULTS = $(TOP_BUILD)/results/asap7/fdir_top/base
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_CORES ?= 4

# SLICE VIEWS
# slice_stub.tcl writes a stand-in abstract of the slice with its port list, its outline and arcs from its port
# budgets. It serves until the slice flow writes its views from a database with its clock tree, because
# the top's tree balances against the insertion delay that those views give. TOP_SLICE_VIEWS=$(TOP_SLICE_BUILT)
# selects the slice's own views.
TOP_SLICE_BUILT = $(TOP_ROOT)/build/fdir_slice/views
TOP_SLICE_STUB = $(TOP_BUILD)/stub_views
TOP_SLICE_VIEWS ?= $(TOP_SLICE_STUB)
TOP_SLICE_FILES = $(addprefix $(TOP_SLICE_VIEWS)/,fdir_slice.lef fdir_slice_slow.lib fdir_slice_fast.lib)

# The platform's list bars SDF* and ICG*, which the RTL and the scan swap use, and lacks DFFHQx4, which has no scan
# twin. It is overwritten by the platform's config, so it goes on the command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/fdir_top/config.mk WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=base \
  PROJECT_ROOT=$(TOP_ROOT) SLICE_VIEWS=$(TOP_SLICE_VIEWS) NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

# INPUT HASHES
# A stage is rebuilt when the hash of its inputs changes, not on file dates, because the checkout is laid anew each
# session. Each stage runs through the flow's do- targets, which skip its own date checks.
top_hash = $(shell cat $(1) 2>/dev/null | sha1sum | cut -c1-16)
TOP_RTL = $(addprefix $(TOP_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(TOP_ROOT)/designs/fdir_top.json'))['files']))"))
TOP_COMMON_HOOKS = $(wildcard $(TOP_ROOT)/flow/common/*.tcl)

TOP_SYNTH_INPUTS = $(TOP_ROOT)/designs/fdir_top.json $(TOP_RTL) $(TOP_ROOT)/constraints/fdir_top_func.sdc \
  $(TOP_ROOT)/flow/fdir_top/config.mk $(TOP_ROOT)/flow/fdir_top/synth_keep.tcl $(TOP_SLICE_FILES)
TOP_FLOORPLAN_INPUTS = $(addprefix $(TOP_ROOT)/flow/fdir_top/,post_floorplan.tcl place_slices.tcl floorplan.tcl place_pins.tcl pdn.tcl) $(TOP_COMMON_HOOKS)
TOP_PLACE_INPUTS = $(wildcard $(TOP_ROOT)/flow/fdir_top/post_*.tcl $(TOP_ROOT)/flow/fdir_top/revision_b_spares.tcl)

TOP_SYNTH_HASH := $(call top_hash,$(TOP_SYNTH_INPUTS))
TOP_FLOORPLAN_HASH := $(shell (echo $(TOP_SYNTH_HASH); cat $(TOP_FLOORPLAN_INPUTS)) | sha1sum | cut -c1-16)
TOP_PLACE_HASH := $(shell (echo $(TOP_FLOORPLAN_HASH); cat $(TOP_PLACE_INPUTS) /dev/null) | sha1sum | cut -c1-16)

# STAGES
.PHONY: top-stub top-synth top-floorplan top-place top-early top-picture top-clean

top-stub: $(TOP_SLICE_STUB)/fdir_slice.lef

$(TOP_SLICE_STUB)/fdir_slice.lef: $(TOP_ROOT)/flow/fdir_top/slice_stub.tcl
	tclsh $< $(TOP_SLICE_STUB)

top-synth: $(TOP_STAMPS)/synth-$(TOP_SYNTH_HASH)
top-floorplan: $(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_HASH)
top-place: $(TOP_STAMPS)/place-$(TOP_PLACE_HASH)

$(TOP_STAMPS)/synth-$(TOP_SYNTH_HASH): $(if $(filter $(TOP_SLICE_STUB),$(TOP_SLICE_VIEWS)),top-stub)
	@echo "fdir_top: slice views from $(TOP_SLICE_VIEWS)"
	rm -f $(TOP_RESULTS)/clock_period.txt
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(TOP_STAMPS)
	rm -f $(TOP_STAMPS)/synth-*
	touch $@

$(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_HASH): $(TOP_STAMPS)/synth-$(TOP_SYNTH_HASH)
	$(TOP_ORFS) do-floorplan
	rm -f $(TOP_STAMPS)/floorplan-*
	touch $@

$(TOP_STAMPS)/place-$(TOP_PLACE_HASH): $(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_HASH)
	$(TOP_ORFS) do-place
	rm -f $(TOP_STAMPS)/place-*
	touch $@

# CHECKS
# The placed top is judged against the slice views that it was built with.
top-early: top-place
	signoff run signoff/fdir_top.toml --early $(TOP_RESULTS)/3_place.odb --out build/fdir_top/signoff_early \
	  -D slice_views=$(patsubst $(TOP_ROOT)/%,%,$(TOP_SLICE_VIEWS)) -j $(TOP_CORES)

TOP_PICTURE_SOURCE ?= 3_place
top-picture:
	PICTURE_ODB=$(TOP_RESULTS)/$(TOP_PICTURE_SOURCE).odb PICTURE_PNG=$(TOP_BUILD)/$(TOP_PICTURE_SOURCE).png \
	  PICTURE_SCALE=1.2 openroad -exit -no_init $(TOP_ROOT)/flow/common/layout_picture.tcl

top-clean:
	rm -rf $(TOP_BUILD)
