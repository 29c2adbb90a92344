# Each step runs even when an earlier one failed, and any failure fails ci.
CI_STEPS := ci-signoff ci-xcheck ci-bench ci-eco-bench ci-place eqcheck ci-early ci-floorplan ci-cases

.PHONY: ci $(filter ci-%,$(CI_STEPS))

ci:
	@passed=0; failed=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

# four-state run of the RTL, and its failing case
ci-xcheck: xcheck xcheck-case

# internal bench on the RTL, and the faulty RTL that the benches must catch
ci-bench: bench-internal bench-cases

# the ECO's bench through sign-off, and the internal bench and the faulty RTL cases, on the patched copy
# The internal bench runs in Poppy on one thread beside sign-off's bench, which keeps CI inside its
# 20 minutes.
ci-eco-bench: eco-source
	@$(ECO_MAKE) bench-internal bench-cases > $(ECO_DIR)/internal-bench.log 2>&1 & internal=$$!; \
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(ECO_BENCH) && status=0 || status=$$?; \
	wait $$internal && internal_status=0 || internal_status=$$?; \
	cat $(ECO_DIR)/internal-bench.log; \
	[ $$status -eq 0 ] && [ $$internal_status -eq 0 ]

ci-place: $(PLACED_DEF) check-placed

ci-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

ci-floorplan: $(PLACED_DEF)
	@if [ -z "$(FLOORPLAN_CHECK)" ]; then echo "ci-floorplan: the flow names no floorplan check (FLOORPLAN_CHECK)"; exit 1; fi
	$(FLOORPLAN_CHECK)

# the project's own checks, each on its failing case
ci-cases: check-constraint-cases check-placed-cases eqcheck-case
