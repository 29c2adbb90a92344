# power and area by group, and the hold requirement of each hold class
# Both read the layout that the hold report reads (HOLD_FLOW, HOLD_DEF, HOLD_SPEF, HOLD_NETLIST) and
# that layout's hold timing tables, HOLD_TIMING, which another build's hold report may give. The
# power breakdown also reads sign-off's run folder of that layout, POWER_SIGNOFF, so it runs after
# sign-off and is not one of the checks that make signoff runs before it.
POWER_DIR ?= $(BUILD)/power
POWER_SIGNOFF ?= $(BUILD)/signoff/dwb
HOLD_TIMING ?= $(HOLD_DIR)/timing
POWER_LIMITS := signoff/dwb.limits.toml
POWER_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))))) $(HOLD_LIBERTY)
POWER_CLOCK_SLEW_PS ?= 15
POWER_HOLD_TABLES = $(POWER_DIR)/hold/cell_classes.tsv $(POWER_DIR)/hold/endpoint_classes.tsv

.PHONY: power-breakdown power-breakdown-case hold-causes hold-causes-case

# hold report of the layout with the class of each cell and endpoint
$(POWER_HOLD_TABLES) &: $(HOLD_TIMING)/endpoints.tsv $(HOLD_NETLIST) $(HOLD_FLOW_FILES) scripts/hold_cells.py
	@mkdir -p $(POWER_DIR)/hold
	@$(call hold_join,$(HOLD_TIMING),$(POWER_DIR)/hold/hold_cells.rpt) --classes $(POWER_DIR)/hold

# leakage at SS of each instance
$(POWER_DIR)/leakage.rpt $(POWER_DIR)/leakage_instances.tsv &: $(HOLD_DEF) $(FLOW_COMMON) scripts/leakage.tcl
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/leakage.rpt $(POWER_DIR)/leakage_instances.tsv
	@start=$$(date +%s); \
	INSTANCES=$(POWER_DIR)/leakage_instances.tsv $(call leakage_run,$(HOLD_DEF),$(POWER_DIR)/leakage.rpt) \
	  || { grep '^FAIL\|^Error' $(POWER_DIR)/leakage.log | tail -n 5; rm -f $(POWER_DIR)/leakage.rpt; exit 1; }; \
	echo "leakage at SS by instance: $$(( $$(date +%s) - start )) s"

# Usage: $(call power_breakdown,SIGNOFF RUN,FOLDER,REPORT)
power_breakdown = python3 scripts/power_breakdown.py --signoff $(1) --limits $(POWER_LIMITS) --layout $(HOLD_DEF) \
  --spef $(HOLD_SPEF) --lef $(FLOW_LEFS) --liberty $(POWER_LIBERTY) --clock-slew $(POWER_CLOCK_SLEW_PS) \
  --hold-classes $(2)/hold/cell_classes.tsv --leakage $(2)/leakage_instances.tsv --leakage-report $(2)/leakage.rpt \
  --output $(3)

POWER_SIGNOFF_FILES = $(addprefix $(POWER_SIGNOFF)/,report.json power/instances.tsv activity/activity.tcl)

$(POWER_DIR)/power_breakdown.rpt: $(POWER_SIGNOFF_FILES) $(POWER_HOLD_TABLES) $(POWER_DIR)/leakage_instances.tsv \
    $(HOLD_DEF) $(HOLD_SPEF) $(POWER_LIMITS) scripts/power_breakdown.py
	@start=$$(date +%s); \
	$(call power_breakdown,$(POWER_SIGNOFF),$(POWER_DIR),$@); \
	echo "power breakdown: $$(( $$(date +%s) - start )) s"

power-breakdown: $(POWER_DIR)/power_breakdown.rpt
	@cat $<

# A case passes when the script exits 1 with the FAIL line of its reason: a line of sign-off's power
# table cut short, one instance's power off by a watt, and a run folder without sign-off's report.
POWER_CASE_DIR := $(POWER_DIR)/cases

# Usage: $(call power_case,CASE,SED SCRIPT OR EMPTY,REASON PATTERN)
define power_case
@rm -rf $(POWER_CASE_DIR)/$(1)
@mkdir -p $(POWER_CASE_DIR)/$(1)/signoff/power $(POWER_CASE_DIR)/$(1)/signoff/activity
$(if $(2),ln -s $(abspath $(POWER_SIGNOFF))/report.json $(POWER_CASE_DIR)/$(1)/signoff/report.json)
ln -s $(abspath $(POWER_SIGNOFF))/activity/activity.tcl $(POWER_CASE_DIR)/$(1)/signoff/activity/activity.tcl
$(if $(2),sed -f $(2),cat) $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_CASE_DIR)/$(1)/signoff/power/instances.tsv
@$(call power_breakdown,$(POWER_CASE_DIR)/$(1)/signoff,$(POWER_DIR),$(POWER_CASE_DIR)/$(1)/power_breakdown.rpt) \
  > $(POWER_CASE_DIR)/$(1)/report.log 2>&1 && status=0 || status=$$?; \
$(call hold_case_verdict,$(1),$(POWER_CASE_DIR)/$(1)/report.log,$(3))
endef

power-breakdown-case: $(POWER_DIR)/power_breakdown.rpt
	$(call power_case,power_breakdown_unparsed_line,tests/cases/power_breakdown_unparsed_line.sed,.*unparsed line)
	$(call power_case,power_breakdown_total_off,tests/cases/power_breakdown_total_off.sed,totals differ: power)
	$(call power_case,power_breakdown_missing_report,,missing input: .*report.json)

