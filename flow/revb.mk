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
