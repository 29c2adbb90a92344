# Release 1.2: the 1.1 GHz grade of release 1.1
# Release 1.1's RTL, from the patched copy that the ECO's rules write, laid out anew by the project's
# own flow at a period of 909 ps, in a build folder of its own. The same rules as for release 1.0 run
# synthesis, every stage, the own checks and the hand-off views there, with PERIOD_PS on make's
# command line, which the functional constraints read.
GRADE_PERIOD_PS := 909
GRADE_PERIOD_NS := 0.909
GRADE_DIR := $(BUILD)/grade
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_SIGNOFF_CONFIG := signoff/dwb_1100mhz.toml
GRADE_BENCH := $(BUILD)/signoff-grade-bench
GRADE_RESULTS := $(GRADE_DIR)/flow
GRADE_SYNTH_NETLIST := $(GRADE_DIR)/synth/dwb.synth.v
GRADE_PLACED_DEF := $(GRADE_RESULTS)/3_place.def
GRADE_FINAL_DEF := $(GRADE_RESULTS)/6_final.def

GRADE_MAKE = $(MAKE) --no-print-directory -C $(ECO_SOURCE) BUILD=$(abspath $(GRADE_DIR)) \
  FLOW_RESULTS=$(abspath $(GRADE_RESULTS)) PERIOD_PS=$(GRADE_PERIOD_PS)

.PHONY: grade-design grade-synth grade-place grade-layout grade-bench grade-checks grade-before grade-handoff grade-ci

# design.json of the grade: the patched design's, with paths into the copy and the grade's period,
# so that sign-off's bench and gate-level runs clock at 909 ps too
grade-design: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(ECO_DIR)/patch.log scripts/design_copy.py
	@mkdir -p $(@D)
	python3 scripts/design_copy.py $(ECO_SOURCE)/design.json --folder $(ECO_SOURCE) --output $@ \
	  --period-ns $(GRADE_PERIOD_NS)

grade-synth: $(ECO_DIR)/patch.log
	$(GRADE_MAKE) synth

grade-place: $(ECO_DIR)/patch.log
	$(GRADE_MAKE) place

grade-layout: $(ECO_DIR)/patch.log
	$(GRADE_MAKE) final

$(GRADE_BENCH)/report.json: $(ECO_DIR)/patch.log $(GRADE_DESIGN) $(GRADE_SIGNOFF_CONFIG)
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench --out $(GRADE_BENCH)

grade-bench: $(GRADE_BENCH)/report.json

# own checks on the grade's layout, the same set as release 1.0's with the floorplan and scan checks of
# its placed layout, and the bank report joined to the grade's bench
grade-checks: grade-layout $(GRADE_BENCH)/report.json
	$(GRADE_MAKE) BANK_BENCH=$(abspath $(GRADE_BENCH)) $(SIGNOFF_STAGES) check-layout check-layout-cases

# release 1.1's layout timed at the grade's period by class, the grade's starting point
GRADE_BEFORE_DIR := $(ECO_DIR)/paths-$(GRADE_PERIOD_PS)

grade-before: eco-layout
	$(ECO_MAKE) $(ECO_CHECK_FILES) PERIOD_PS=$(GRADE_PERIOD_PS) PATHS_DIR=$(abspath $(GRADE_BEFORE_DIR)) path-classes

grade-handoff: grade-layout
	$(GRADE_MAKE) handoff handoff-check handoff-check-case

# CI: the grade's flow through global placement with the constraint, floorplan and scan checks of the
# placed design and their failing cases, the equivalence of the placed netlist, sign-off's early checks and
# the grade's bench
grade-ci: grade-place $(GRADE_DESIGN)
	$(GRADE_MAKE) check-placed check-placed-cases eqcheck check-layout check-layout-cases
	signoff run $(GRADE_SIGNOFF_CONFIG) --early $(GRADE_PLACED_DEF) --out $(BUILD)/signoff-grade-early
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench --out $(GRADE_BENCH)

# the grade's picture, for the README
$(GRADE_RESULTS)/6_final.png:
	$(MAKE) --no-print-directory grade-layout

clean::
	rm -rf $(GRADE_DIR) $(GRADE_BENCH) $(BUILD)/signoff-grade-early
