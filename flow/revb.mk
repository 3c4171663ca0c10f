REVB_BUILD := $(CURDIR)/build/revb
REVB_STAMPS := $(REVB_BUILD)/stamps
REVB_PATCHES = $(sort $(wildcard eco/revision_b/*.patch))

# The copy is stamped with a hash of every file under rtl/, tb/ and eco/, names included, because the checkout is
# laid anew each session and file dates say nothing.
REVB_HASH := $(shell find rtl tb eco -type f 2>/dev/null | LC_ALL=C sort | xargs sha1sum | sha1sum | cut -c1-16)

.PHONY: revb-sources
revb-sources: $(REVB_STAMPS)/sources-$(REVB_HASH)

# REVISION B SOURCES
# The patches go in name order onto a fresh copy, without fuzz. A patch that fails removes the copy, so that no
# half-patched source is left for a later step.
$(REVB_STAMPS)/sources-$(REVB_HASH):
	rm -rf $(REVB_BUILD)/rtl $(REVB_BUILD)/tb $(REVB_STAMPS)
	mkdir -p $(REVB_BUILD)
	cp -R rtl tb $(REVB_BUILD)/
	for patch in $(REVB_PATCHES); do \
	  echo "revb-sources: applying $$patch"; \
	  patch -p1 -F0 --batch --forward --no-backup-if-mismatch -d $(REVB_BUILD) < $$patch || \
	  { rm -rf $(REVB_BUILD)/rtl $(REVB_BUILD)/tb; echo "revb-sources: $$patch does not apply" >&2; exit 1; }; \
	done
	mkdir -p $(REVB_STAMPS)
	touch $@

# REVISION B LAYOUT
# Revision B is made from revision A's routed database by flow/fdir_top/revision_b_eco.tcl, and finished as the top
# is, with the slices' GDS merged in. Each stage makes its stamp in a make of its own, started once the stages
# before it are done, so that the stamp's hash is taken over the content that its inputs have then: the revision B
# sources and revision A's database do not exist when this file is read.
REVB_TOP = $(CURDIR)/build/fdir_top_revb
REVB_RESULTS = $(REVB_TOP)/results/asap7/fdir_top/base
REVB_LOGS = $(REVB_TOP)/logs/asap7/fdir_top/base
REVB_REPORTS = $(REVB_TOP)/reports/asap7/fdir_top/base
REVB_VARS = $(REVB_TOP)/objects/asap7/fdir_top/base/vars.tcl
REVB_STAGE_STAMPS = $(REVB_TOP)/stamps
REVB_BASE_ODB = $(TOP_RESULTS)/6_final.odb
REVB_BASE_SDC = $(TOP_RESULTS)/6_final.sdc
# No pass limit: the router routes every signal net again and stops when it converges (flow/fdir_top/revision_b_eco.tcl).
REVB_DRT_PASSES ?=
# The ECO's thread count is pinned and part of the stage's hash, so that the stage repeats exactly (flow/top.mk).
# Nine threads leave six to revision A's sign-off run, which make signoff runs beside it.
REVB_CORES ?= 9

REVB_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/fdir_top/config.mk WORK_HOME=$(REVB_TOP) FLOW_VARIANT=base \
  PROJECT_ROOT=$(TOP_ROOT) SLICE_VIEWS=$(TOP_SLICE_VIEWS) SLICE_GDS=$(TOP_SLICE_GDS) NUM_CORES=$(REVB_CORES) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"
revb_stamp = mkdir -p $(REVB_STAGE_STAMPS) && rm -f $(REVB_STAGE_STAMPS)/$(1)-* && touch $(REVB_STAGE_STAMPS)/$(1)-$(2)

# The top's synthesis with its own settings, on the patched copy of its files. The slice is a hardened block, known
# to synthesis by its Liberty view only, as in flow/fdir_top/config.mk.
REVB_SYNTH_RTL = $(addprefix $(REVB_BUILD)/rtl/,$(notdir \
  $(filter-out %/fdir_slice.sv %/fdir_sram.sv %/fdir_row_map.sv,$(TOP_RTL))))
REVB_SYNTH_HASH = $(call top_hash,$(TOP_DONT_USE),$(REVB_SYNTH_RTL) $(TOP_ROOT)/designs/fdir_top_revb.json \
  $(filter-out $(TOP_RTL),$(TOP_SYNTH_INPUTS)))
REVB_ECO_HASH = $(call top_hash,$(REVB_DRT_PASSES) threads $(REVB_CORES),$(TOP_HOOKS)/revision_b_eco.tcl $(TOP_HOOKS)/reroute.tcl $(TOP_ROOT)/rtl/fdir_pkg.sv \
  $(REVB_BASE_ODB) $(REVB_BASE_SDC))
REVB_VIEWS_HASH = $(call top_hash,views,$(REVB_TOP)/6_final.odb $(REVB_TOP)/6_final.spef $(TOP_VIEWS_INPUTS))
REVB_GDS_HASH = $(call top_hash,gds,$(REVB_TOP)/6_final.odb $(REVB_TOP)/6_final.sdc $(TOP_SLICE_GDS) \
  $(TOP_HOOKS)/config.mk $(TOP_HOOKS)/layout.mk)

.PHONY: revb-synth revb-eco revb-gds revb-views revb-handoff revb-signoff checks-revb
revb-synth: revb-sources | $(if $(filter stub,$(TOP_SLICE)),,slice-views)
	$(MAKE) --no-print-directory $(REVB_STAGE_STAMPS)/synth-$(REVB_SYNTH_HASH)

revb-eco: top-final
	$(MAKE) --no-print-directory $(REVB_STAGE_STAMPS)/eco-$(REVB_ECO_HASH)

revb-gds: revb-eco
	$(MAKE) --no-print-directory $(REVB_STAGE_STAMPS)/gds-$(REVB_GDS_HASH)

revb-views: revb-gds
	$(MAKE) --no-print-directory $(REVB_STAGE_STAMPS)/views-$(REVB_VIEWS_HASH)
	$(MAKE) --no-print-directory revb-handoff

$(REVB_STAGE_STAMPS)/synth-%:
	rm -f $(REVB_RESULTS)/clock_period.txt
	$(REVB_ORFS) VERILOG_FILES="$(REVB_SYNTH_RTL)" do-yosys-canonicalize do-yosys
	cp $(REVB_RESULTS)/1_2_yosys.v $(REVB_TOP)/1_2_yosys.v
	$(call revb_stamp,synth,$*)

# ECO
# The script writes the database, its constraints without revision A's S14 margin, and the gate counts
# (revision_b_gates.txt) beside them.
$(REVB_STAGE_STAMPS)/eco-%:
	$(REVB_ORFS) vars
	mkdir -p $(REVB_LOGS) $(REVB_REPORTS) $(REVB_RESULTS)
	ECO_VARS=$(REVB_VARS) ECO_INPUT=$(REVB_BASE_ODB) ECO_OUTPUT=$(REVB_TOP)/6_final.odb \
	  ECO_SDC_INPUT=$(REVB_BASE_SDC) ECO_SDC_OUTPUT=$(REVB_TOP)/6_final.sdc \
	  ECO_REPORT=$(REVB_TOP)/revision_b_gates.txt ECO_DRT_PASSES=$(REVB_DRT_PASSES) \
	  openroad -exit -no_init -threads $(REVB_CORES) $(TOP_HOOKS)/revision_b_eco.tcl \
	  > $(REVB_LOGS)/revision_b_eco.log 2>&1 || (tail -n 30 $(REVB_LOGS)/revision_b_eco.log; exit 1)
	cat $(REVB_TOP)/revision_b_gates.txt
	$(call revb_stamp,eco,$*)

# FINAL VIEWS
# The changed database and its constraints go through the flow's final report and GDS merge as its filled database.
$(REVB_STAGE_STAMPS)/gds-%:
	mkdir -p $(REVB_RESULTS)
	cp $(REVB_TOP)/6_final.odb $(REVB_RESULTS)/6_1_fill.odb
	cp $(REVB_TOP)/6_final.sdc $(REVB_RESULTS)/6_1_fill.sdc
	$(REVB_ORFS) do-6_report do-gds
	cp $(REVB_RESULTS)/6_final.gds $(REVB_RESULTS)/6_final.v $(REVB_RESULTS)/6_final.spef $(REVB_TOP)/
	$(call revb_stamp,gds,$*)

# HAND-OFF VIEWS
# As for revision A (flow/top.mk): abstract and timing views one corner a session, then the GDS, the final netlist,
# the parasitics and the constraints of each mode. The slice is unchanged in revision B, so its views are revision A's.
REVB_VIEWS = $(REVB_TOP)/views
$(REVB_STAGE_STAMPS)/views-%:
	$(call write_top_views,$(REVB_VARS),$(REVB_TOP)/6_final,$(REVB_VIEWS),$(REVB_CORES))
	$(call revb_stamp,views,$*)

revb-handoff:
	cp $(REVB_TOP)/6_final.gds $(REVB_VIEWS)/fdir_top.gds
	cp $(REVB_TOP)/6_final.v $(REVB_VIEWS)/fdir_top.v
	$(call copy_corner_spef,$(REVB_TOP)/6_final.spef,$(REVB_VIEWS)/fdir_top)
	cp $(TOP_ROOT)/constraints/fdir_top_func.sdc $(TOP_ROOT)/constraints/fdir_top_shift.sdc $(REVB_VIEWS)/

# SIGN-OFF
# Revision B's whole sign-off run on the ECO'd database, against its own synthesized netlist and revision A's
# database as the frozen start.
REVB_SIGNOFF_JOBS ?= 12
revb-signoff: revb-synth revb-gds
	signoff run signoff/fdir_top_revb.toml --out $(REVB_TOP)/signoff_full \
	  -D slice_views=$(patsubst $(TOP_ROOT)/%,%,$(TOP_SLICE_VIEWS)) -j $(REVB_SIGNOFF_JOBS)

# OWN CHECKS
# Scan shift, flat timing, design figures and the port banks on revision B's routed netlist, in a work folder of its
# own. Its placement and scan chains are revision A's, so utilization is taken where revision A's placement starts
# and the chains are read from revision A's report. The margin that revision A keeps for revision B
# (check-revision-b) has no meaning here.
checks-revb:
	$(MAKE) --no-print-directory -k check-scan-top check-flat-timing check-figures-top check-port-banks \
	  CHECK_TOP_RESULTS=$(REVB_RESULTS) CHECK_WORK=$(CURDIR)/build/checks_revb \
	  CHECK_TOP_START=$(TOP_RESULTS)/3_3_place_gp.odb
