SLICE_WORK := $(CURDIR)/build/fdir_slice
SLICE_INPUTS := $(SLICE_WORK)/inputs
SLICE_VARIANT ?= base
SLICE_RTL ?= rtl/fdir_pkg.sv rtl/fdir_clock_gate.sv rtl/fdir_sram.sv rtl/fdir_row_map.sv rtl/fdir_slice.sv
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/fdir_slice/$(SLICE_VARIANT)
SLICE_LOGS = $(SLICE_WORK)/logs/asap7/fdir_slice/$(SLICE_VARIANT)
SLICE_VARS = $(SLICE_WORK)/objects/asap7/fdir_slice/$(SLICE_VARIANT)/vars.tcl
SLICE_VIEWS = $(SLICE_WORK)/views
SLICE_STAMPS = $(SLICE_WORK)/stamps

# The platform overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4 is barred because it has no
# scan twin, and SDF* and ICG* are freed because the scan swap and the RTL use them.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

SLICE_VERILOG = $(foreach file,$(SLICE_RTL),$(if $(filter rtl/%,$(file)),$(SLICE_INPUTS)/$(file),$(abspath $(file))))
SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/fdir_slice/config.mk \
  WORK_HOME=$(SLICE_WORK) FLOW_VARIANT=$(SLICE_VARIANT) FLOW_INPUTS=$(SLICE_INPUTS) \
  SLICE_VERILOG="$(SLICE_VERILOG)" NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(SLICE_DONT_USE)"

.PHONY: slice-inputs slice-synth slice-floorplan slice-place slice-cts slice-route slice-eco slice-final slice-views \
  slice-gds slice-handoff slice-signoff slice-check slice-early ci-slice slice-picture slice-clean

# Copies change only with their content, so the flow's date checks rerun exactly the stages whose inputs changed.
slice-inputs:
	mkdir -p $(SLICE_INPUTS)
	rsync -rc --delete rtl constraints flow $(SLICE_INPUTS)/

# INPUT HASHES
# Each stage is stamped with a hash of its own inputs and of the stage before it. The checkout is laid anew each
# session, so file dates say nothing, and a stage reruns when the content of one of its inputs has changed.
slice_hash = $(shell (echo $(1); cat $(2) /dev/null) | sha1sum | cut -c1-16)
SLICE_HOOKS = flow/common

