# Release 1.3: metal-only fix of the error counter on the spare-cell base
# The fix's RTL, model and test changes are a second patch, applied after release 1.1's to a copy of
# its own. eco/metal1.tcl builds the patched logic out of the base's spares on its routed database,
# and the copy runs the own checks on the fixed layout.
FIX_PATCHES := $(ECO_PATCH) eco/config_errors.patch
FIX_DIR := $(BUILD)/metal1
FIX_SOURCE := $(FIX_DIR)/src
FIX_BUILD := $(FIX_DIR)/build
FIX_DESIGN := $(FIX_DIR)/design.json
FIX_SYNTH_NETLIST := $(FIX_BUILD)/synth/dwb.synth.v
FIX_SIGNOFF_CONFIG := signoff/dwb_1100mhz_metal1.toml
FIX_BENCH := $(BUILD)/signoff-metal1-bench

FIX_MAKE = $(MAKE) --no-print-directory -C $(FIX_SOURCE) BUILD=$(abspath $(FIX_BUILD)) \
  FLOW_RESULTS=$(abspath $(FIX_BUILD))/flow PERIOD_PS=$(GRADE_PERIOD_PS)

.PHONY: metal1-source metal1-synth metal1-layout metal1-bench metal1-checks metal1-handoff metal1-ci

# twice-patched copy, refreshed as release 1.1's copy is
# A copy holds the project's files with its patches applied in order, in DIR/src. Its rules take the
# patches and the design.json options from target-specific variables.
define refresh_copy_stamp
@for patch in $(COPY_PATCHES); do [ -f $$patch ] || { echo "$@: $$patch is missing"; exit 1; }; done
@[ -n "$(strip $(ECO_PROJECT_FILES))" ] || { echo "$@: git lists no project files"; exit 1; }
$(call refresh_stamp,$(COPY_PATCHES) $(ECO_PROJECT_FILES),)
endef

define make_copy
rm -rf $@ $(@D)/stage
mkdir -p $(@D)/stage $(@D)/src
@tar -cf - $(ECO_PROJECT_FILES) | tar -xf - -C $(@D)/stage
: > $@.new
for patch in $(COPY_PATCHES); do \
  patch -p1 -F 0 -f --no-backup-if-mismatch --reject-file=- -d $(@D)/stage < $$patch >> $@.new 2>&1 \
    || { cat $@.new; echo "$@: $$patch does not apply"; exit 1; }; \
done
if grep '^Hunk \|FAILED\|ignored\|[Rr]eversed\|garbage' $@.new; then echo "$@: a patch does not apply cleanly"; exit 1; fi
rsync -rlpc --delete $(@D)/stage/ $(@D)/src/
rm -rf $(@D)/stage
python3 scripts/design_copy.py $(@D)/src/design.json --folder $(@D)/src --output $(@D)/design.json --period-ns $(GRADE_PERIOD_NS)
mv $@.new $@
grep '^patching file' $@
endef

metal1-source: $(FIX_DIR)/patch.log

$(FIX_DIR)/source.sha256 $(FIX_DIR)/patch.log: COPY_PATCHES := $(FIX_PATCHES)

$(FIX_DIR)/source.sha256: FORCE
	$(refresh_copy_stamp)

$(FIX_DIR)/patch.log: $(FIX_DIR)/source.sha256
	$(make_copy)

# synthesis of the twice-patched RTL at the grade's period, which equivalence compares the fix with
metal1-synth: $(FIX_DIR)/patch.log
	$(FIX_MAKE) synth

# the fix on the base's routed database
FIX_SCRIPT := eco/metal1.tcl
FIX_SCRIPT_FILES = $(sort $(FIX_SCRIPT) eco/edits.tcl tools/layout_steps.tcl flow/notch.tcl $(FLOW_REPORTING))
FIX_START := $(SPARE_RESULTS)/6_final.odb
FIX_RESULTS := $(FIX_DIR)/layout
FIX_REPORTS := $(FIX_RESULTS)/reports
FIX_LAYOUT := $(addprefix $(FIX_RESULTS)/dwb_metal1.,odb def v spef)
FIX_FINAL_DEF := $(FIX_RESULTS)/dwb_metal1.def
FIX_FINAL_GDS := $(FIX_RESULTS)/dwb_metal1.gds
FIX_FINAL_PICTURE := $(FIX_RESULTS)/dwb_metal1.png

$(FIX_START): spare-layout

$(FIX_RESULTS)/layout.sha256: FORCE $(FIX_START)
	$(call refresh_stamp,$(FIX_SCRIPT_FILES) $(FLOW_COMMON) $(FIX_START) $(FLOW_SDC_FILES),$(PNR_RUN) $(PNR_VERSION) period $(GRADE_PERIOD_PS) ps)

$(FIX_LAYOUT) &: $(FIX_RESULTS)/layout.sha256
	mkdir -p $(FIX_REPORTS)
	rm -f $(FIX_LAYOUT)
	start=$$(date +%s); \
	env -u SIGNOFF_MODE PERIOD_PS=$(GRADE_PERIOD_PS) PLATFORM_DIR=$(PLATFORM_DIR) START_ODB=$(FIX_START) SDC=$(FUNC_SDC) \
	  RESULTS=$(FIX_RESULTS) REPORTS=$(FIX_REPORTS) $(PNR_RUN) $(FIX_SCRIPT) > $(FIX_RESULTS)/metal1.log 2>&1 \
	  || { grep -v '^\[INFO' $(FIX_RESULTS)/metal1.log | tail -n 30; exit 1; }; \
	echo "metal1 layout: $$(( $$(date +%s) - start )) s"
	for file in $(FIX_LAYOUT); do [ -s $$file ] || { echo "metal1-layout: $(FIX_SCRIPT) wrote no $$file"; exit 1; }; done
	grep -h '^metal1:' $(FIX_RESULTS)/metal1.log
	cat $(FIX_REPORTS)/metal1_spares.rpt $(FIX_REPORTS)/metal1_slack.rpt

