# Release 1.3: spare-cell base of the 1.1 GHz grade
# Release 1.1's RTL, in a patched copy of its own, laid out anew at 909 ps as the grade is, with the spare
# clusters of flow/spares.tcl placed after global placement, in a build folder of its own. The same
# rules as for the grade run synthesis, every stage, the own checks and the hand-off views there.
SPARE_DIR := $(BUILD)/spare
SPARE_SOURCE := $(SPARE_DIR)/src
SPARE_DESIGN := $(SPARE_DIR)/design.json
SPARE_SIGNOFF_CONFIG := signoff/dwb_1100mhz_spare.toml
SPARE_BENCH := $(BUILD)/signoff-spare-bench
SPARE_RESULTS := $(SPARE_DIR)/flow
SPARE_BASE_PLACED := $(SPARE_RESULTS)/3_place.def
SPARE_BASE_FINAL := $(SPARE_RESULTS)/6_final.def
SPARE_LAYOUT_SCRIPT := flow/spares.tcl

SPARE_MAKE = $(MAKE) --no-print-directory -C $(SPARE_SOURCE) BUILD=$(abspath $(SPARE_DIR)) \
  FLOW_RESULTS=$(abspath $(SPARE_RESULTS)) PERIOD_PS=$(GRADE_PERIOD_PS) SPARE_SCRIPT=$(SPARE_LAYOUT_SCRIPT)

.PHONY: spare-design spare-synth spare-place spare-layout spare-bench spare-checks spare-handoff spare-ci

# a copy of its own with release 1.1's patch, so that CI can build it beside the grade
spare-design: $(SPARE_DIR)/patch.log

$(SPARE_DIR)/source.sha256 $(SPARE_DIR)/patch.log: COPY_PATCHES := $(ECO_PATCH)

$(SPARE_DIR)/source.sha256: FORCE
	$(refresh_copy_stamp)

$(SPARE_DIR)/patch.log: $(SPARE_DIR)/source.sha256
	$(make_copy)

spare-synth: $(SPARE_DIR)/patch.log
	$(SPARE_MAKE) synth

spare-place: $(SPARE_DIR)/patch.log
	$(SPARE_MAKE) place

spare-layout: $(SPARE_DIR)/patch.log
	$(SPARE_MAKE) final

$(SPARE_BENCH)/report.json: $(SPARE_DIR)/patch.log $(SPARE_SIGNOFF_CONFIG)
	signoff run $(SPARE_SIGNOFF_CONFIG) --only lock,design,bench --out $(SPARE_BENCH)

spare-bench: $(SPARE_BENCH)/report.json

# own checks on the base, the grade's set with the spare check of the routed layout
spare-checks: spare-layout $(SPARE_BENCH)/report.json
	$(SPARE_MAKE) BANK_BENCH=$(abspath $(SPARE_BENCH)) $(SIGNOFF_STAGES) check-layout check-layout-cases \
	  check-spares check-spares-case

spare-handoff: spare-layout
	$(SPARE_MAKE) handoff handoff-check handoff-check-case

# CI: the base's flow through global placement with the spare check and its case, the placed checks,
# the equivalence of the placed netlist, sign-off's early checks and the base's bench
spare-ci: spare-place
	$(SPARE_MAKE) check-placed eqcheck check-layout SPARE_CHECK_DEF=$(abspath $(SPARE_BASE_PLACED)) check-spares check-spares-case
	signoff run $(SPARE_SIGNOFF_CONFIG) --early $(SPARE_BASE_PLACED) --out $(BUILD)/signoff-spare-early
	signoff run $(SPARE_SIGNOFF_CONFIG) --only lock,design,bench --out $(SPARE_BENCH)

clean::
	rm -rf $(SPARE_DIR) $(SPARE_BENCH) $(BUILD)/signoff-spare-early
