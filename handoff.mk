# hand-off views
# Every view comes from the final layout. Each OpenROAD session reads its DEF and SPEF afresh, and
# the sessions run one after another on four threads.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_RUN ?= timeout 1800 openroad -no_init -threads 4 -exit
HANDOFF_DEF := $(FINAL_DEF)
HANDOFF_SPEF := $(FINAL_SPEF)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODEL_SDC := constraints/dwb_model.sdc
HANDOFF_SHIFT_MODEL_SDC := constraints/dwb_shift_model.sdc
HANDOFF_FUNC_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dwb_$(corner).lib)
HANDOFF_SHIFT_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dwb_shift_$(corner).lib)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,dwb.gds dwb.v dwb.spef dwb_func.sdc dwb_shift.sdc dwb.lef dwb_pins.csv) \
  $(HANDOFF_FUNC_MODELS) $(HANDOFF_SHIFT_MODELS)
HANDOFF_PORTS := $(HANDOFF_DIR)/dwb_ports.rpt
HANDOFF_PORT_PARTS := $(HANDOFF_DIR)/ports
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

handoff: $(HANDOFF_VIEWS) $(HANDOFF_PORTS)
	@for view in $(HANDOFF_VIEWS); do printf '%-20s %8d KB\n' $$(basename $$view) $$(( $$(stat -c %s $$view) / 1024 )); done
	@grep -h '^layout\|: mean clock arrival' $(HANDOFF_PORTS)

$(HANDOFF_DIR)/dwb.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# The flow writes its netlist without fill and taps. Any such cell, or a decap, that still stands in
# it is taken out here, since none has a signal pin.
$(HANDOFF_DIR)/dwb.v: $(FINAL_NETLIST)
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

# pin table, in the order of the pin plan along each edge
$(HANDOFF_DIR)/dwb_pins.csv: $(HANDOFF_DEF) flow/pin_order.txt scripts/pin_table.py
	@mkdir -p $(@D)
	python3 scripts/pin_table.py --def $(HANDOFF_DEF) --order flow/pin_order.txt --output $@

# timing models of both modes, one corner a session
# Each session also writes the hold of every port group and the mean clock arrival at its corner.
$(HANDOFF_FUNC_MODELS): $(HANDOFF_DIR)/dwb_%.lib: $(HANDOFF_MODEL_SDC) $(FUNC_SDC) $(SHARED_SDC) $(HANDOFF_TIMING_INPUTS) scripts/handoff_ports.tcl
	@mkdir -p $(HANDOFF_PORT_PARTS)
	$(call handoff_session,handoff_timing,model_$*,SIGNOFF_MODE=func SDC=$(HANDOFF_MODEL_SDC) PROCESSES=$* PORTS=$(HANDOFF_PORT_PARTS)/func_$*.txt LIBERTY=$@)

$(HANDOFF_SHIFT_MODELS): $(HANDOFF_DIR)/dwb_shift_%.lib: $(HANDOFF_SHIFT_MODEL_SDC) $(SHIFT_SDC) $(SHARED_SDC) $(HANDOFF_TIMING_INPUTS) scripts/handoff_ports.tcl
	@mkdir -p $(HANDOFF_PORT_PARTS)
	$(call handoff_session,handoff_timing,model_shift_$*,SIGNOFF_MODE=shift SDC=$(HANDOFF_SHIFT_MODEL_SDC) PROCESSES=$* PORTS=$(HANDOFF_PORT_PARTS)/shift_$*.txt LIBERTY=$@)

# The port figures depend on the layout, so the report names the DEF and SPEF that it was timed on.
$(HANDOFF_PORTS): $(HANDOFF_FUNC_MODELS) $(HANDOFF_SHIFT_MODELS)
	@{ echo "layout $(HANDOFF_DEF), sha256 $$(sha256sum < $(HANDOFF_DEF) | cut -c 1-16)"; \
	  echo "parasitics $(HANDOFF_SPEF), sha256 $$(sha256sum < $(HANDOFF_SPEF) | cut -c 1-16)"; \
	  echo "times in ps after the clock edge at the clk pin, which has no driving cell"; \
	  echo "hold with minimum delays of 0 ps against the mean clock arrival"; \
	  for mode in func shift; do for corner in $(HANDOFF_CORNERS); do \
	    echo; cat $(HANDOFF_PORT_PARTS)/$${mode}_$$corner.txt; \
	  done; done; } > $@.new
	mv $@.new $@

