# Each step runs even when an earlier one failed, and any failure fails ci.
CI_STEPS := ci-signoff ci-xcheck ci-bench ci-place eqcheck ci-early ci-floorplan ci-cases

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

ci-place: $(PLACED_DEF) check-placed

ci-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

ci-floorplan: $(PLACED_DEF)
	@if [ -z "$(FLOORPLAN_CHECK)" ]; then echo "ci-floorplan: the flow names no floorplan check (FLOORPLAN_CHECK)"; exit 1; fi
	$(FLOORPLAN_CHECK)

# the project's own checks, each on its failing case
ci-cases: check-constraint-cases check-placed-cases eqcheck-case
