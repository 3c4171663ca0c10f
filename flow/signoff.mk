# SIGN-OFF
# Every level from its sources to GDS and views, the whole sign-off run of each level and revision, then the
# project's own checks on the routed netlists, and the hand-off files. A failure does not stop the other parts, and
# the target fails if any did.
#   1. The slice to its views, then the top to its views, with the slice's sign-off run beside the top's build.
#   2. Revision A's sign-off run beside revision B's ECO, final report and views (TOP_SIGNOFF_JOBS + REVB_CORES).
#   3. Revision B's sign-off run beside revision A's own checks, then revision B's own checks.
# Each part writes its log to build/signoff_logs, and the summary names each part's exit status.
SIGNOFF_LOGS = $(CURDIR)/build/signoff_logs
.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS); \
	part() { name=$$1; shift; echo "signoff: $$name started $$(date -u +%H:%M:%S)"; \
	  "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; status=$$?; \
	  echo "signoff: $$name exit $$status at $$(date -u +%H:%M:%S)"; echo $$status > $(SIGNOFF_LOGS)/$$name.status; }; \
	m="$(MAKE) --no-print-directory"; \
	part slice_build $$m slice-gds; \
	part slice_signoff $$m slice-signoff & \
	part top_build $$m top-gds; \
	wait; \
	part top_signoff $$m top-signoff & \
	part revb_build $$m revb-synth revb-views; \
	wait; \
	part revb_signoff $$m revb-signoff & \
	part checks $$m -k checks & \
	wait; \
	part checks_revb $$m -k checks-revb; \
	part handoff $$m handoff-files; \
	failed=0; for name in slice_build slice_signoff top_build top_signoff revb_build revb_signoff checks checks_revb \
	  handoff; do \
	  status=$$(cat $(SIGNOFF_LOGS)/$$name.status 2>/dev/null || echo missing); \
	  echo "signoff: $$name exit $$status"; [ "$$status" = 0 ] || failed=1; \
	done; \
	[ $$failed -eq 0 ]
