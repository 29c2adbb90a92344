# clock-pin slew at every corner and mode
# The specification's 60 ps at the registers' clock pins, which sign-off holds at TT, is held here at
# SS, TT and FF in both modes, one session each, on the final layout with its extracted parasitics.
# The three corners of a mode run side by side.
SLEW_DIR := $(BUILD)/slew
SLEW_LIMIT := 60
SLEW_RUN ?= timeout 900 openroad -no_init -threads 2 -exit
SLEW_SESSIONS := func:SS func:TT func:FF shift:SS shift:TT shift:FF
SLEW_CASE := tests/cases/clock_slew_weak_leaf.tcl

# Usage: $(call slew_session,FOLDER,CASE), with mode and corner in the shell
slew_session = sdc=$(FUNC_SDC); [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
  SIGNOFF_MODE=$$mode MODE=$$mode CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) \
  SDC=$$sdc LIMIT=$(SLEW_LIMIT) OUTPUT=$(1)/$${mode}_$$corner.tsv CHECK_CASE=$(2) \
  $(SLEW_RUN) scripts/clock_slew.tcl > $(1)/$${mode}_$$corner.log 2>&1

.PHONY: clock-slew clock-slew-case

$(SLEW_DIR)/clock_slew.tsv: $(FINAL_DEF) $(FINAL_SPEF) $(FUNC_SDC) $(SHIFT_SDC) $(SHARED_SDC) $(FLOW_COMMON) \
    scripts/clock_slew.tcl scripts/clock_report.tcl
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/*_*.tsv
	@start=$$(date +%s); failed=0; \
	for mode in func shift; do \
	  pids=""; \
	  for corner in SS TT FF; do ( $(call slew_session,$(@D),) ) & pids="$$pids $$!"; done; \
	  for pid in $$pids; do wait $$pid || failed=1; done; \
	done; \
	for session in $(SLEW_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  grep -h '^FAIL\|^Error' $(@D)/$${mode}_$$corner.log | head -n 5 || true; \
	  [ -s $(@D)/$${mode}_$$corner.tsv ] || { echo "FAIL clock slew: no result in $$mode at $$corner"; failed=1; }; \
	done; \
	[ $$failed -eq 0 ] || exit 1; \
	{ printf 'mode\tcorner\tpins\tworst_ps\tover\tunclocked\tworst_pin\n'; \
	  for session in $(SLEW_SESSIONS); do cat $(@D)/$${session%:*}_$${session#*:}.tsv; done; } > $@; \
	echo "clock slew: $$(( $$(date +%s) - start )) s"

clock-slew: $(SLEW_DIR)/clock_slew.tsv
	@column -t -s "$$(printf '\t')" $<

# The leaf buffer with the most clock pins, made the smallest buffer, must fail the check.
clock-slew-case: $(SLEW_DIR)/clock_slew.tsv
	@mkdir -p $(SLEW_DIR)/case
	@mode=func; corner=SS; $(call slew_session,$(SLEW_DIR)/case,$(SLEW_CASE)) && status=0 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "clock_slew_weak_leaf: passed, but must fail"; exit 1; fi; \
	grep -q '^FAIL clock slew: .* over $(SLEW_LIMIT) ps$$' $(SLEW_DIR)/case/func_SS.log \
	  || { tail -n 5 $(SLEW_DIR)/case/func_SS.log; echo "clock_slew_weak_leaf: no FAIL line for a slow clock pin"; exit 1; }; \
	echo "clock_slew_weak_leaf: fails as it must ($$(grep -m1 '^FAIL' $(SLEW_DIR)/case/func_SS.log))"

SIGNOFF_STAGES += clock-slew clock-slew-case

clean::
	rm -rf $(SLEW_DIR)
