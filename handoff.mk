# hand-off views
# Every view comes from the final layout. Each OpenROAD session reads its DEF and SPEF afresh, and
# the sessions run one after another on four threads.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_RUN ?= timeout 1800 openroad -no_init -threads 4 -exit
HANDOFF_DEF := $(FLOW_RESULTS)/6_final.def
HANDOFF_SPEF := $(FLOW_RESULTS)/6_final.spef
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODEL_SDC := constraints/dwb_model.sdc
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,dwb.gds dwb.v dwb.spef dwb_func.sdc dwb_shift.sdc dwb.lef \
  $(foreach corner,$(HANDOFF_CORNERS),dwb_$(corner).lib))
HANDOFF_TIMING_INPUTS := $(HANDOFF_DEF) $(HANDOFF_SPEF) $(FLOW_COMMON) scripts/handoff_timing.tcl

# Usage: $(call handoff_session,SCRIPT,LOG,SETTINGS)
define handoff_session
@mkdir -p $(HANDOFF_LOGS)
@start=$$(date +%s); \
env -u SIGNOFF_MODE PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(HANDOFF_DEF) SPEF=$(HANDOFF_SPEF) $(3) \
  $(HANDOFF_RUN) scripts/$(1).tcl > $(HANDOFF_LOGS)/$(2).log 2>&1 \
  || { grep -v '^\[INFO\|^\[WARNING\|^  ' $(HANDOFF_LOGS)/$(2).log | tail -n 20; echo "FAIL handoff: $(2) stopped, see $(HANDOFF_LOGS)/$(2).log"; exit 1; }; \
echo "$(notdir $@): $$(( $$(date +%s) - start )) s"
endef

.PHONY: handoff handoff-check handoff-check-case
.NOTPARALLEL: handoff

handoff: $(HANDOFF_VIEWS)
	@for view in $(HANDOFF_VIEWS); do printf '%-16s %8d KB\n' $$(basename $$view) $$(( $$(stat -c %s $$view) / 1024 )); done

$(HANDOFF_DIR)/dwb.gds: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# The flow writes its netlist without fill and taps. Any such cell, or a decap, that still stands in
# it is taken out here, since none has a signal pin.
$(HANDOFF_DIR)/dwb.v: $(FLOW_RESULTS)/6_final.v
	@mkdir -p $(@D)
	grep -Ev '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$' $< > $@.new || true
	if grep -Eq '^ *(FILLER|TAPCELL|DECAP)' $@.new; then echo "FAIL handoff: fill, tap or decap cells with connections in $<"; exit 1; fi
	mv $@.new $@

# The flow extracts one corner, so one SPEF serves every corner. The final stage writes it beside the
# DEF, so it is copied whenever the DEF changes.
$(HANDOFF_DIR)/dwb.spef: $(HANDOFF_DEF) $(HANDOFF_SPEF)
	@mkdir -p $(@D)
	cp $(HANDOFF_SPEF) $@

# the constraints of each mode as sign-off reads them
$(HANDOFF_DIR)/dwb_func.sdc: $(FUNC_SDC) $(SHARED_SDC) $(HANDOFF_TIMING_INPUTS)
	$(call handoff_session,handoff_timing,func_sdc,SIGNOFF_MODE=func SDC=$(FUNC_SDC) PROCESSES="SS FF" CONSTRAINTS=$@)

$(HANDOFF_DIR)/dwb_shift.sdc: $(SHIFT_SDC) $(SHARED_SDC) $(HANDOFF_TIMING_INPUTS)
	$(call handoff_session,handoff_timing,shift_sdc,SIGNOFF_MODE=shift SDC=$(SHIFT_SDC) PROCESSES="SS FF" CONSTRAINTS=$@)

$(HANDOFF_DIR)/dwb.lef: $(HANDOFF_DEF) $(FLOW_COMMON) scripts/handoff_abstract.tcl
	$(call handoff_session,handoff_abstract,abstract,LEF=$@)
	@grep -h '^VDD\|^VSS\|^obstructions' $(HANDOFF_LOGS)/abstract.log

# timing models of functional mode, one corner a session
$(HANDOFF_DIR)/dwb_%.lib: $(HANDOFF_MODEL_SDC) $(FUNC_SDC) $(SHARED_SDC) $(HANDOFF_TIMING_INPUTS)
	$(call handoff_session,handoff_timing,model_$*,SIGNOFF_MODE=func SDC=$(HANDOFF_MODEL_SDC) PROCESSES=$* LIBERTY=$@)

# The views are read back and held to the final layout.
HANDOFF_CHECK = python3 scripts/handoff_check.py --def $(HANDOFF_DEF) --corners $(HANDOFF_CORNERS)

handoff-check: $(HANDOFF_VIEWS)
	@$(HANDOFF_CHECK) --views $(HANDOFF_DIR)

# The case takes a scan output off the abstract and slows one output of the fast model past the slow
# one. The check must fail on exactly those two faults.
HANDOFF_CASE := tests/cases/handoff_damaged_views.sed
HANDOFF_CASE_DIR := $(HANDOFF_DIR)/case

handoff-check-case: $(HANDOFF_VIEWS)
	@rm -rf $(HANDOFF_CASE_DIR)
	@mkdir -p $(HANDOFF_CASE_DIR)
	@for view in $(HANDOFF_VIEWS); do ln -s $(realpath $(HANDOFF_DIR))/$$(basename $$view) $(HANDOFF_CASE_DIR)/; done
	@for view in dwb.lef dwb_FF.lib; do \
	  rm $(HANDOFF_CASE_DIR)/$$view; \
	  sed -f $(HANDOFF_CASE) $(HANDOFF_DIR)/$$view > $(HANDOFF_CASE_DIR)/$$view; \
	  if cmp -s $(HANDOFF_DIR)/$$view $(HANDOFF_CASE_DIR)/$$view; then echo "handoff-check-case: the case changed nothing in $$view"; exit 1; fi; \
	done
	@$(HANDOFF_CHECK) --views $(HANDOFF_CASE_DIR) > $(HANDOFF_CASE_DIR)/check.log 2>&1 && status=0 || status=$$?; \
	if [ $$status -ne 1 ]; then cat $(HANDOFF_CASE_DIR)/check.log; echo "handoff-check-case: the check exited $$status, but must fail with 1"; exit 1; fi; \
	for reason in 'abstract pins' 'clock to output'; do \
	  grep -q "^FAIL $$reason:" $(HANDOFF_CASE_DIR)/check.log || { cat $(HANDOFF_CASE_DIR)/check.log; echo "handoff-check-case: no FAIL line for $$reason"; exit 1; }; \
	done; \
	if grep '^FAIL' $(HANDOFF_CASE_DIR)/check.log | grep -v '^FAIL abstract pins:\|^FAIL clock to output:'; then echo "handoff-check-case: failed for another reason too"; exit 1; fi; \
	echo "handoff-check-case: fails on the missing pin and the slow fast model as it must"; \
	grep '^FAIL' $(HANDOFF_CASE_DIR)/check.log

SIGNOFF_STAGES += handoff handoff-check handoff-check-case

clean::
	rm -rf $(HANDOFF_DIR)
