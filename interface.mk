# interface cases, on the RTL of a patched copy
# Each case runs in the simulator on its own. The target passes when exactly the cases of the miss
# list miss, each on its listed check, and every other case passes. A run without a verdict fails it.
# The default is release 1.6's RTL with no listed miss.
INTERFACE_DIR ?= $(BUILD)/interface
INTERFACE_BENCH := tests/bench/dwb_interface_tb.sv
INTERFACE_COPY ?= $(BUILD)/rev4
INTERFACE_MISSES ?= /dev/null
INTERFACE_CASES ?= s2_no_answer s2_one_answer s2_two_answers s2_two_answers_in_flight \
  s2_counter_no_answer s2_counter_two_answers s2_counter_answers_in_flight \
  s3_fall_at_beat_1 s3_fall_at_beat_64 s3_fall_at_beat_126 s3_fall_at_last_beat s3_port1_idle \
  drain_busy_100 drain_busy_119 drain_busy_127 s2_discard_answers s2_six_reads \
  order_answer_before_result data_not_held data_not_held_two_answers order_block_after_bad_packet \
  order_block_after_short_block slot_free_port0 slot_free_port1 slot_wait_two_ports
# faulty RTL for the cases below: a sed script applied to a copy of the copy's RTL
INTERFACE_RTL_SED ?=

.PHONY: interface-cases interface-cases-case

# The RTL comes from the copy's design.json, the packages from the copy, so that the bench reads
# the copy's constants.
interface-cases: $(INTERFACE_COPY)/patch.log
	@[ -r $(INTERFACE_MISSES) ] || { echo "interface-cases: $(INTERFACE_MISSES) is missing"; exit 1; }
	@rm -rf $(INTERFACE_DIR)
	@mkdir -p $(INTERFACE_DIR)
	@start=$$(date +%s); \
	rtl=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(INTERFACE_COPY)/design.json); \
	[ -n "$$rtl" ] || { echo "interface-cases: $(INTERFACE_COPY)/design.json lists no RTL"; exit 1; }; \
	if [ -n "$(INTERFACE_RTL_SED)" ]; then \
	  changed=0; faulty=""; \
	  for file in $$rtl; do \
	    mkdir -p $(INTERFACE_DIR)/rtl; \
	    sed -f $(INTERFACE_RTL_SED) $$file > $(INTERFACE_DIR)/rtl/$$(basename $$file); \
	    cmp -s $$file $(INTERFACE_DIR)/rtl/$$(basename $$file) || changed=$$((changed + 1)); \
	    faulty="$$faulty $(INTERFACE_DIR)/rtl/$$(basename $$file)"; \
	  done; \
	  [ $$changed -gt 0 ] || { echo "interface-cases: $(INTERFACE_RTL_SED) changes no RTL file"; exit 1; }; \
	  rtl=$$faulty; \
	fi; \
	sources="$$rtl $(INTERFACE_COPY)/src/model/dwb_model_pkg.sv $(INTERFACE_COPY)/src/tb/dwb_tb_pkg.sv $(INTERFACE_BENCH)"; \
	for name in $(INTERFACE_CASES); do \
	  log=$(INTERFACE_DIR)/$$name.log; \
	  if $(call interface_run,$$log,$$name,$$sources); then status=0; else status=$$?; fi; \
	  verdict=$$(grep -m 1 "^CASE $$name " $$log | cut -d ' ' -f 3- || true); \
	  case "$$status:$$verdict" in \
	    0:PASS) echo "$$name pass" ;; \
	    "1:FAIL "*) echo "$$name miss $${verdict#FAIL }" ;; \
	    *) echo "$$name broken exit $$status, see $$log" ;; \
	  esac >> $(INTERFACE_DIR)/results.txt; \
	  grep '^ERROR cycle' $$log | head -n 3 | cut -c 1-300 | sed "s/^/$$name: /" || true; \
	done; \
	python3 scripts/interface_cases.py --cases "$(INTERFACE_CASES)" --misses $(INTERFACE_MISSES) \
	  --results $(INTERFACE_DIR)/results.txt && result=0 || result=$$?; \
	echo "interface-cases: $(words $(INTERFACE_CASES)) runs in $$(( $$(date +%s) - start )) s"; \
	exit $$result

# Release 1.4's RTL, in the second base's copy, must miss exactly the cases of its list, each on its
# listed check, and release 1.5's RTL the slot cases of its own list, which shows that the cases find
# the faults that releases 1.5 and 1.6 repair. Each comparison after them must fail: a list that names
# a case that passes, and a case on faulty RTL that the bench passes on the intact RTL.
INTERFACE_RELEASE14_MISSES := tests/cases/interface_misses_release14.txt
INTERFACE_RELEASE15_MISSES := tests/cases/interface_misses_release15.txt
INTERFACE_SLOT_CASES := slot_free_port0 slot_free_port1 slot_wait_two_ports

