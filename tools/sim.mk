# four-state simulation in Poppy
# The bench starts from unknown state, resets, runs a little traffic and fails on any unknown control
# output after the reset. The kit's cell models are read from the platform at run time.
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_BENCH := tb/dwb_xcheck_tb.sv
XCHECK_CASE := tests/cases/xcheck_unknown_tlast.sv
XCHECK_MEMORIES := sim/fakeram_256x128.v sim/fakeram_256x64.v
ASAP7_CELL_DIR := $(realpath $(FLOW_HOME))/platforms/asap7/verilog/stdcell
ASAP7_CELL_MODELS := $(wildcard $(ASAP7_CELL_DIR)/asap7sc7p5t_*_RVT_*.v)
ASAP7_CLOCK_GATE_MODEL := $(wildcard $(ASAP7_CELL_DIR)/asap7sc7p5t_SEQ_RVT_*.v)

# A run that hangs or floods its log is cut off and fails.
POPPY_SIM := timeout 600 prlimit --fsize=50000000 poppy sim --top dwb_xcheck_tb --timescale 1ns/1ps --stop-after-errors 20

# Usage: $(call xcheck_run,LOG,FILES)
define xcheck_run
mkdir -p $(XCHECK_DIR)
@[ -n "$(ASAP7_CLOCK_GATE_MODEL)" ] || { echo "xcheck: no cell models in $(ASAP7_CELL_DIR)"; exit 1; }
$(POPPY_SIM) $(2) > $(1) 2>&1 || { tail -n 25 $(1); echo "xcheck: $(1) failed"; exit 1; }
grep -q '^XCHECK PASS' $(1) || { tail -n 25 $(1); echo "xcheck: $(1) ended without a verdict"; exit 1; }
grep '^xcheck:' $(1)
endef

.PHONY: xcheck xcheck-netlist xcheck-case

xcheck:
	$(call xcheck_run,$(XCHECK_DIR)/rtl.log,-v $(ASAP7_CLOCK_GATE_MODEL) $(XCHECK_MEMORIES) $(addprefix -I ,$(RTL_INCLUDE)) $(RTL_FILES) $(XCHECK_BENCH))

# The netlist mixes LVT, RVT and SLVT cells, and the kit models the RVT cells alone, so the other
# two are copies under the other suffixes.
$(XCHECK_DIR)/cells/stamp: $(ASAP7_CELL_MODELS)
	rm -rf $(@D)
	mkdir -p $(@D)
	for model in $(ASAP7_CELL_MODELS); do \
	  name=$$(basename $$model .v); \
	  cp $$model $(@D)/$$name.v; \
	  for flavour in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(@D)/$${name}_$$flavour.v; done; \
	done
	touch $@

xcheck-netlist: $(SYNTH_NETLIST) $(XCHECK_DIR)/cells/stamp
	$(call xcheck_run,$(XCHECK_DIR)/netlist.log,-nospecify $(addprefix -v ,$(wildcard $(XCHECK_DIR)/cells/*.v)) $(XCHECK_MEMORIES) $(SYNTH_NETLIST) $(XCHECK_BENCH))

# The case forces drn1_tlast unknown for one cycle, and the run must fail on exactly that.
xcheck-case:
	mkdir -p $(XCHECK_DIR)
	if $(POPPY_SIM) -v $(ASAP7_CLOCK_GATE_MODEL) $(XCHECK_MEMORIES) $(addprefix -I ,$(RTL_INCLUDE)) $(RTL_FILES) \
	  $(XCHECK_BENCH) $(XCHECK_CASE) > $(XCHECK_DIR)/case.log 2>&1; then \
	  echo "$(XCHECK_CASE): passed the check, but must fail"; exit 1; \
	fi
	grep -q '^ERROR cycle [0-9]*: control output unknown after reset: drn1_tlast$$' $(XCHECK_DIR)/case.log \
	  || { tail -n 25 $(XCHECK_DIR)/case.log; echo "$(XCHECK_CASE): failed for another reason"; exit 1; }
	echo "$(XCHECK_CASE): fails on the unknown drn1_tlast, as it must"

SIGNOFF_STAGES += xcheck xcheck-case xcheck-netlist

clean::
	rm -rf $(XCHECK_DIR)
