# spare cells of a metal-fix base
# The spares of a layout are held to those of the placed design, with their clusters, area share,
# reach and use. The check always runs, so a failed run never leaves a report that make trusts.
SPARE_CHECK_DEF ?= $(FINAL_DEF)
SPARE_PLACED_DEF ?= $(FLOW_RESULTS)/3_place.def
SPARE_USED_MAX ?= 0
SPARE_CASE := tests/cases/spares_damaged.sed
SPARE_CASE_DEF := $(FLOW_REPORTS)/spares_damaged.def

# Usage: $(call spare_check,DEF,REPORT,LOG)
spare_check = PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/spare_check.py --def $(1) --placed $(SPARE_PLACED_DEF) \
  --used-max $(SPARE_USED_MAX) --report $(2) > $(3) 2>&1

.PHONY: check-spares check-spares-case

check-spares: $(SPARE_CHECK_DEF) $(SPARE_PLACED_DEF)
	@mkdir -p $(FLOW_REPORTS)
	@rm -f $(FLOW_REPORTS)/spares.rst; start=$$(date +%s); \
	$(call spare_check,$(SPARE_CHECK_DEF),$(FLOW_REPORTS)/spares.rst,$(FLOW_REPORTS)/spares.log) && status=0 || status=$$?; \
	if [ -s $(FLOW_REPORTS)/spares.rst ]; then sed -n '/^Types$$/,$$p' $(FLOW_REPORTS)/spares.rst; fi; \
	cat $(FLOW_REPORTS)/spares.log; \
	echo "check-spares: $$(( $$(date +%s) - start )) s, report $(FLOW_REPORTS)/spares.rst"; \
	exit $$status

# The case removes a spare, moves one, resizes one and ties a spare output to a port's net. It must
# fail with exit 1 on the spares kept as placed, naming all three changes, and on the used spare.
check-spares-case: $(SPARE_CHECK_DEF) $(SPARE_PLACED_DEF)
	@mkdir -p $(FLOW_REPORTS)
	sed -f $(SPARE_CASE) $(SPARE_CHECK_DEF) > $(SPARE_CASE_DEF)
	@log=$(FLOW_REPORTS)/spares_damaged.log; \
	$(call spare_check,$(SPARE_CASE_DEF),$(FLOW_REPORTS)/spares_damaged.rst,$$log) && status=0 || status=$$?; \
	rm -f $(SPARE_CASE_DEF); \
	if [ $$status -ne 1 ]; then cat $$log; echo "$(SPARE_CASE): the check exited $$status, but must fail with 1"; exit 1; fi; \
	if grep '^FAIL input:' $$log; then echo "$(SPARE_CASE): the damaged DEF was not read"; exit 1; fi; \
	for change in missing moved resized; do \
	  grep -q "^FAIL present: .* $$change" $$log || { cat $$log; echo "$(SPARE_CASE): no spare $$change"; exit 1; }; \
	done; \
	grep -q '^FAIL used:' $$log || { cat $$log; echo "$(SPARE_CASE): no FAIL used"; exit 1; }; \
	grep '^FAIL' $$log; \
	echo "$(SPARE_CASE): fails as it must"

clean::
	rm -f $(FLOW_REPORTS)/spares*.rst $(FLOW_REPORTS)/spares*.log $(SPARE_CASE_DEF)