interface-cases-case: $(INTERFACE_COPY)/patch.log $(BUILD)/rev2/patch.log $(BUILD)/rev3/patch.log
	@$(MAKE) --no-print-directory interface-cases INTERFACE_COPY=$(BUILD)/rev2 INTERFACE_MISSES=$(INTERFACE_RELEASE14_MISSES) \
	  INTERFACE_DIR=$(BUILD)/interface-case-release14 > $(BUILD)/interface-case-release14.log 2>&1 \
	  || { cat $(BUILD)/interface-case-release14.log; echo "interface-cases-case: release 1.4's RTL does not miss as $(INTERFACE_RELEASE14_MISSES) lists"; exit 1; }
	@echo "interface-cases-case: release 1.4's RTL misses as listed ($$(grep -c ': listed miss on ' $(BUILD)/interface-case-release14.log) cases)"
	@$(MAKE) --no-print-directory interface-cases INTERFACE_COPY=$(BUILD)/rev3 INTERFACE_CASES="$(INTERFACE_SLOT_CASES)" \
	  INTERFACE_MISSES=$(INTERFACE_RELEASE15_MISSES) INTERFACE_DIR=$(BUILD)/interface-case-release15 > $(BUILD)/interface-case-release15.log 2>&1 \
	  || { cat $(BUILD)/interface-case-release15.log; echo "interface-cases-case: release 1.5's RTL does not miss as $(INTERFACE_RELEASE15_MISSES) lists"; exit 1; }
	@echo "interface-cases-case: release 1.5's RTL misses as listed ($$(grep -c ': listed miss on ' $(BUILD)/interface-case-release15.log) cases)"
	@if $(MAKE) --no-print-directory interface-cases INTERFACE_CASES=s2_no_answer \
	  INTERFACE_MISSES=tests/cases/interface_misses_passing.txt INTERFACE_DIR=$(BUILD)/interface-case-passing \
	  > $(BUILD)/interface-case-passing.log 2>&1; then \
	  cat $(BUILD)/interface-case-passing.log; echo "interface-cases-case: tests/cases/interface_misses_passing.txt passed, but must fail"; exit 1; \
	fi
	@grep -q '^interface: FAIL s2_no_answer: listed miss on .*, but the case passes' $(BUILD)/interface-case-passing.log \
	  || { tail -n 20 $(BUILD)/interface-case-passing.log; echo "interface-cases-case: the passing list failed for another reason"; exit 1; }
	@echo "interface-cases-case: a listed miss that passes fails as it must"
	@$(call interface_faulty_case,config_hold_short,s2_no_answer,error_descriptor)
	@$(call interface_faulty_case,port1_closes_mid_block,s3_fall_at_beat_64,flight_end)
	@$(call interface_faulty_case,hold_on_last_inverted,order_block_after_bad_packet,answer_before_later_block)
	@$(call interface_faulty_case,behind_last_dropped,order_block_after_short_block,answer_before_later_block)
	@$(call interface_faulty_case,slot_turn_fixed,slot_wait_two_ports,slot_turn)
	@$(call interface_faulty_case,slot_release_late,slot_free_port0,slot_wait_beat)
	@$(call interface_faulty_case,stall_mid_block,slot_free_port1,slot_free_rate)
	@$(call interface_faulty_case,hit_never_released,slot_free_port0,slot_taken)
	@$(call interface_faulty_case,hit_reference_flipped,slot_free_port1,hit_descriptor)

# faulty RTL: sed script, case, and the check that must fail
# Usage: $(call interface_faulty_case,NAME,CASE,CHECK)
define interface_faulty_case
if $(MAKE) --no-print-directory interface-cases INTERFACE_CASES=$(2) INTERFACE_RTL_SED=tests/cases/interface_$(1).sed \
  INTERFACE_MISSES=/dev/null INTERFACE_DIR=$(BUILD)/interface-case-$(1) > $(BUILD)/interface-case-$(1).log 2>&1; then \
  cat $(BUILD)/interface-case-$(1).log; echo "tests/cases/interface_$(1).sed: passed $(2), but must fail"; exit 1; \
fi; \
grep -q '^interface: FAIL $(2): unlisted miss on $(3)$$' $(BUILD)/interface-case-$(1).log \
  || { tail -n 20 $(BUILD)/interface-case-$(1).log; echo "tests/cases/interface_$(1).sed: failed for another reason"; exit 1; }; \
echo "tests/cases/interface_$(1).sed: fails $(2) on $(3), as it must ($$(grep -m 1 '^$(2): ERROR' $(BUILD)/interface-case-$(1).log | cut -c 1-160))"
endef

clean::
	rm -rf $(INTERFACE_DIR) $(BUILD)/interface-case-*
