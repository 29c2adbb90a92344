# Release 1.5: the second base with the interface repair
# The twice-patched RTL with eco/interface_repair.patch on top, in a copy of its own, laid out anew
# at 909 ps by the second base's flow, floorplan, pins, grid, clock plan, spares and recovery
# settings.
REV3_PATCHES := $(FIX_PATCHES) eco/interface_repair.patch
REV3_DIR := $(BUILD)/rev3
REV3_SOURCE := $(REV3_DIR)/src
REV3_DESIGN := $(REV3_DIR)/design.json
REV3_SIGNOFF_CONFIG := signoff/dwb_1100mhz_rev3.toml
REV3_BENCH := $(BUILD)/signoff-rev3-bench
REV3_RESULTS := $(REV3_DIR)/flow
REV3_PLACED := $(REV3_RESULTS)/3_place.def

REV3_MAKE = $(MAKE) --no-print-directory -C $(REV3_SOURCE) BUILD=$(abspath $(REV3_DIR)) \
  FLOW_RESULTS=$(abspath $(REV3_RESULTS)) PERIOD_PS=$(GRADE_PERIOD_PS) SPARE_SCRIPT=$(SPARE_LAYOUT_SCRIPT) \
  RECOVERY=$(REV2_RECOVERY)

.PHONY: rev3-design rev3-synth rev3-place rev3-layout rev3-bench rev3-checks rev3-handoff rev3-ci

rev3-design: $(REV3_DIR)/patch.log

$(REV3_DIR)/source.sha256 $(REV3_DIR)/patch.log: COPY_PATCHES := $(REV3_PATCHES)

$(REV3_DIR)/source.sha256: FORCE
	$(refresh_copy_stamp)

$(REV3_DIR)/patch.log: $(REV3_DIR)/source.sha256
	$(make_copy)

rev3-synth: $(REV3_DIR)/patch.log
	$(REV3_MAKE) synth

rev3-place: $(REV3_DIR)/patch.log
	$(REV3_MAKE) place

rev3-layout: $(REV3_DIR)/patch.log
	$(REV3_MAKE) final

$(REV3_BENCH)/report.json: $(REV3_DIR)/patch.log $(REV3_SIGNOFF_CONFIG)
	signoff run $(REV3_SIGNOFF_CONFIG) --only lock,design,bench --out $(REV3_BENCH)

rev3-bench: $(REV3_BENCH)/report.json

# own checks, the second base's set and plan figures
rev3-checks: rev3-layout $(REV3_BENCH)/report.json
	$(REV3_MAKE) BANK_BENCH=$(abspath $(REV3_BENCH)) $(SIGNOFF_STAGES) check-layout check-layout-cases \
	  check-spares check-spares-case HOLD_CELLS_MAX=$(REV2_HOLD_CELLS_MAX) PORT_SKEW_MAX=$(REV2_PORT_SKEW_MAX) UNIT_SLACK_MIN=$(REV2_UNIT_SLACK_MIN) \
	  check-recovery check-recovery-case

rev3-handoff: rev3-layout
	$(REV3_MAKE) handoff handoff-check handoff-check-case

# CI: the flow through global placement with its checks, the equivalence of the placed netlist,
# sign-off's early checks and bench, the internal bench and the faulty RTL cases
rev3-ci: rev3-place
	$(REV3_MAKE) check-placed equivalence check-layout SPARE_CHECK_DEF=$(abspath $(REV3_PLACED)) check-spares check-spares-case \
	  bench-internal bench-cases
	signoff run $(REV3_SIGNOFF_CONFIG) --early $(REV3_PLACED) --out $(BUILD)/signoff-rev3-early
	signoff run $(REV3_SIGNOFF_CONFIG) --only lock,design,bench --out $(REV3_BENCH)

clean::
	rm -rf $(REV3_DIR) $(REV3_BENCH) $(BUILD)/signoff-rev3-early
