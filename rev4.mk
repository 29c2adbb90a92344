# Release 1.6: release 1.5 with the slot offer repair
# Release 1.5's RTL with eco/slot_offer_repair.patch on top, in a copy of its own, laid out anew at
# 909 ps by the second base's flow, floorplan, pins, grid, clock plan, spares and recovery settings.
REV4_PATCHES := $(REV3_PATCHES) eco/slot_offer_repair.patch
REV4_DIR := $(BUILD)/rev4
REV4_SOURCE := $(REV4_DIR)/src
REV4_DESIGN := $(REV4_DIR)/design.json
REV4_SIGNOFF_CONFIG := signoff/dwb_1100mhz_rev4.toml
REV4_BENCH := $(BUILD)/signoff-rev4-bench
REV4_RESULTS := $(REV4_DIR)/flow
REV4_PLACED := $(REV4_RESULTS)/3_place.def

# The tree's leaves aim at a slew of 45 ps at the registers, which leaves 15 ps of the limit of 60 ps to
# routing. At the libraries' aim of 37.5 ps, which the tree keeps where the rows have room, release
# 1.6's first layout took 1,838 clock buffers against release 1.5's 1,513, whose leaves reached 45 ps
# where rows were short, and 0.68 mW more in the tree (rev4-1).
REV4_LEAF_SLEW_PS := 45

REV4_MAKE = $(MAKE) --no-print-directory -C $(REV4_SOURCE) BUILD=$(abspath $(REV4_DIR)) \
  FLOW_RESULTS=$(abspath $(REV4_RESULTS)) PERIOD_PS=$(GRADE_PERIOD_PS) SPARE_SCRIPT=$(SPARE_LAYOUT_SCRIPT) \
  RECOVERY=$(REV2_RECOVERY) CLOCK_LEAF_SLEW_PS=$(REV4_LEAF_SLEW_PS)

.PHONY: rev4-design rev4-synth rev4-place rev4-layout rev4-bench rev4-checks rev4-handoff rev4-ci

rev4-design: $(REV4_DIR)/patch.log

$(REV4_DIR)/source.sha256 $(REV4_DIR)/patch.log: COPY_PATCHES := $(REV4_PATCHES)

$(REV4_DIR)/source.sha256: FORCE
	$(refresh_copy_stamp)

$(REV4_DIR)/patch.log: $(REV4_DIR)/source.sha256
	$(make_copy)

rev4-synth: $(REV4_DIR)/patch.log
	$(REV4_MAKE) synth

rev4-place: $(REV4_DIR)/patch.log
	$(REV4_MAKE) place

rev4-layout: $(REV4_DIR)/patch.log
	$(REV4_MAKE) final

$(REV4_BENCH)/report.json: $(REV4_DIR)/patch.log $(REV4_SIGNOFF_CONFIG)
	signoff run $(REV4_SIGNOFF_CONFIG) --only lock,design,bench --out $(REV4_BENCH)

rev4-bench: $(REV4_BENCH)/report.json

# own checks, the second base's set and plan figures
rev4-checks: rev4-layout $(REV4_BENCH)/report.json
	$(REV4_MAKE) BANK_BENCH=$(abspath $(REV4_BENCH)) $(SIGNOFF_STAGES) check-layout check-layout-cases \
	  check-spares check-spares-case HOLD_CELLS_MAX=$(REV2_HOLD_CELLS_MAX) PORT_SKEW_MAX=$(REV2_PORT_SKEW_MAX) UNIT_SLACK_MIN=$(REV2_UNIT_SLACK_MIN) \
	  check-recovery check-recovery-case

rev4-handoff: rev4-layout
	$(REV4_MAKE) handoff handoff-check handoff-check-case

# CI: the flow through global placement with its checks, the equivalence of the placed netlist,
# sign-off's early checks and bench, the internal bench and the faulty RTL cases
rev4-ci: rev4-place
	$(REV4_MAKE) check-placed equivalence check-layout SPARE_CHECK_DEF=$(abspath $(REV4_PLACED)) check-spares check-spares-case \
	  bench-internal bench-cases
	signoff run $(REV4_SIGNOFF_CONFIG) --early $(REV4_PLACED) --out $(BUILD)/signoff-rev4-early
	signoff run $(REV4_SIGNOFF_CONFIG) --only lock,design,bench --out $(REV4_BENCH)

clean::
	rm -rf $(REV4_DIR) $(REV4_BENCH) $(BUILD)/signoff-rev4-early
