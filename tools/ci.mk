# Each step runs even when an earlier one failed, and any failure fails ci.
CI_STEPS := ci-signoff ci-place eqcheck ci-early ci-floorplan

.PHONY: ci $(filter ci-%,$(CI_STEPS))

ci:
	@failed=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: every step passed"

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff-ci

ci-place: $(PLACED_DEF) check-placed

ci-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

ci-floorplan: $(PLACED_DEF)
	@if [ -z "$(FLOORPLAN_CHECK)" ]; then echo "ci-floorplan: the flow names no floorplan check (FLOORPLAN_CHECK)"; exit 1; fi
	$(FLOORPLAN_CHECK)