# The views are read back and held to the final layout.
HANDOFF_CHECK = python3 scripts/handoff_check.py --def $(HANDOFF_DEF) --order flow/pin_order.txt --corners $(HANDOFF_CORNERS)

handoff-check: $(HANDOFF_VIEWS)
	@$(HANDOFF_CHECK) --views $(HANDOFF_DIR)

# The case takes a scan output off the abstract, slows one output of the fast models past the slow
# ones, moves one pin of the pin table, takes the fast shift model's scan_en arcs off the clock and
# holds scan_en at 1 in the shift constraints, and one corner's shift model is left out. The check
# must fail on exactly those six faults.
HANDOFF_CASE := tests/cases/handoff_damaged_views.sed
HANDOFF_CASE_DIR := $(HANDOFF_DIR)/case
HANDOFF_CASE_VIEWS := dwb.lef dwb_FF.lib dwb_shift_FF.lib dwb_pins.csv dwb_shift.sdc
HANDOFF_CASE_MISSING := dwb_shift_TT.lib
HANDOFF_CASE_FAILURES := 'abstract pins: .*scan_out\[15\]' 'clock to output: dsc_valid ' \
  'pin table: .*ing0_tdata\[7\]' 'shift arcs: dwb_shift_FF.lib .* at scan_en$$' 'views: dwb_shift_TT.lib is missing' \
  'views: dwb_shift.sdc holds scan_en at 1'

handoff-check-case: $(HANDOFF_VIEWS)
	@rm -rf $(HANDOFF_CASE_DIR)
	@mkdir -p $(HANDOFF_CASE_DIR)
	@for view in $(HANDOFF_VIEWS); do ln -s $(realpath $(HANDOFF_DIR))/$$(basename $$view) $(HANDOFF_CASE_DIR)/; done
	@for view in $(HANDOFF_CASE_VIEWS); do \
	  rm $(HANDOFF_CASE_DIR)/$$view; \
	  sed -f $(HANDOFF_CASE) $(HANDOFF_DIR)/$$view > $(HANDOFF_CASE_DIR)/$$view; \
	  if cmp -s $(HANDOFF_DIR)/$$view $(HANDOFF_CASE_DIR)/$$view; then echo "handoff-check-case: the case changed nothing in $$view"; exit 1; fi; \
	done
	@rm $(HANDOFF_CASE_DIR)/$(HANDOFF_CASE_MISSING)
	@$(HANDOFF_CHECK) --views $(HANDOFF_CASE_DIR) > $(HANDOFF_CASE_DIR)/check.log 2>&1 && status=0 || status=$$?; \
	if [ $$status -ne 1 ]; then cat $(HANDOFF_CASE_DIR)/check.log; echo "handoff-check-case: the check exited $$status, but must fail with 1"; exit 1; fi; \
	unexpected=$$(grep '^FAIL' $(HANDOFF_CASE_DIR)/check.log); \
	for failure in $(HANDOFF_CASE_FAILURES); do \
	  grep -q "^FAIL $$failure" $(HANDOFF_CASE_DIR)/check.log || { cat $(HANDOFF_CASE_DIR)/check.log; echo "handoff-check-case: no FAIL line for $$failure"; exit 1; }; \
	  unexpected=$$(printf '%s\n' "$$unexpected" | grep -v "^FAIL $$failure" || true); \
	done; \
	if [ -n "$$unexpected" ]; then printf '%s\n' "$$unexpected"; echo "handoff-check-case: failed for another reason too"; exit 1; fi; \
	echo "handoff-check-case: fails on the missing pin, the slow fast models, the moved pin, the scan_en arcs, the held scan_en and the missing shift model as it must"; \
	grep '^FAIL' $(HANDOFF_CASE_DIR)/check.log

SIGNOFF_STAGES += handoff handoff-check handoff-check-case

clean::
	rm -rf $(HANDOFF_DIR)