$(FIX_FINAL_DEF:.def=_gds.sha256): FORCE $(FIX_FINAL_DEF)
	$(call refresh_stamp,$(FIX_FINAL_DEF) scripts/gds_merge.py $(FLOW_LEFS) $(FLOW_CELL_GDS),$(GDS_VERSION))

$(FIX_FINAL_GDS): $(FIX_FINAL_DEF:.def=_gds.sha256)
	$(call merge_gds,$(FIX_FINAL_DEF),$@)

$(FIX_FINAL_PICTURE): $(FIX_FINAL_DEF) scripts/picture.tcl
	$(call final_picture,$<,$@)

metal1-layout: $(FIX_LAYOUT) $(FIX_FINAL_GDS) $(FIX_FINAL_PICTURE)

# own checks on the fixed layout, in the twice-patched copy, less the placed checks that the fix does
# not have, and the spare check with the fix's six spares in use
FIX_CHECK_FILES = FINAL_DEF=$(abspath $(FIX_FINAL_DEF)) FINAL_SPEF=$(abspath $(FIX_FINAL_DEF:.def=.spef)) \
  FINAL_NETLIST=$(abspath $(FIX_FINAL_DEF:.def=.v)) FINAL_GDS=$(abspath $(FIX_FINAL_GDS)) \
  HOLD_FLOW=$(abspath $(SPARE_RESULTS)) HOLD_DEF=$(abspath $(FIX_FINAL_DEF)) HOLD_SPEF=$(abspath $(FIX_FINAL_DEF:.def=.spef)) \
  'HOLD_NETLIST=$(abspath $(SPARE_DIR)/synth/dwb.synth.v) $(abspath $(FIX_SYNTH_NETLIST))' \
  BANK_BENCH=$(abspath $(FIX_BENCH)) SPARE_PLACED_DEF=$(abspath $(SPARE_BASE_PLACED)) SPARE_USED_MAX=7 \
  EQUIV_RENAME=$(FIX_FLOP)=u_config.count_config_errors

# The spare flop that holds count_config_errors, as the fix's spare report names it. The equivalence
# check pairs it with the RTL's register by the synthesized name, since its own name pairs with none.
FIX_FLOP = $(shell awk '$$1 ~ /_flop_/ && $$NF == "count_config_errors" {print $$1}' $(FIX_REPORTS)/metal1_spares.rpt 2>/dev/null)

$(FIX_BENCH)/report.json: $(FIX_DIR)/patch.log $(FIX_SIGNOFF_CONFIG)
	signoff run $(FIX_SIGNOFF_CONFIG) --only lock,design,bench --out $(FIX_BENCH)

metal1-bench: $(FIX_BENCH)/report.json

metal1-checks: metal1-synth metal1-layout $(FIX_BENCH)/report.json
	$(FIX_MAKE) $(FIX_CHECK_FILES) $(filter-out $(PLACED_CHECKS),$(SIGNOFF_STAGES)) check-spares
	$(MAKE) --no-print-directory metal1-eqcheck-case

# equivalence of the fixed netlist with the twice-patched RTL, and its case, the flop fed from ahead
# of the reset gate
# No port shows that fault within the search, so the check ends undecided rather than unequal, and
# either fails it.
FIX_EQUIV_CASE := tests/cases/equivalence_metal1_flop_unreset.sed

.PHONY: metal1-eqcheck metal1-eqcheck-case
metal1-eqcheck: metal1-synth metal1-layout
	@[ "$(words $(FIX_FLOP))" = 1 ] || { echo "metal1-eqcheck: $(FIX_REPORTS)/metal1_spares.rpt names no single flop for count_config_errors"; exit 1; }
	$(FIX_MAKE) $(FIX_CHECK_FILES) eqcheck-final

metal1-eqcheck-case: metal1-eqcheck
	$(FIX_MAKE) $(FIX_CHECK_FILES) eqcheck-case EQUIV_NAME=eqcheck-final PLACED_NETLIST=$(abspath $(FIX_FINAL_DEF:.def=.v)) \
	  EQUIV_CASE=$(FIX_EQUIV_CASE) EQUIV_CASE_UNDECIDED=1

metal1-handoff: metal1-layout
	$(FIX_MAKE) $(FIX_CHECK_FILES) handoff handoff-check handoff-check-case

# CI: the fix's bench through sign-off beside the internal bench and the faulty RTL cases of the
# twice-patched copy
metal1-ci: $(FIX_DIR)/patch.log
	@$(FIX_MAKE) bench-internal bench-cases > $(FIX_DIR)/internal-bench.log 2>&1 & internal=$$!; \
	signoff run $(FIX_SIGNOFF_CONFIG) --only lock,design,bench --out $(FIX_BENCH) && status=0 || status=$$?; \
	wait $$internal && internal_status=0 || internal_status=$$?; \
	cat $(FIX_DIR)/internal-bench.log; \
	[ $$status -eq 0 ] && [ $$internal_status -eq 0 ]

clean::
	rm -rf $(FIX_DIR) $(FIX_BENCH)