# hold causes, at FF and then SS, each in a session of its own as sign-off times them
# Sign-off's reference pin for the input delays at each corner is read from its run folder.
HOLD_CAUSES_DIR := $(POWER_DIR)/hold_causes

$(HOLD_CAUSES_DIR)/worst.tsv: $(POWER_HOLD_TABLES)
	@mkdir -p $(@D)
	@python3 scripts/hold_cells.py worst --classes $(POWER_DIR)/hold/endpoint_classes.tsv --output $@

# Usage: $(call hold_causes_run,CORNER,BEFORE-REPAIR SPEF,REPORT)
hold_causes_run = env -u SIGNOFF_MODE CORNER=$(1) PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(HOLD_DEF) SPEF=$(HOLD_SPEF) \
  SDC=$(FUNC_SDC) ENDPOINTS=$(HOLD_CAUSES_DIR)/worst.tsv BEFORE_SPEF=$(2) REPORT=$(3) \
  SIGNOFF_SDC=$(POWER_SIGNOFF)/timing/func/$(1)/effective.sdc \
  $(HOLD_TIMING_RUN) scripts/hold_origin.tcl > $(3:.txt=.log) 2>&1

$(HOLD_CAUSES_DIR)/paths_FF.txt $(HOLD_CAUSES_DIR)/paths_SS.txt &: $(HOLD_CAUSES_DIR)/worst.tsv $(HOLD_DEF) $(HOLD_SPEF) \
    $(HOLD_TIMING)/before.spef $(FUNC_SDC) $(SHARED_SDC) $(FLOW_COMMON) scripts/hold_origin.tcl scripts/clock_report.tcl
	@for corner in FF SS; do \
	  rm -f $(HOLD_CAUSES_DIR)/paths_$$corner.txt; start=$$(date +%s); \
	  $(call hold_causes_run,$$corner,$(HOLD_TIMING)/before.spef,$(HOLD_CAUSES_DIR)/paths_$$corner.txt) \
	    || { grep 'FAIL\|Error' $(HOLD_CAUSES_DIR)/paths_$$corner.log | tail -n 5; rm -f $(HOLD_CAUSES_DIR)/paths_$$corner.txt; exit 1; }; \
	  echo "$$(grep '^hold causes' $(HOLD_CAUSES_DIR)/paths_$$corner.log): $$(( $$(date +%s) - start )) s"; \
	done

# Usage: $(call hold_causes_join,FF PATHS,SS PATHS,REPORT)
hold_causes_join = python3 scripts/hold_cells.py causes --classes $(POWER_DIR)/hold/endpoint_classes.tsv \
  --fast $(1) --slow $(2) --layout $(HOLD_DEF) --output $(3)

$(HOLD_CAUSES_DIR)/hold_causes.rpt: $(HOLD_CAUSES_DIR)/paths_FF.txt $(HOLD_CAUSES_DIR)/paths_SS.txt scripts/hold_cells.py
	@$(call hold_causes_join,$(HOLD_CAUSES_DIR)/paths_FF.txt,$(HOLD_CAUSES_DIR)/paths_SS.txt,$@)

hold-causes: $(HOLD_CAUSES_DIR)/hold_causes.rpt
	@cat $<

# A case passes when the join exits 1 on a path line damaged in the FF paths, and on the FF paths
# without their reference line, and the session exits 1 on a missing before-repair SPEF.
HOLD_CAUSES_CASE_DIR := $(HOLD_CAUSES_DIR)/cases

hold-causes-case: $(HOLD_CAUSES_DIR)/hold_causes.rpt
	@rm -rf $(HOLD_CAUSES_CASE_DIR)
	@mkdir -p $(HOLD_CAUSES_CASE_DIR)
	@for name in unparsed_line missing_section; do \
	  case=hold_causes_$$name; \
	  sed -f tests/cases/$$case.sed $(HOLD_CAUSES_DIR)/paths_FF.txt > $(HOLD_CAUSES_CASE_DIR)/$$case.txt; \
	  pattern=$$([ $$name = unparsed_line ] && echo '.*unparsed line' || echo '.*no reference line'); \
	  $(call hold_causes_join,$(HOLD_CAUSES_CASE_DIR)/$$case.txt,$(HOLD_CAUSES_DIR)/paths_SS.txt,$(HOLD_CAUSES_CASE_DIR)/$$case.rpt) \
	    > $(HOLD_CAUSES_CASE_DIR)/$$case.log 2>&1 && status=0 || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$$case: exited $$status, but must fail with 1"; exit 1; fi; \
	  grep -q "FAIL $$pattern" $(HOLD_CAUSES_CASE_DIR)/$$case.log || { tail -n 5 $(HOLD_CAUSES_CASE_DIR)/$$case.log; echo "$$case: no FAIL line"; exit 1; }; \
	  echo "$$case: fails as it must ($$(grep -m1 'FAIL' $(HOLD_CAUSES_CASE_DIR)/$$case.log))"; \
	done
	@$(call hold_causes_run,FF,$(HOLD_CAUSES_CASE_DIR)/before.spef,$(HOLD_CAUSES_CASE_DIR)/missing_spef.txt) && status=0 || status=$$?; \
	$(call hold_case_verdict,hold_causes_missing_spef,$(HOLD_CAUSES_CASE_DIR)/missing_spef.log,missing input: .*before.spef)

clean::
	rm -rf $(POWER_DIR)
