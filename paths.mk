# worst paths by class
# The worst setup slack at SS, its failing endpoints and the worst hold slack at FF of each class of
# path on the final layout, in functional mode with the final SPEF. Each corner is timed in its own
# session and the two tables are joined into build/paths/path_classes.rst.
PATHS_DIR ?= $(BUILD)/paths
PATHS_TIMING_RUN ?= timeout 900 openroad -no_init -threads 4 -exit

# Usage: $(call path_timing_run,CORNER,SPEF,FOLDER)
path_timing_run = SIGNOFF_MODE=func PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FINAL_DEF) SPEF=$(2) SDC=$(FUNC_SDC) \
  CORNER=$(1) TABLE=$(3)/$(1).tsv $(PATHS_TIMING_RUN) scripts/path_classes.tcl > $(3)/$(1).log 2>&1

# Usage: $(call path_timing,CORNER)
define path_timing
@mkdir -p $(PATHS_DIR)
@rm -f $(PATHS_DIR)/$(1).tsv
@start=$$(date +%s); \
$(call path_timing_run,$(1),$(FINAL_SPEF),$(PATHS_DIR)) \
  || { grep '^FAIL\|^Error\|Signal' $(PATHS_DIR)/$(1).log | tail -n 5; echo "FAIL path timing at $(1): see $(PATHS_DIR)/$(1).log"; exit 1; }; \
echo "path timing at $(1): $$(( $$(date +%s) - start )) s"
endef

# Usage: $(call path_join,SETUP TABLE,HOLD TABLE,REPORT)
path_join = python3 scripts/path_classes.py --setup $(1) --hold $(2) --output $(3)

.PHONY: path-classes path-classes-case

# The tables are timed again when the layout, the constraints, the script or the period change.
$(PATHS_DIR)/inputs.sha256: FORCE $(FINAL_DEF) $(FINAL_SPEF)
	$(call refresh_stamp,$(FINAL_DEF) $(FINAL_SPEF) $(FUNC_SDC) $(SHARED_SDC) $(FLOW_COMMON) scripts/path_classes.tcl,$(GRADE_SETTINGS))

$(PATHS_DIR)/slow.tsv: $(PATHS_DIR)/inputs.sha256
	$(call path_timing,slow)

$(PATHS_DIR)/fast.tsv: $(PATHS_DIR)/inputs.sha256
	$(call path_timing,fast)

path-classes: $(PATHS_DIR)/slow.tsv $(PATHS_DIR)/fast.tsv scripts/path_classes.py
	@$(call path_join,$(PATHS_DIR)/slow.tsv,$(PATHS_DIR)/fast.tsv,$(PATHS_DIR)/path_classes.rst)

# A case passes when the report exits 1 with a FAIL line that gives the expected reason, and no other:
# a table whose worst path starts at a port of no group, and a layout without its SPEF.
# Usage: $(call path_case_verdict,CASE,LOG,REASON PATTERN)
path_case_verdict = \
  if [ $$status -ne 1 ]; then echo "$(1): exited $$status, but must fail with 1"; exit 1; fi; \
  grep -q 'FAIL $(3)' $(2) || { tail -n 5 $(2); echo "$(1): no FAIL line for $(3)"; exit 1; }; \
  if grep 'FAIL' $(2) | grep -v 'FAIL $(3)'; then echo "$(1): failed for another reason too"; exit 1; fi; \
  echo "$(1): fails as it must ($$(grep -m1 'FAIL' $(2)))"

PATHS_CASE_DIR := $(PATHS_DIR)/cases

path-classes-case: $(PATHS_DIR)/slow.tsv $(PATHS_DIR)/fast.tsv scripts/path_classes.py
	@rm -rf $(PATHS_CASE_DIR)
	@mkdir -p $(PATHS_CASE_DIR)/unknown_port $(PATHS_CASE_DIR)/missing_spef
	sed -f tests/cases/path_classes_unknown_port.sed $(PATHS_DIR)/slow.tsv > $(PATHS_CASE_DIR)/unknown_port/slow.tsv
	@$(call path_join,$(PATHS_CASE_DIR)/unknown_port/slow.tsv,$(PATHS_DIR)/fast.tsv,$(PATHS_CASE_DIR)/unknown_port/path_classes.rst) \
	  > $(PATHS_CASE_DIR)/unknown_port/report.log 2>&1 && status=0 || status=$$?; \
	$(call path_case_verdict,path_classes_unknown_port,$(PATHS_CASE_DIR)/unknown_port/report.log,.*start spare_in\[0\] of the path to .* is a port of no group)
	@$(call path_timing_run,slow,$(PATHS_CASE_DIR)/missing_spef/6_final.spef,$(PATHS_CASE_DIR)/missing_spef) && status=0 || status=$$?; \
	$(call path_case_verdict,path_classes_missing_spef,$(PATHS_CASE_DIR)/missing_spef/slow.log,missing input)

SIGNOFF_STAGES += path-classes path-classes-case

clean::
	rm -rf $(PATHS_DIR)
