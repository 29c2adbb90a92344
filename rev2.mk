# Release 1.4: second base of the 1.1 GHz grade
# The twice-patched RTL, in a copy of its own, laid out anew at 909 ps with the grade's floorplan,
# pins, grid and clock plan, the spare clusters, and the recovery settings of flow/recovery.tcl.
REV2_DIR := $(BUILD)/rev2
REV2_SOURCE := $(REV2_DIR)/src
REV2_DESIGN := $(REV2_DIR)/design.json
REV2_SIGNOFF_CONFIG := signoff/dwb_1100mhz_rev2.toml
REV2_BENCH := $(BUILD)/signoff-rev2-bench
REV2_RESULTS := $(REV2_DIR)/flow
REV2_PLACED := $(REV2_RESULTS)/3_place.def
REV2_RECOVERY := flow/recovery.tcl

REV2_MAKE = $(MAKE) --no-print-directory -C $(REV2_SOURCE) BUILD=$(abspath $(REV2_DIR)) \
  FLOW_RESULTS=$(abspath $(REV2_RESULTS)) PERIOD_PS=$(GRADE_PERIOD_PS) SPARE_SCRIPT=$(SPARE_LAYOUT_SCRIPT) \
  RECOVERY=$(REV2_RECOVERY)

# plan figures of the second base
REV2_HOLD_CELLS_MAX := 5600
REV2_PORT_SKEW_MAX := 25
REV2_UNIT_SLACK_MIN := 30

.PHONY: rev2-design rev2-synth rev2-place rev2-layout rev2-bench rev2-checks rev2-handoff rev2-ci rev2-bench-ci

rev2-design: $(REV2_DIR)/patch.log

$(REV2_DIR)/source.sha256 $(REV2_DIR)/patch.log: COPY_PATCHES := $(FIX_PATCHES)

$(REV2_DIR)/source.sha256: FORCE
	$(refresh_copy_stamp)

$(REV2_DIR)/patch.log: $(REV2_DIR)/source.sha256
	$(make_copy)

rev2-synth: $(REV2_DIR)/patch.log
	$(REV2_MAKE) synth

rev2-place: $(REV2_DIR)/patch.log
	$(REV2_MAKE) place

rev2-layout: $(REV2_DIR)/patch.log
	$(REV2_MAKE) final

$(REV2_BENCH)/report.json: $(REV2_DIR)/patch.log $(REV2_SIGNOFF_CONFIG)
	signoff run $(REV2_SIGNOFF_CONFIG) --only lock,design,bench --out $(REV2_BENCH)

rev2-bench: $(REV2_BENCH)/report.json

# own checks, the spare base's set with the recovery check of the routed layout
rev2-checks: rev2-layout $(REV2_BENCH)/report.json
	$(REV2_MAKE) BANK_BENCH=$(abspath $(REV2_BENCH)) $(SIGNOFF_STAGES) check-layout check-layout-cases \
	  check-spares check-spares-case HOLD_CELLS_MAX=$(REV2_HOLD_CELLS_MAX) PORT_SKEW_MAX=$(REV2_PORT_SKEW_MAX) UNIT_SLACK_MIN=$(REV2_UNIT_SLACK_MIN) \
	  check-recovery check-recovery-case

rev2-handoff: rev2-layout
	$(REV2_MAKE) handoff handoff-check handoff-check-case

# CI: the base's flow through global placement with its checks, the equivalence of the placed
# netlist, sign-off's early checks and the base's bench
rev2-ci: rev2-place
	$(REV2_MAKE) check-placed equivalence check-layout SPARE_CHECK_DEF=$(abspath $(REV2_PLACED)) check-spares check-spares-case
	signoff run $(REV2_SIGNOFF_CONFIG) --early $(REV2_PLACED) --out $(BUILD)/signoff-rev2-early
	signoff run $(REV2_SIGNOFF_CONFIG) --only lock,design,bench --out $(REV2_BENCH)

# CI: the bench through sign-off, beside the internal bench and the faulty RTL cases of the copy
rev2-bench-ci: $(REV2_DIR)/patch.log
	@$(REV2_MAKE) bench-internal bench-cases > $(REV2_DIR)/internal-bench.log 2>&1 & internal=$$!; \
	signoff run $(REV2_SIGNOFF_CONFIG) --only lock,design,bench --out $(REV2_BENCH) && status=0 || status=$$?; \
	wait $$internal && internal_status=0 || internal_status=$$?; \
	cat $(REV2_DIR)/internal-bench.log; \
	[ $$status -eq 0 ] && [ $$internal_status -eq 0 ]

clean::
	rm -rf $(REV2_DIR) $(REV2_BENCH) $(BUILD)/signoff-rev2-early
