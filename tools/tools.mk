# slow corner libraries, LVT first, macros last
ASAP7_LIB_DIR := $(realpath $(FLOW_HOME))/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram_256x64.lib

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/dwb.synth.v
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call refresh_stamp,$(RTL_FILES) $(FUNC_SDC) $(SHARED_SDC) tools/synth.tcl,$(SYNTH_VERSION) include $(RTL_INCLUDE) $(GRADE_SETTINGS))

# The flow's form of the functional SDC leaves scan_en free, so SIGNOFF_MODE must not leak in.
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/run.json
	env -u SIGNOFF_MODE SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(FUNC_SDC) SYNTH_INCLUDE="$(RTL_INCLUDE)" \
	  gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	sha256sum $(RTL_FILES) | cmp -s - <(head -n $(words $(RTL_FILES)) $<) \
	  || { echo "synth: the RTL changed while it was read; run make again"; exit 1; }
	grep -h 'FLOW-040\|FLOW-042' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/cells.rpt

# layout stages, run by the flow's make include
PNR_RUN := laypnr -no_init -threads 8 -exit
PNR_VERSION := $(shell laypnr -version 2>/dev/null)

# equivalence of the placed netlist, and of the routed one under make signoff
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder
# with its inputs in in/.
EQUIV_NAME ?= eqcheck
EQUIV_DIR := $(BUILD)/$(EQUIV_NAME)
EQUIV_RUN = $(realpath $(BUILD))/$(EQUIV_NAME)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIV_THREADS ?= 8
EQUIV_CASE ?= tests/cases/equivalence_inverter_as_buffer.sed

# A case passes when the check ends unequal (exit 1), or also with no answer (exit 2) where
# EQUIV_CASE_UNDECIDED is set, for a fault that no port shows within the search.
EQUIV_CASE_UNDECIDED ?=
EQUIV_CASE_EXITS = 1 $(if $(EQUIV_CASE_UNDECIDED),2)

# A register that layout built from a spare flop keeps the spare's name, which the search can't pair
# with the RTL's register. Each INSTANCE=REGISTER renames the instance in the copy to the name that
# synthesis gave REGISTER (stages/ladder.txt). The proof does not rest on names, so this only guides
# the search.
EQUIV_RENAME ?=

# equivalence is the name that the project's make files use for the check of the placed netlist
.PHONY: equivalence eqcheck eqcheck-case eqcheck-final
equivalence: eqcheck

eqcheck: $(EQUIV_DIR)/pass

FLOW_RESULTS ?= $(BUILD)/flow
eqcheck-final: $(FINAL_NETLIST)
	$(MAKE) --no-print-directory eqcheck PLACED_NETLIST=$< EQUIV_NAME=eqcheck-final

$(EQUIV_DIR)/inputs.sha256: FORCE $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(call refresh_stamp,$(PLACED_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) tools/eqcheck.yaml tools/netlist_copy.py,$(EQUIV_VERSION) $(SYNTH_VERSION) include $(RTL_INCLUDE) rename $(EQUIV_RENAME))

# The reference is read from a copy of the RTL that must hash as the synthesized one did, so an edit
# made while the stages ran can't pair a netlist with other RTL.
$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha256
	rm -rf $(EQUIV_RUN)/in $(EQUIV_RUN)/rtl $@
	mkdir -p $(EQUIV_RUN)/in $(EQUIV_RUN)/rtl
	cp --parents $(RTL_FILES) $(EQUIV_RUN)/rtl/
	cd $(EQUIV_RUN)/rtl && sha256sum $(RTL_FILES) > ../rtl.sha256
	head -n $(words $(RTL_FILES)) $(SYNTH_DIR)/inputs.sha256 | cmp -s - $(EQUIV_RUN)/rtl.sha256 \
	  || { echo "eqcheck: the RTL is not the one that was synthesized; run make again"; exit 1; }
	@echo "eqcheck: reference from the RTL, netlist $(PLACED_NETLIST)"
	@gatesyn ref --top dwb $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) $(addprefix -I ,$(RTL_INCLUDE)) \
	  --remove-port scan_out --findings $(EQUIV_RUN)/in/ref.findings -o $(EQUIV_RUN)/in/ref.v \
	  $(addprefix $(EQUIV_RUN)/rtl/,$(RTL_FILES)) > $(EQUIV_RUN)/ref.log 2>&1 || { tail -n 20 $(EQUIV_RUN)/ref.log; exit 1; }
	python3 tools/netlist_copy.py $(PLACED_NETLIST) $(EQUIV_RUN)/in/net.v --top dwb --remove-port scan_out \
	  --drop-cell 'TAPCELL_*' --drop-cell 'FILLER*' --drop-cell 'DECAP*' \
	  $(if $(EQUIV_RENAME),--ladder $(SYNTH_DIR)/stages/ladder.txt $(addprefix --rename ,$(EQUIV_RENAME)))
	cp -r $(SYNTH_DIR)/stages $(EQUIV_RUN)/in/stages
	@sed -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)',)|; s|,]|]|; s|^threads: .*|threads: $(EQUIV_THREADS)|" \
	  tools/eqcheck.yaml > $(EQUIV_RUN)/job.yaml
	cd $(EQUIV_RUN) && start=$$(date +%s) && status=0 && { eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; } \
	  && echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s on $(EQUIV_THREADS) threads" \
	  && [ $$status -eq 0 ] || { tail -n 5 $(EQUIV_RUN)/eqcheck.out; exit 1; }
	tail -n 1 $(EQUIV_RUN)/eqcheck.out
	cp $< $@

# The same job on a faulty copy of the netlist must fail, by default with one inverter turned into
# a buffer.
eqcheck-case: $(EQUIV_DIR)/pass
	sed -f $(EQUIV_CASE) $(EQUIV_RUN)/in/net.v > $(EQUIV_RUN)/in/broken.v
	cmp -s $(EQUIV_RUN)/in/net.v $(EQUIV_RUN)/in/broken.v && { echo "eqcheck-case: the case changed nothing"; exit 1; } || true
	sed -e "s|in/net.v|in/broken.v|; s|'eqcheck.log'|'broken.log'|; s|'report.json'|'broken.json'|" $(EQUIV_RUN)/job.yaml > $(EQUIV_RUN)/broken.yaml
	cd $(EQUIV_RUN) && { eqcheck --config broken.yaml > broken.out 2>&1 && status=0 || status=$$?; }; \
	  tail -n 1 broken.out; \
	  case " $(strip $(EQUIV_CASE_EXITS)) " in \
	    *" $$status "*) echo "eqcheck-case: $(notdir $(EQUIV_CASE)) failed the check with exit $$status";; \
	    *) echo "eqcheck-case: exit $$status, expected $(strip $(EQUIV_CASE_EXITS))"; exit 1;; \
	  esac

SIGNOFF_STAGES += $(if $(wildcard flow/flow.mk),eqcheck eqcheck-final)

# checks of the placed netlist, which an ECO on the final database does not have
PLACED_CHECKS += eqcheck

clean::
	rm -rf $(EQUIV_DIR) $(BUILD)/eqcheck-final
