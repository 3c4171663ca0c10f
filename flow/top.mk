TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD = $(TOP_ROOT)/build/fdir_top
TOP_RESULTS = $(TOP_BUILD)/results/asap7/fdir_top/base
TOP_STAMPS = $(TOP_BUILD)/stamps
# THREADS
# The count is pinned, and part of the placement hash, so that a run repeats exactly: every stage of the top runs
# at TOP_CORES, and a run that sets it otherwise is a run of its own. The flow has shown no dependence on it so
# far: top-r23, built at 12 threads from a clean checkout, gave top-r19's databases (6 to 9 threads) stage by stage,
# the detailed route's included (runs/top_r23_rebuild.rst).
TOP_CORES ?= 12
# The ECO round (flow/fdir_top/route_eco.tcl) repairs the routed database: the clock tree first
# (flow/fdir_top/clock_eco.tcl), then slews, setup and hold, and it routes every signal net again from the guides.
# Earlier rounds routed only the nets that they had touched and did not converge: top-r14's round ended its 6 passes
# at 397 violations (runs/top_r14e_eco.rst), and on top-r19 the router stopped in its first pass on DRT-1231 at a
# pin that the round had not touched (runs/top_r19_route.rst). One round runs: on routed top-r38 the global route's
# hold cells cost 157 ps of setup, a twig net drove 16 leaf buffers with 110 ps of slew at SS, and the S1 and S14
# banks lay up to 38.5 ps from the core clock's mean (runs/top_r39_eco.rst).
TOP_ECO_ROUNDS ?= 1
# A twig is split above 105 ps of slew at SS at a leaf buffer's input, which on top-r38 takes trunk_twig_1_0 (109.8 ps,
# 16 loads) alone. The next, the beat clock's twig at 101.7 ps, keeps its leaves at their depth.
TOP_ECO_TWIG_SLEW ?= 105
# The finishing round (flow/fdir_top/finish_eco.tcl) keeps M3 and M5 out of TOP_FINISH_CHANNEL (um), the channel
# between slices 5 and 6 where the scan ports stand, less 5 um at the die edge (the ports' pins) and 2.5 um at the
# spine (the first buffers' rows). Empty leaves every layer to the router.
TOP_FINISH_CHANNEL ?= 452.8 5 464.6 190
# DESIGNED TRUNK
# Its default lives in flow/fdir_top/layout.mk, which the flow reads; this makefile reads the same line, so that the
# clock-tree stage's hash and its trunk balance follow it. TOP_TRUNK = 0 on the command line reaches both.
TOP_TRUNK ?= $(shell sed -n 's/^export TOP_TRUNK ?= //p' $(TOP_ROOT)/flow/fdir_top/layout.mk)
# DETAILED ROUTE PASSES
# No pass limit. top-r14's router was at 872 violations after its 10th pass, all in one place at the hash bank's
# east edge, and was capped at 16 passes; since the command bank took that crowding out, the router converged on
# its own: top-r17 after 8 passes and top-r19 after 9 (runs/top_r19_route.rst). The ECO round's router, which routes
# every signal net again, has no limit either: revision B's ECO, which routes the same way, converged after 8 passes
# on top-r19.
TOP_DRT_PASSES ?=
TOP_ECO_DRT_PASSES ?=

# SLICE VIEWS
# The top is built on the slice's own views, which the slice flow writes from its final database, one corner a
# session (make slice-views). slice_stub.tcl writes a stand-in abstract of the slice with its port list, its outline
# and arcs from its port budgets, so that CI can synthesize and check the top without building the slice first
# (TOP_SLICE=stub). TOP_SLICE_VIEWS can name another folder of views.
TOP_SLICE ?= built
TOP_SLICE_BUILT = $(TOP_ROOT)/build/fdir_slice/views
TOP_SLICE_STUB = $(TOP_BUILD)/stub_views
TOP_SLICE_VIEWS ?= $(if $(filter stub,$(TOP_SLICE)),$(TOP_SLICE_STUB),$(TOP_SLICE_BUILT))
TOP_SLICE_GDS ?= $(TOP_ROOT)/build/fdir_slice/results/asap7/fdir_slice/base/6_final.gds
TOP_SLICE_FILES = $(addprefix $(TOP_SLICE_VIEWS)/,fdir_slice.lef fdir_slice_slow.lib fdir_slice_fast.lib)

