# scan shift simulation
SCAN_DIR := $(BUILD)/scan
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_RUN ?= $(SCAN_DIR)/final
SCAN_CHAINS := $(shell sed -n 's/^set scan_chains \([0-9]*\).*/\1/p' flow/settings.tcl)
SCAN_BENCH := sim/dwb_scan_tb.sv

# Yosys writes the cell models from the kit's Liberty. The clock gate's Liberty gives it no function,
# so its model is written by hand.
SCAN_CLOCK_GATE := sim/ICGx1_ASAP7_75t_R.v
SCAN_MEMORIES := sim/fakeram_256x128.v sim/fakeram_256x64.v
SCAN_CASES := tests/cases/scan_chain_broken.sed tests/cases/scan_chain_broken_enable.sed
SCAN_LIB_DIR := $(realpath $(FLOW_HOME))/platforms/asap7/lib/NLDM
SCAN_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))

# Verilator's DFG optimization is off, because it took a minute of the build on the flat netlist
# and gains nothing over 6,500 cycles.
SCAN_VERILATOR := timeout -k 10 900 verilator --binary --timing -j 4 --threads 1 --top-module dwb_scan_tb \
  --timescale 1ns/1ps -Wno-lint -Wno-style -fno-dfg -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: scan-shift scan-shift-case

$(SCAN_DIR)/cells/asap7_cells.v: $(SCAN_LIBS) $(SCAN_CLOCK_GATE)
	@for tool in yosys verilator python3 timeout; do \
	  command -v $$tool > /dev/null || { echo "FAIL scan-shift: $$tool not found"; exit 1; }; \
	done
	@[ $(words $(SCAN_LIBS)) -eq 15 ] || { echo "FAIL scan-shift: expected 15 Liberty files in $(SCAN_LIB_DIR), found $(words $(SCAN_LIBS))"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(@D)/yosys.log -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new" > /dev/null
	for flavour in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(SCAN_CLOCK_GATE) > $(@D)/ICGx1_ASAP7_75t_$$flavour.v; done
	mv $@.new $@

scan-shift: $(SCAN_NETLIST) $(SCAN_DIR)/cells/asap7_cells.v
	@[ -n "$(SCAN_CHAINS)" ] || { echo "FAIL scan-shift: flow/settings.tcl gives no scan_chains"; exit 1; }
	@mkdir -p $(SCAN_RUN)
	@start=$$(date +%s); status=; \
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --header $(SCAN_RUN)/scan_chains.svh \
	  --order $(SCAN_RUN)/chains.txt > $(SCAN_RUN)/trace.log 2>&1 || { cat $(SCAN_RUN)/trace.log; exit 1; }; \
	cat $(SCAN_RUN)/trace.log; \
	$(SCAN_VERILATOR) -Mdir $(SCAN_RUN)/obj -I$(SCAN_RUN) $(SCAN_BENCH) $(SCAN_DIR)/cells/*.v $(SCAN_CLOCK_GATE) \
	  $(SCAN_MEMORIES) $(SCAN_NETLIST) > $(SCAN_RUN)/build.log 2>&1 \
	  || { status=$$?; tail -n 20 $(SCAN_RUN)/build.log; echo "FAIL scan-shift: the simulation did not build (exit $$status)"; exit 1; }; \
	timeout -k 10 300 $(SCAN_RUN)/obj/Vdwb_scan_tb +seed=1 +verilator+seed+1 +verilator+rand+reset+2 > $(SCAN_RUN)/run.log 2>&1 \
	  || status=$$?; \
	grep '^chain\|^FAIL\|^SCAN' $(SCAN_RUN)/run.log || true; \
	if [ -n "$$status" ]; then echo "FAIL scan-shift: the simulation ended with exit $$status"; exit 1; fi; \
	grep -q '^SCAN PASS' $(SCAN_RUN)/run.log || { tail -n 20 $(SCAN_RUN)/run.log; echo "FAIL scan-shift: the simulation ended without a verdict"; exit 1; }; \
	echo "scan-shift: $(SCAN_NETLIST) passed in $$(( $$(date +%s) - start )) s"

# Each case damages one flop of a copy of the netlist. The check must fail, and every chain that its
# FAIL lines name must be the chain that holds that flop in the intact netlist.
scan-shift-case: $(SCAN_NETLIST) $(SCAN_DIR)/cells/asap7_cells.v
	@mkdir -p $(SCAN_DIR)/reference
	@python3 scripts/scan_chains.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --header $(SCAN_DIR)/reference/scan_chains.svh \
	  --order $(SCAN_DIR)/reference/chains.txt > $(SCAN_DIR)/reference/trace.log 2>&1 \
	  || { tail -n 5 $(SCAN_DIR)/reference/trace.log; echo "scan-shift-case: the intact netlist fails the trace"; exit 1; }
	@for case in $(SCAN_CASES); do \
	  name=$$(basename $$case .sed); \
	  run=$(SCAN_DIR)/$$name; \
	  mkdir -p $$run; \
	  sed -f $$case $(SCAN_NETLIST) > $$run/dwb.v; \
	  lines=$$(diff --unchanged-line-format= --old-line-format= --new-line-format='%dn ' $(SCAN_NETLIST) $$run/dwb.v || true); \
	  [ $$(echo $$lines | wc -w) -eq 1 ] || { echo "$$case: changed $$(echo $$lines | wc -w) lines, expected one"; exit 1; }; \
	  flop=$$(awk -v line=$$lines '/^ [A-Za-z_][A-Za-z0-9_]* / { name = $$2 } NR == line { print name; exit }' $$run/dwb.v); \
	  chain=$$(awk -v flop="$$flop" '$$3 == flop { print $$1 }' $(SCAN_DIR)/reference/chains.txt); \
	  [ -n "$$chain" ] || { echo "$$case: the changed line is not in a flop on a chain ($$flop)"; exit 1; }; \
	  if $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$$run/dwb.v SCAN_RUN=$$run > $$run/check.log 2>&1; then \
	    echo "$$case: passed the check, but must fail"; exit 1; \
	  fi; \
	  named=$$(grep -o '^FAIL chain [0-9]*' $$run/check.log | sort -u | awk '{ print $$3 }' | tr '\n' ' '); \
	  if [ "$$named" != "$$chain " ]; then \
	    tail -n 20 $$run/check.log; echo "$$case: failed on chains $${named:-none}, expected chain $$chain"; exit 1; \
	  fi; \
	  echo "$$case: fails on chain $$chain, which holds $$flop, as it must"; \
	  grep '^FAIL' $$run/check.log | head -n 3; \
	done

SIGNOFF_STAGES += scan-shift scan-shift-case

clean::
	rm -rf $(SCAN_DIR)