SLICE_SYNTH_HASH := $(call slice_hash,$(SLICE_DONT_USE),$(SLICE_RTL) constraints/fdir_slice.sdc flow/fdir_slice/config.mk)
SLICE_FLOORPLAN_HASH := $(call slice_hash,$(SLICE_SYNTH_HASH),$(wildcard flow/fdir_slice/*.tcl) \
  $(SLICE_HOOKS)/scan_swap.tcl)
SLICE_PLACE_HASH := $(call slice_hash,$(SLICE_FLOORPLAN_HASH),$(addprefix $(SLICE_HOOKS)/,post_global_place.tcl \
  spares.tcl spare_reach.tcl scan_stitch.tcl place_checks.tcl post_detail_place.tcl reports.tcl set_rc.tcl))
SLICE_CTS_HASH := $(call slice_hash,$(SLICE_PLACE_HASH),$(SLICE_HOOKS)/pre_cts.tcl $(SLICE_HOOKS)/post_cts.tcl)
SLICE_ROUTE_HASH := $(call slice_hash,$(SLICE_CTS_HASH),)
SLICE_ECO_HASH := $(call slice_hash,$(SLICE_ROUTE_HASH),$(SLICE_HOOKS)/route_eco.tcl flow/fdir_slice/eco_repair.sdc)
SLICE_FINAL_HASH := $(call slice_hash,$(SLICE_ECO_HASH),)
SLICE_VIEWS_HASH := $(call slice_hash,$(SLICE_FINAL_HASH),$(SLICE_HOOKS)/write_views.tcl constraints/fdir_slice.sdc)

# STAGES
# A stage whose stamp is missing runs the flow's own steps unconditionally, then stamps the result.
slice-synth: $(SLICE_STAMPS)/synth-$(SLICE_SYNTH_HASH)
slice-floorplan: $(SLICE_STAMPS)/floorplan-$(SLICE_FLOORPLAN_HASH)
slice-place: $(SLICE_STAMPS)/place-$(SLICE_PLACE_HASH)
slice-cts: $(SLICE_STAMPS)/cts-$(SLICE_CTS_HASH)
slice-route: $(SLICE_STAMPS)/route-$(SLICE_ROUTE_HASH)
slice-eco: $(SLICE_STAMPS)/eco-$(SLICE_ECO_HASH)
slice-final: $(SLICE_STAMPS)/final-$(SLICE_FINAL_HASH)
slice-views: $(SLICE_STAMPS)/views-$(SLICE_VIEWS_HASH)
slice-gds: slice-final slice-views
	$(MAKE) --no-print-directory slice-handoff

# HAND-OFF VIEWS
# Beside the abstract and timing views: the GDS, the final netlist, the parasitics and the constraints of each mode.
slice-handoff:
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_VIEWS)/fdir_slice.gds
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_VIEWS)/fdir_slice.v
	rm -f $(SLICE_VIEWS)/fdir_slice.spef
	$(call copy_corner_spef,$(SLICE_RESULTS)/6_final.spef,$(SLICE_VIEWS)/fdir_slice)
	cp constraints/fdir_slice.sdc $(SLICE_VIEWS)/fdir_slice_func.sdc
	cp constraints/fdir_slice_shift.sdc $(SLICE_VIEWS)/fdir_slice_shift.sdc

slice_stamp = mkdir -p $(SLICE_STAMPS) && rm -f $(SLICE_STAMPS)/$(1)-* && touch $(SLICE_STAMPS)/$(1)-$(2)

$(SLICE_STAMPS)/synth-$(SLICE_SYNTH_HASH):
	$(MAKE) --no-print-directory slice-inputs
	rm -f $(SLICE_RESULTS)/clock_period.txt
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(call slice_stamp,synth,$(SLICE_SYNTH_HASH))

$(SLICE_STAMPS)/floorplan-$(SLICE_FLOORPLAN_HASH): $(SLICE_STAMPS)/synth-$(SLICE_SYNTH_HASH)
	$(MAKE) --no-print-directory slice-inputs
	$(SLICE_ORFS) do-floorplan
	$(call slice_stamp,floorplan,$(SLICE_FLOORPLAN_HASH))

$(SLICE_STAMPS)/place-$(SLICE_PLACE_HASH): $(SLICE_STAMPS)/floorplan-$(SLICE_FLOORPLAN_HASH)
	$(MAKE) --no-print-directory slice-inputs
	$(SLICE_ORFS) do-place
	$(call slice_stamp,place,$(SLICE_PLACE_HASH))

$(SLICE_STAMPS)/cts-$(SLICE_CTS_HASH): $(SLICE_STAMPS)/place-$(SLICE_PLACE_HASH)
	$(MAKE) --no-print-directory slice-inputs
	$(SLICE_ORFS) do-cts
	$(call slice_stamp,cts,$(SLICE_CTS_HASH))

$(SLICE_STAMPS)/route-$(SLICE_ROUTE_HASH): $(SLICE_STAMPS)/cts-$(SLICE_CTS_HASH)
	$(MAKE) --no-print-directory slice-inputs
	$(SLICE_ORFS) do-route
	$(call slice_stamp,route,$(SLICE_ROUTE_HASH))

# ECO
# The routed database is timed on extracted parasitics, one corner at a time, and what misses is repaired,
# rerouted incrementally and checked again (flow/common/route_eco.tcl). The result replaces 5_route.odb, and the
# database that detailed routing left stays as 5_3_fillcell.odb.
$(SLICE_STAMPS)/eco-$(SLICE_ECO_HASH): $(SLICE_STAMPS)/route-$(SLICE_ROUTE_HASH)
	$(MAKE) --no-print-directory slice-inputs
	$(SLICE_ORFS) vars
	ECO_VARS=$(SLICE_VARS) ECO_INPUT=$(SLICE_RESULTS)/5_3_fillcell.odb ECO_OUTPUT=$(SLICE_RESULTS)/5_route.odb \
	  ECO_REPAIR_SDC=$(SLICE_INPUTS)/flow/fdir_slice/eco_repair.sdc \
	  openroad -exit -no_init -threads $(NUM_CORES) $(SLICE_INPUTS)/flow/common/route_eco.tcl \
	  > $(SLICE_LOGS)/5_4_eco.log 2>&1 || (tail -n 30 $(SLICE_LOGS)/5_4_eco.log; exit 1)
	tail -n 12 $(SLICE_LOGS)/5_4_eco.log
	$(call slice_stamp,eco,$(SLICE_ECO_HASH))

$(SLICE_STAMPS)/final-$(SLICE_FINAL_HASH): $(SLICE_STAMPS)/eco-$(SLICE_ECO_HASH)
	$(MAKE) --no-print-directory slice-inputs
	$(SLICE_ORFS) do-finish do-gds
	$(call slice_stamp,final,$(SLICE_FINAL_HASH))

# VIEWS
# Each corner's view is written in a session of its own, so the fast view keeps the fast clock-to-output. They come
# from the final database and its extracted parasitics.
$(SLICE_STAMPS)/views-$(SLICE_VIEWS_HASH): $(SLICE_STAMPS)/final-$(SLICE_FINAL_HASH)
	$(MAKE) --no-print-directory slice-inputs
	$(SLICE_ORFS) vars
	mkdir -p $(SLICE_VIEWS)
	for corner in slow typical fast; do \
	  VIEW_VARS=$(SLICE_VARS) VIEW_CORNER=$$corner VIEW_ODB=$(SLICE_RESULTS)/6_final.odb \
	  VIEW_SPEF=$(SLICE_RESULTS)/6_final.spef VIEW_DIR=$(SLICE_VIEWS) VIEW_PROPAGATED=1 \
	  openroad -exit -no_init -threads $(NUM_CORES) $(SLICE_INPUTS)/flow/common/write_views.tcl || exit 1; \
	done
	$(call slice_stamp,views,$(SLICE_VIEWS_HASH))

# SIGN-OFF
# The whole slice from its sources to GDS and views, then every check of the sign-off. SLICE_SIGNOFF_CONFIG can
# name a working copy of the configuration.
SLICE_SIGNOFF_CONFIG ?= signoff/fdir_slice.toml
slice-signoff: slice-gds
	signoff run $(SLICE_SIGNOFF_CONFIG) --out $(SLICE_WORK)/signoff_full

# CHECKS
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
	rm -rf $(addsuffix /asap7/fdir_slice/$(SLICE_VARIANT),$(addprefix $(SLICE_WORK)/,results logs reports objects)) \
	  $(SLICE_STAMPS)