# The platform's list bars SDF* and ICG*, which the RTL and the scan swap use, and lacks DFFHQx4, which has no scan
# twin. It is overwritten by the platform's config, so it goes on the command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/fdir_top/config.mk WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=base \
  PROJECT_ROOT=$(TOP_ROOT) SLICE_VIEWS=$(TOP_SLICE_VIEWS) SLICE_GDS=$(TOP_SLICE_GDS) NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" DETAILED_ROUTE_END_ITERATION=$(TOP_DRT_PASSES)

# INPUT HASHES
# A stage is rebuilt when the hash of its own inputs and of the stage before it changes, not on file dates, because
# the checkout is laid anew each session. Each stage runs through the flow's do- targets, which skip its own date
# checks.
top_hash = $(shell (echo $(1); cat $(2) /dev/null 2>/dev/null) | sha1sum | cut -c1-16)
TOP_RTL = $(addprefix $(TOP_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(TOP_ROOT)/designs/fdir_top.json'))['files']))"))
TOP_HOOKS = $(TOP_ROOT)/flow/fdir_top
TOP_COMMON = $(TOP_ROOT)/flow/common

TOP_SYNTH_INPUTS = $(TOP_ROOT)/designs/fdir_top.json $(TOP_RTL) $(TOP_ROOT)/constraints/fdir_top_func.sdc \
  $(TOP_HOOKS)/config.mk $(TOP_HOOKS)/synth_keep.tcl $(TOP_SLICE_FILES)
TOP_FLOORPLAN_INPUTS = $(addprefix $(TOP_HOOKS)/,post_floorplan.tcl place_slices.tcl floorplan.tcl place_pins.tcl \
  pdn.tcl) $(TOP_COMMON)/scan_swap.tcl
TOP_PLACE_INPUTS = $(addprefix $(TOP_HOOKS)/,post_global_place.tcl post_detail_place.tcl revision_b_spares.tcl) \
  $(addprefix $(TOP_COMMON)/,post_global_place.tcl spares.tcl spare_reach.tcl scan_stitch.tcl place_checks.tcl \
  post_detail_place.tcl reports.tcl set_rc.tcl) $(TOP_HOOKS)/set_rc.tcl
TOP_CTS_INPUTS = $(TOP_HOOKS)/layout.mk $(TOP_HOOKS)/post_cts.tcl $(TOP_HOOKS)/far_sinks.tcl \
  $(TOP_HOOKS)/early_launch.tcl $(TOP_HOOKS)/trunk.tcl $(TOP_COMMON)/pre_cts.tcl \
  $(TOP_COMMON)/post_cts.tcl $(if $(filter 1,$(TOP_TRUNK)),$(TOP_HOOKS)/trunk_balance.tcl $(TOP_HOOKS)/pre_global_route.tcl)
TOP_ECO_INPUTS = $(addprefix $(TOP_HOOKS)/,route_eco.tcl far_sinks.tcl clock_eco.tcl reroute.tcl)
TOP_FINISH_INPUTS = $(addprefix $(TOP_HOOKS)/,finish_eco.tcl reroute.tcl)
TOP_VIEWS_INPUTS = $(TOP_COMMON)/write_views.tcl

TOP_SYNTH_HASH := $(call top_hash,$(TOP_DONT_USE),$(TOP_SYNTH_INPUTS))
TOP_FLOORPLAN_HASH := $(call top_hash,$(TOP_SYNTH_HASH),$(TOP_FLOORPLAN_INPUTS))
TOP_PLACE_HASH := $(call top_hash,$(TOP_FLOORPLAN_HASH) threads $(TOP_CORES),$(TOP_PLACE_INPUTS))
TOP_CTS_HASH := $(call top_hash,$(TOP_PLACE_HASH) $(TOP_TRUNK),$(TOP_CTS_INPUTS))
TOP_GRT_HASH := $(call top_hash,$(TOP_CTS_HASH),$(TOP_HOOKS)/pre_global_route.tcl $(TOP_HOOKS)/post_global_route.tcl)
TOP_ROUTE_HASH := $(call top_hash,$(TOP_GRT_HASH) $(TOP_DRT_PASSES),)
TOP_ECO_HASH := $(call top_hash,$(TOP_ROUTE_HASH) $(TOP_ECO_ROUNDS) $(TOP_ECO_DRT_PASSES) $(TOP_ECO_TWIG_SLEW),$(TOP_ECO_INPUTS))
TOP_FINISH_HASH := $(call top_hash,$(TOP_ECO_HASH) $(TOP_FINISH_CHANNEL),$(TOP_FINISH_INPUTS))
TOP_FINAL_HASH := $(call top_hash,$(TOP_FINISH_HASH),$(TOP_SLICE_GDS))
TOP_VIEWS_HASH := $(call top_hash,$(TOP_FINAL_HASH),$(TOP_VIEWS_INPUTS))

# STAGES
.PHONY: top-stub top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-finish top-final top-views top-gds top-handoff \
  top-signoff top-early top-picture top-clean

top-stub: $(TOP_SLICE_STUB)/fdir_slice.lef

$(TOP_SLICE_STUB)/fdir_slice.lef: $(TOP_ROOT)/flow/fdir_top/slice_stub.tcl
	tclsh $< $(TOP_SLICE_STUB)

top-synth: $(TOP_STAMPS)/synth-$(TOP_SYNTH_HASH)
top-floorplan: $(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_HASH)
top-place: $(TOP_STAMPS)/place-$(TOP_PLACE_HASH)
top-cts: $(TOP_STAMPS)/cts-$(TOP_CTS_HASH)
top-grt: $(TOP_STAMPS)/grt-$(TOP_GRT_HASH)
top-route: $(TOP_STAMPS)/route-$(TOP_ROUTE_HASH)
top-eco: $(TOP_STAMPS)/eco-$(TOP_ECO_HASH)
top-finish: $(TOP_STAMPS)/finish-$(TOP_FINISH_HASH)
top-final: $(TOP_STAMPS)/final-$(TOP_FINAL_HASH)
top-views: $(TOP_STAMPS)/views-$(TOP_VIEWS_HASH)
top-gds: top-final top-views
	$(MAKE) --no-print-directory top-handoff

# SPEF AT EACH CORNER
# The kit's extraction rules have one corner, so the flow's extraction serves all three, as in the sign-off, whose
# extraction gives the same wire capacitance at SS, TT and FF. Each corner still gets its file under its own name,
# so that a reader's scripts name the corner they load.
copy_corner_spef = for corner in slow typical fast; do cp $(1) $(2)_$$corner.spef || exit 1; done

top-handoff:
	cp $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS)/fdir_top.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_VIEWS)/fdir_top.v
	rm -f $(TOP_VIEWS)/fdir_top.spef
	$(call copy_corner_spef,$(TOP_RESULTS)/6_final.spef,$(TOP_VIEWS)/fdir_top)
	cp $(TOP_ROOT)/constraints/fdir_top_func.sdc $(TOP_ROOT)/constraints/fdir_top_shift.sdc $(TOP_VIEWS)/

