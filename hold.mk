# hold cells of the final layout
# Each hold cell is counted by the cause of the paths that it pads, with the slack of those paths
# before repair, in functional mode as the flow times it (scan_en free), at FF and SS.
# HOLD_FLOW may name another run's flow results, which are then only read, and HOLD_DEF and HOLD_SPEF
# a later layout of that run, such as an ECO's.
HOLD_DIR := $(BUILD)/hold
HOLD_FLOW ?= $(FLOW_RESULTS)
HOLD_DEF ?= $(HOLD_FLOW)/6_final.def
HOLD_SPEF ?= $(HOLD_FLOW)/6_final.spef
HOLD_NETLIST ?= $(SYNTH_NETLIST)
HOLD_TIMING_RUN ?= timeout 3600 openroad -no_init -threads 4 -exit
HOLD_LIBERTY = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
HOLD_FLOW_FILES = $(HOLD_FLOW)/4_cts.def $(HOLD_FLOW)/4_cts.log $(HOLD_FLOW)/5_route.log \
  $(HOLD_FLOW)/reports/4_cts_hold_cells.rpt $(HOLD_FLOW)/reports/5_route_added_cells.rpt

# Usage: $(call hold_timing,SPEF,FOLDER)
hold_timing_run = env -u SIGNOFF_MODE PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(HOLD_DEF) SPEF=$(1) SDC=$(FUNC_SDC) \
  OUTPUT=$(2) $(HOLD_TIMING_RUN) scripts/hold_cells.tcl > $(2)/hold_timing.log 2>&1

define hold_timing
@mkdir -p $(2)
@rm -f $(2)/endpoints.tsv
@start=$$(date +%s); \
$(call hold_timing_run,$(1),$(2)) \
  || { grep '^FAIL\|^Error\|Signal' $(2)/hold_timing.log | tail -n 5; echo "FAIL hold timing: see $(2)/hold_timing.log"; exit 1; }; \
echo "hold timing: $$(( $$(date +%s) - start )) s"
endef

# Usage: $(call hold_join,TABLES,REPORT)
hold_join = python3 scripts/hold_cells.py report --timing $(1) --flow $(HOLD_FLOW) --layout $(HOLD_DEF) \
  --netlist $(HOLD_NETLIST) --liberty $(HOLD_LIBERTY) --output $(2)

.PHONY: hold-report hold-report-case

$(HOLD_DIR)/timing/endpoints.tsv: $(HOLD_DEF) $(HOLD_SPEF) $(FUNC_SDC) $(SHARED_SDC) \
    $(FLOW_COMMON) scripts/hold_cells.tcl scripts/hold_cells.py scripts/clock_report.tcl
	$(call hold_timing,$(HOLD_SPEF),$(HOLD_DIR)/timing)

hold-report: $(HOLD_DIR)/timing/endpoints.tsv $(HOLD_NETLIST) $(HOLD_FLOW_FILES)
	@$(call hold_join,$(HOLD_DIR)/timing,$(HOLD_DIR)/hold_cells.rpt)

# A case passes when the script exits 1 with a FAIL line that gives the expected reason: a table
# with a line cut short, and a layout without its SPEF.
# Usage: $(call hold_case_verdict,CASE,LOG,REASON PATTERN)
hold_case_verdict = \
  if [ $$status -ne 1 ]; then echo "$(1): exited $$status, but must fail with 1"; exit 1; fi; \
  grep -q 'FAIL $(3)' $(2) || { tail -n 5 $(2); echo "$(1): no FAIL line for $(3)"; exit 1; }; \
  echo "$(1): fails as it must ($$(grep -m1 'FAIL' $(2)))"

HOLD_CASE_DIR := $(HOLD_DIR)/cases

hold-report-case: $(HOLD_DIR)/timing/endpoints.tsv $(HOLD_NETLIST) $(HOLD_FLOW_FILES)
	@rm -rf $(HOLD_CASE_DIR)
	@mkdir -p $(HOLD_CASE_DIR)/unparsed_line
	cp $(HOLD_DIR)/timing/*.tsv $(HOLD_CASE_DIR)/unparsed_line/
	sed -i -f tests/cases/hold_cells_unparsed_line.sed $(HOLD_CASE_DIR)/unparsed_line/endpoints.tsv
	@$(call hold_join,$(HOLD_CASE_DIR)/unparsed_line,$(HOLD_CASE_DIR)/unparsed_line/hold_cells.rpt) \
	  > $(HOLD_CASE_DIR)/unparsed_line/report.log 2>&1 && status=0 || status=$$?; \
	$(call hold_case_verdict,hold_cells_unparsed_line,$(HOLD_CASE_DIR)/unparsed_line/report.log,.*unparsed line)
	@mkdir -p $(HOLD_CASE_DIR)/missing_spef
	@$(call hold_timing_run,$(HOLD_CASE_DIR)/missing_spef/6_final.spef,$(HOLD_CASE_DIR)/missing_spef) && status=0 || status=$$?; \
	$(call hold_case_verdict,hold_cells_missing_spef,$(HOLD_CASE_DIR)/missing_spef/hold_timing.log,missing input)

SIGNOFF_STAGES += hold-report hold-report-case

clean::
	rm -rf $(HOLD_DIR)

# hold requirement of one port path at FF and SS, clock paths in full
# The path into the register that HOLD_ORIGIN_ENDPOINT names, or the worst one from the port.
HOLD_ORIGIN_PORT ?= ing1_tdata[249]
HOLD_ORIGIN_ENDPOINT ?= u_ingest_1.g_skid[1].beat_bits[249]$$_DFF_P_/D

.PHONY: hold-origin
hold-origin: $(HOLD_DEF) $(HOLD_SPEF)
	@mkdir -p $(HOLD_DIR)
	for corner in FF SS; do \
	  env -u SIGNOFF_MODE CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(HOLD_DEF) SPEF=$(HOLD_SPEF) SDC=$(FUNC_SDC) \
	    PORT='$(HOLD_ORIGIN_PORT)' ENDPOINT='$(HOLD_ORIGIN_ENDPOINT)' REPORT=$(HOLD_DIR)/origin_$$corner.rpt \
	    $(HOLD_TIMING_RUN) scripts/hold_origin.tcl > $(HOLD_DIR)/origin_$$corner.log 2>&1 \
	    || { grep 'FAIL\|Error' $(HOLD_DIR)/origin_$$corner.log | tail -n 5; exit 1; }; \
	  grep '^hold origin' $(HOLD_DIR)/origin_$$corner.log; \
	done
