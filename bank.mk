# fingerprint bank report
# The read-compare slack of each bank on the final layout, at SS in functional mode, joined with the
# bench's latency figure for that bank.
BANK_DIR := $(BUILD)/bank
BANK_BENCH ?= $(BUILD)/signoff-bench
BANK_TIMING_RUN ?= timeout 1800 openroad -no_init -threads 4 -exit
BANK_LAYOUT := $(FINAL_DEF) $(FINAL_SPEF)
BANK_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)

# Usage: $(call bank_timing,SDC,FOLDER)
define bank_timing
@mkdir -p $(2)
@rm -f $(2)/bank_timing.tsv
start=$$(date +%s); \
SIGNOFF_MODE=func PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) \
  SDC=$(1) TIMING=$(2)/bank_timing.tsv PATHS=$(2)/bank_paths.rpt \
  $(BANK_TIMING_RUN) scripts/bank_report.tcl > $(2)/bank_timing.log 2>&1 \
  || { grep -v '^\[INFO\|^\[WARNING' $(2)/bank_timing.log | tail -n 20; echo "FAIL bank timing: the timer stopped, see $(2)/bank_timing.log"; exit 1; }; \
echo "bank timing: $$(( $$(date +%s) - start )) s"
endef

# Usage: $(call bank_join,TIMING,BENCH LOGS,REPORT)
bank_join = python3 scripts/bank_report.py --timing $(1) --bench $(2) --output $(3)

.PHONY: bank-report bank-report-case

$(BANK_BENCH)/report.json: design.json $(RTL_FILES) $(BANK_BENCH_FILES) $(SIGNOFF_CONFIG) $(wildcard sim/fakeram_*.v)
	$(MAKE) --no-print-directory bench

$(BANK_DIR)/bank_timing.tsv: $(BANK_LAYOUT) $(FUNC_SDC) $(SHARED_SDC) $(FLOW_COMMON) scripts/bank_report.tcl
	$(call bank_timing,$(FUNC_SDC),$(BANK_DIR))

bank-report: $(BANK_DIR)/bank_timing.tsv $(BANK_BENCH)/report.json
	@$(call bank_join,$<,$(BANK_BENCH)/bench,$(BANK_DIR)/bank_report.rst); \
	echo "bank report: $(BANK_DIR)/bank_report.rst"

# A case passes when the report exits 1 and every FAIL line gives the expected reason.
# Usage: $(call bank_case_verdict,CASE,LOG,REASON PATTERN,REASON)
bank_case_verdict = \
  if [ $$status -ne 1 ]; then echo "$(1): the report exited $$status, but must fail with 1"; exit 1; fi; \
  grep -q '^FAIL $(3)' $(2) || { cat $(2); echo "$(1): no FAIL line for $(4)"; exit 1; }; \
  if grep '^FAIL' $(2) | grep -v '^FAIL $(3)'; then echo "$(1): failed for another reason too"; exit 1; fi; \
  echo "$(1): fails on $(4) as it must ($$(grep -c '^FAIL' $(2)) FAIL lines)"

# Each case must fail the report, and only for its own fault: a latency run without bank 5's
# figure, and an SDC that leaves too little of the cycle for the read-compare path.
BANK_CASE_DIR := $(BANK_DIR)/cases

bank-report-case: $(BANK_DIR)/bank_timing.tsv $(BANK_BENCH)/report.json
	@rm -rf $(BANK_CASE_DIR)/missing_figure
	@mkdir -p $(BANK_CASE_DIR)/missing_figure/bench
	cp $(BANK_BENCH)/report.json $(BANK_CASE_DIR)/missing_figure/
	cp $(BANK_BENCH)/bench/run.*.log $(BANK_CASE_DIR)/missing_figure/bench/
	sed -i -f tests/cases/bank_report_missing_figure.sed '$(BANK_CASE_DIR)/missing_figure/bench/run.test=latency,seed=1.log'
	@$(call bank_join,$<,$(BANK_CASE_DIR)/missing_figure/bench,$(BANK_CASE_DIR)/missing_figure/bank_report.rst) \
	  > $(BANK_CASE_DIR)/missing_figure/report.log && status=0 || status=$$?; \
	$(call bank_case_verdict,bank_report_missing_figure,$(BANK_CASE_DIR)/missing_figure/report.log,bank 5: no latency figure in run ,bank 5's missing figure)
	$(call bank_timing,tests/cases/bank_report_short_cycle.sdc,$(BANK_CASE_DIR)/short_cycle)
	@$(call bank_join,$(BANK_CASE_DIR)/short_cycle/bank_timing.tsv,$(BANK_BENCH)/bench,$(BANK_CASE_DIR)/short_cycle/bank_report.rst) \
	  > $(BANK_CASE_DIR)/short_cycle/report.log && status=0 || status=$$?; \
	$(call bank_case_verdict,bank_report_short_cycle,$(BANK_CASE_DIR)/short_cycle/report.log,bank [0-9]*: negative slack ,negative slack)

SIGNOFF_STAGES += bank-report bank-report-case

clean::
	rm -rf $(BANK_DIR)