top_stamp = mkdir -p $(TOP_STAMPS) && rm -f $(TOP_STAMPS)/$(1)-* && touch $(TOP_STAMPS)/$(1)-$(2)
TOP_LOGS = $(TOP_BUILD)/logs/asap7/fdir_top/base
TOP_VARS = $(TOP_BUILD)/objects/asap7/fdir_top/base/vars.tcl

# The views are order-only prerequisites, built first when missing, and their content enters the synthesis hash.
$(TOP_STAMPS)/synth-$(TOP_SYNTH_HASH): | $(if $(filter stub,$(TOP_SLICE)),$(TOP_SLICE_STUB)/fdir_slice.lef) \
  $(if $(filter $(TOP_SLICE_BUILT),$(TOP_SLICE_VIEWS)),$(SLICE_STAMPS)/views-$(SLICE_VIEWS_HASH))
	@echo "fdir_top: slice views from $(TOP_SLICE_VIEWS)"
	rm -f $(TOP_RESULTS)/clock_period.txt
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(call top_stamp,synth,$(TOP_SYNTH_HASH))

$(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_HASH): $(TOP_STAMPS)/synth-$(TOP_SYNTH_HASH)
	$(TOP_ORFS) do-floorplan
	$(call top_stamp,floorplan,$(TOP_FLOORPLAN_HASH))

