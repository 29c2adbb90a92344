# hold cells, port register skew and the control units' setup slack of a layout against the plan's figures
HOLD_CELLS_MAX ?=
PORT_SKEW_MAX ?=
UNIT_SLACK_MIN ?=
RECOVERY_UNITS := u_config u_descriptor u_slot_table u_ingest_0 u_ingest_1 u_drain_0 u_drain_1
RECOVERY_CLOCK_REPORT := $(FLOW_REPORTS)/6_final_clock.rpt
RECOVERY_CASE := tests/cases/recovery_port_skew.sed

# Usage: $(call recovery_check,CLOCK REPORT,LOG)
recovery_check = python3 scripts/recovery_check.py --hold-report $(HOLD_DIR)/hold_cells.rpt --clock-report $(1) \
  --hold-cells-max $(HOLD_CELLS_MAX) --port-skew-max $(PORT_SKEW_MAX) --setup-paths $(PATHS_DIR)/slow.tsv \
  --unit-slack-min $(UNIT_SLACK_MIN) --units $(RECOVERY_UNITS) > $(2) 2>&1

.PHONY: check-recovery check-recovery-case

check-recovery: hold-report path-classes $(FINAL_DEF)
	@[ -n "$(HOLD_CELLS_MAX)" ] && [ -n "$(PORT_SKEW_MAX)" ] && [ -n "$(UNIT_SLACK_MIN)" ] || { echo "check-recovery: HOLD_CELLS_MAX, PORT_SKEW_MAX and UNIT_SLACK_MIN must be given"; exit 1; }
	@$(call recovery_check,$(RECOVERY_CLOCK_REPORT),$(FLOW_REPORTS)/recovery.log) && status=0 || status=$$?; \
	cat $(FLOW_REPORTS)/recovery.log; exit $$status

# The case moves a port register 40 ps from the mean at the slow corner; the check must fail on it.
check-recovery-case: hold-report path-classes $(FINAL_DEF)
	@[ -n "$(HOLD_CELLS_MAX)" ] && [ -n "$(PORT_SKEW_MAX)" ] && [ -n "$(UNIT_SLACK_MIN)" ] || { echo "check-recovery-case: HOLD_CELLS_MAX, PORT_SKEW_MAX and UNIT_SLACK_MIN must be given"; exit 1; }
	sed -f $(RECOVERY_CASE) $(RECOVERY_CLOCK_REPORT) > $(FLOW_REPORTS)/recovery_case_clock.rpt
	@$(call recovery_check,$(FLOW_REPORTS)/recovery_case_clock.rpt,$(FLOW_REPORTS)/recovery_case.log) && status=0 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL port skew:' $(FLOW_REPORTS)/recovery_case.log; then \
	  cat $(FLOW_REPORTS)/recovery_case.log; echo "$(RECOVERY_CASE): the check must fail on the port skew"; exit 1; fi; \
	grep '^FAIL' $(FLOW_REPORTS)/recovery_case.log; echo "$(RECOVERY_CASE): fails as it must"

clean::
	rm -f $(FLOW_REPORTS)/recovery*
