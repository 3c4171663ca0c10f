HANDOFF_DIR ?= $(CURDIR)/handoff
HANDOFF_ODB_fdir_slice ?= $(CURDIR)/build/fdir_slice/results/asap7/fdir_slice/base/6_final.odb
HANDOFF_ODB_fdir_top ?= $(CURDIR)/build/fdir_top/results/asap7/fdir_top/base/6_final.odb
HANDOFF_ODB_fdir_top_revb ?= $(CURDIR)/build/fdir_top_revb/6_final.odb
HANDOFF_LEVELS = fdir_slice fdir_top fdir_top_revb

.PHONY: views handoff-files $(addprefix handoff-files-,$(HANDOFF_LEVELS))

# VIEWS
# Both levels' views and revision B's first, then the pin orders and spare-cell maps from the same final databases.
views: slice-gds top-gds revb-views
	$(MAKE) --no-print-directory handoff-files

# PIN ORDERS AND SPARE-CELL MAPS
# One pair of files a level, for example make handoff-files-fdir_top. A missing database stops the target, so that
# an old file is never handed off as new.
handoff-files: $(addprefix handoff-files-,$(HANDOFF_LEVELS))

$(addprefix handoff-files-,$(HANDOFF_LEVELS)): handoff-files-%:
	@test -f $(HANDOFF_ODB_$*) || { echo "handoff-files: no routed database $(HANDOFF_ODB_$*)"; exit 1; }
	mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/$*_pin_order.txt $(HANDOFF_DIR)/$*_spare_map.txt
	PIN_ORDER_ODB=$(HANDOFF_ODB_$*) PIN_ORDER_FILE=$(HANDOFF_DIR)/$*_pin_order.txt \
	  openroad -exit -no_init -no_splash -threads 1 scripts/pin_order.tcl
	SPARE_MAP_ODB=$(HANDOFF_ODB_$*) SPARE_MAP_FILE=$(HANDOFF_DIR)/$*_spare_map.txt \
	  openroad -exit -no_init -no_splash -threads 1 scripts/spare_map.tcl