$(TOP_STAMPS)/place-$(TOP_PLACE_HASH): $(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_HASH)
	$(TOP_ORFS) do-place
	$(call top_stamp,place,$(TOP_PLACE_HASH))

# With the designed trunk, the clock-tree database is routed once, and the trunk balanced on that route
# (flow/fdir_top/trunk_balance.tcl), before the flow's global route.
$(TOP_STAMPS)/cts-$(TOP_CTS_HASH): $(TOP_STAMPS)/place-$(TOP_PLACE_HASH)
	$(TOP_ORFS) do-cts
	$(if $(filter 1,$(TOP_TRUNK)),$(TOP_ORFS) vars && BALANCE_VARS=$(TOP_VARS) openroad -exit -no_init \
	  -threads $(TOP_CORES) $(TOP_HOOKS)/trunk_balance.tcl > $(TOP_LOGS)/4_2_trunk_balance.log 2>&1 \
	  || (tail -n 30 $(TOP_LOGS)/4_2_trunk_balance.log; exit 1))
	$(call top_stamp,cts,$(TOP_CTS_HASH))

$(TOP_STAMPS)/grt-$(TOP_GRT_HASH): $(TOP_STAMPS)/cts-$(TOP_CTS_HASH)
	$(TOP_ORFS) do-5_1_grt
	$(call top_stamp,grt,$(TOP_GRT_HASH))

$(TOP_STAMPS)/route-$(TOP_ROUTE_HASH): $(TOP_STAMPS)/grt-$(TOP_GRT_HASH)
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call top_stamp,route,$(TOP_ROUTE_HASH))

# ECO
# The routed database is timed on extracted parasitics one corner at a time. Where it misses, it is repaired and
# every signal net is routed again (flow/fdir_top/route_eco.tcl), into 5_4_eco.odb with its extraction
# 5_4_eco.spef. Without a miss, or with TOP_ECO_ROUNDS = 0, the routed database goes on unchanged.
$(TOP_STAMPS)/eco-$(TOP_ECO_HASH): $(TOP_STAMPS)/route-$(TOP_ROUTE_HASH)
	$(TOP_ORFS) vars
	ECO_VARS=$(TOP_VARS) ECO_INPUT=$(TOP_RESULTS)/5_3_fillcell.odb ECO_OUTPUT=$(TOP_RESULTS)/5_4_eco.odb \
	  ECO_ROUNDS=$(TOP_ECO_ROUNDS) ECO_DRT_PASSES=$(TOP_ECO_DRT_PASSES) ECO_TWIG_SLEW=$(TOP_ECO_TWIG_SLEW) \
	  openroad -exit -no_init -threads $(TOP_CORES) $(TOP_HOOKS)/route_eco.tcl \
	  > $(TOP_LOGS)/5_4_eco.log 2>&1 || (tail -n 30 $(TOP_LOGS)/5_4_eco.log; exit 1)
	tail -n 12 $(TOP_LOGS)/5_4_eco.log
	$(call top_stamp,eco,$(TOP_ECO_HASH))

