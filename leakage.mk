# leakage at SS
# Leakage does not depend on activity, so it is taken from the slow corner's views on the final
# layout alone. Sign-off reports power at TT only.
LEAKAGE_DIR := $(BUILD)/leakage
LEAKAGE_RUN ?= timeout 900 openroad -no_init -threads 4 -exit

# Usage: $(call leakage_run,DEF,REPORT)
leakage_run = PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(1) OUTPUT=$(2) $(LEAKAGE_RUN) scripts/leakage.tcl > $(2:.rpt=.log) 2>&1

.PHONY: leakage-report leakage-report-case

$(LEAKAGE_DIR)/leakage.rpt: $(FINAL_DEF) $(FLOW_COMMON) scripts/leakage.tcl
	@mkdir -p $(@D)
	@rm -f $@
	$(call leakage_run,$(FINAL_DEF),$@) || { grep '^FAIL\|^Error' $(@:.rpt=.log) | tail -n 5; rm -f $@; exit 1; }
	@tail -n 1 $@

leakage-report: $(LEAKAGE_DIR)/leakage.rpt

# A layout whose DEF is missing must fail with its FAIL line.
leakage-report-case: $(LEAKAGE_DIR)/leakage.rpt
	@mkdir -p $(LEAKAGE_DIR)/case
	@$(call leakage_run,$(LEAKAGE_DIR)/case/6_final.def,$(LEAKAGE_DIR)/case/leakage.rpt) && status=0 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "leakage_missing_def: passed, but must fail"; exit 1; fi; \
	grep -q 'FAIL missing input: .*6_final.def' $(LEAKAGE_DIR)/case/leakage.log \
	  || { tail -n 5 $(LEAKAGE_DIR)/case/leakage.log; echo "leakage_missing_def: no FAIL line for the missing DEF"; exit 1; }; \
	echo "leakage_missing_def: fails as it must ($$(grep -m1 'FAIL' $(LEAKAGE_DIR)/case/leakage.log))"

SIGNOFF_STAGES += leakage-report leakage-report-case

clean::
	rm -rf $(LEAKAGE_DIR)
