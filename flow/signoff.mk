# Full sign-off

SIGNOFF_OUT = build/signoff/rfe
# --record once the figures have moved, then commit runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-only project-checks

# the block from its sources to GDS and the views, the sign-off command, then the project's own checks
signoff: gds layout-picture views
	@status=0; $(MAKE) --no-print-directory signoff-only || status=1; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	exit $$status

signoff-only:
	@mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee build/signoff/rfe.log; \
	    test $${PIPESTATUS[0]} -eq 0

project-checks:
	bash scripts/project_checks.sh