# FINISHING ROUND
# Delay cells for hold to a margin and the scan ports' channel kept to M7, on the ECO's database, with every signal
# net routed again (flow/fdir_top/finish_eco.tcl). The result is 5_route.odb, which the final stage reads.
$(TOP_STAMPS)/finish-$(TOP_FINISH_HASH): $(TOP_STAMPS)/eco-$(TOP_ECO_HASH)
	$(TOP_ORFS) vars
	ECO_VARS=$(TOP_VARS) ECO_INPUT=$(TOP_RESULTS)/5_4_eco.odb ECO_SPEF=$(TOP_RESULTS)/5_4_eco.spef \
	  ECO_OUTPUT=$(TOP_RESULTS)/5_route.odb FINISH_CHANNEL="$(TOP_FINISH_CHANNEL)" \
	  openroad -exit -no_init -threads $(TOP_CORES) $(TOP_HOOKS)/finish_eco.tcl \
	  > $(TOP_LOGS)/5_5_finish.log 2>&1 || (tail -n 30 $(TOP_LOGS)/5_5_finish.log; exit 1)
	tail -n 12 $(TOP_LOGS)/5_5_finish.log
	$(call top_stamp,finish,$(TOP_FINISH_HASH))

$(TOP_STAMPS)/final-$(TOP_FINAL_HASH): $(TOP_STAMPS)/finish-$(TOP_FINISH_HASH)
	$(TOP_ORFS) do-finish do-gds
	$(call top_stamp,final,$(TOP_FINAL_HASH))

# HAND-OFF VIEWS
# The top's own abstract and timing views, one corner a session, as for the slice. write_top_views takes the flow's
# variables, the final database and SPEF without their extension, the views folder and the thread count.
TOP_VIEWS = $(TOP_BUILD)/views
write_top_views = mkdir -p $(3) && for corner in slow typical fast; do \
  VIEW_VARS=$(1) VIEW_CORNER=$$corner VIEW_ODB=$(2).odb VIEW_SPEF=$(2).spef VIEW_DIR=$(3) VIEW_PROPAGATED=1 \
  openroad -exit -no_init -threads $(4) $(TOP_COMMON)/write_views.tcl || exit 1; done
$(TOP_STAMPS)/views-$(TOP_VIEWS_HASH): $(TOP_STAMPS)/final-$(TOP_FINAL_HASH)
	$(TOP_ORFS) vars
	$(call write_top_views,$(TOP_VARS),$(TOP_RESULTS)/6_final,$(TOP_VIEWS),$(TOP_CORES))
	$(call top_stamp,views,$(TOP_VIEWS_HASH))

# CHECKS
# The placed top is judged against the slice views that it was built with.
top-early: top-place
	signoff run signoff/fdir_top.toml --early $(TOP_RESULTS)/3_place.odb --out build/fdir_top/signoff_early \
	  -D slice_views=$(patsubst $(TOP_ROOT)/%,%,$(TOP_SLICE_VIEWS)) -j $(TOP_CORES)

TOP_PICTURE_SOURCE ?= 3_place
top-picture:
	PICTURE_ODB=$(TOP_RESULTS)/$(TOP_PICTURE_SOURCE).odb PICTURE_PNG=$(TOP_BUILD)/$(TOP_PICTURE_SOURCE).png \
	  PICTURE_SCALE=1.2 openroad -exit -no_init $(TOP_ROOT)/flow/common/layout_picture.tcl

# SIGN-OFF
# The whole top from its sources to GDS, on the slice's own views, then every check of the sign-off.
# Six jobs leave nine threads to revision B's ECO, which make signoff runs beside it.
TOP_SIGNOFF_CONFIG ?= signoff/fdir_top.toml
TOP_SIGNOFF_JOBS ?= 6
top-signoff: top-gds
	signoff run $(TOP_SIGNOFF_CONFIG) --out $(TOP_BUILD)/signoff_full \
	  -D slice_views=$(patsubst $(TOP_ROOT)/%,%,$(TOP_SLICE_VIEWS)) -j $(TOP_SIGNOFF_JOBS)

top-clean:
	rm -rf $(TOP_BUILD)
