# SIGN-OFF
# Every level from its sources to GDS and views, the whole sign-off run of each level, then the project's own
# checks on the routed netlists. A level's failure does not stop the others, and the target fails if any did.
.PHONY: signoff
signoff:
	@slice=0; top=0; checks=0; \
	$(MAKE) --no-print-directory slice-signoff NUM_CORES=$(NUM_CORES) || slice=$$?; \
	$(MAKE) --no-print-directory top-signoff || top=$$?; \
	$(MAKE) --no-print-directory -k checks || checks=$$?; \
	echo "signoff: fdir_slice exit $$slice, fdir_top exit $$top, own checks exit $$checks"; \
	[ $$slice -eq 0 ] && [ $$top -eq 0 ] && [ $$checks -eq 0 ]
