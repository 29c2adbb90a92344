# lanes of CI
# The lanes run side by side and the steps of a lane one after another. The steps that share a build
# folder share a lane, because the stamps there must never be refreshed by two makes at once. Each
# lane runs on cores of its own, so that sign-off, whose -j follows the cores that it may use, and the
# tools' 8 threads never ask for more than the machine's 15 cores.
CI_LANES := signoff release grade rev4
CI_LANE_signoff := ci-signoff ci-xcheck ci-bench ci-rev2-bench ci-interface
CI_LANE_release := ci-place eqcheck ci-early ci-floorplan ci-cases
CI_LANE_grade := ci-grade
CI_LANE_rev4 := ci-rev4
CI_CORES_signoff := 0-3
CI_CORES_release := 4-7
CI_CORES_grade := 8-11
CI_CORES_rev4 := 12-14
CI_STEPS := $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))
# On a machine with fewer than 15 cores the lanes share every core rather than fail in taskset.
CI_PINNED := $(shell [ "$$(nproc 2> /dev/null || echo 0)" -ge 15 ] && command -v taskset > /dev/null && echo yes)
CI_LOGS := $(BUILD)/ci

.PHONY: ci $(filter ci-%,$(CI_STEPS))

# A step's output goes to its own log, which is printed whole when the step ends, so that the lines
# of two lanes never mix. Usage: $(call ci_lane,LANE)
define ci_lane
echo "ci: lane $(1) on cores $(if $(CI_PINNED),$(CI_CORES_$(1)),shared): $(CI_LANE_$(1))"; \
for step in $(CI_LANE_$(1)); do \
  start=$$(date +%s); \
  if $(if $(CI_PINNED),taskset -c $(CI_CORES_$(1))) $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then result=passed; else result=failed; fi; \
  echo $$result > $(CI_LOGS)/$$step.result; \
  { flock 9; echo "ci: $$step"; cat $(CI_LOGS)/$$step.log; echo "ci: $$step $$result after $$(( $$(date +%s) - start )) s"; } 9> $(CI_LOGS)/print.lock; \
done
endef

# Every step runs even when an earlier one failed, and any failure fails ci.
ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	$(foreach lane,$(CI_LANES),( $(call ci_lane,$(lane)) ) & ) \
	wait; \
	passed=0; failed=""; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_LOGS)/$$step.result 2> /dev/null)" = passed ]; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

# four-state run of the RTL, and its failing case
ci-xcheck: xcheck xcheck-case

# internal bench on the RTL, and the faulty RTL that the benches must catch
ci-bench: bench-internal bench-cases

# the ECO's bench through sign-off, and the internal bench and the faulty RTL cases, on the patched copy,
# outside CI since releases 1.5 and 1.6 need no ECO
# The internal bench runs in Poppy on one thread beside sign-off's bench.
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

# the grade's flow through placement, its checks and failing cases, its equivalence, sign-off's early
# run and its bench
ci-grade: grade-ci

# the spare base's flow through placement, its checks with the spare check and its case, its
# equivalence, sign-off's early checks and its bench
# CI runs the second base's lane in its place, which runs the same scripts with the recovery settings.
ci-spare: spare-ci

# the second base's flow through placement, its checks with the spare check and its case, its
# equivalence, sign-off's early checks and its bench
# CI runs release 1.6's lane in its place, which runs the same scripts on the repaired RTL.
ci-rev2: rev2-ci

# release 1.5's flow through placement, its checks with the spare check and its case, its
# equivalence, sign-off's early checks and its bench
# CI runs release 1.6's lane in its place, which runs the same scripts on the mended RTL.
ci-rev3: rev3-ci

# release 1.6's flow through placement, its checks with the spare check and its case, its
# equivalence, sign-off's early checks and its bench
ci-rev4: rev4-ci

# the fix's bench through sign-off, and the internal bench and the faulty RTL cases of the
# twice-patched copy, outside CI since releases 1.5 and 1.6 need no metal fix
ci-metal1: metal1-ci

# the second base's bench through sign-off, and the internal bench and the faulty RTL cases of its copy
ci-rev2-bench: rev2-bench-ci

# the interface cases of release 1.6's RTL, the listed misses of releases 1.4 and 1.5, and the
# comparison's failing cases
ci-interface: interface-cases interface-cases-case
