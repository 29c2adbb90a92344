# internal bench and faulty RTL in Poppy
# dwb_tb_internal holds the bench and the checks that reach inside the RTL, so it runs on the RTL
# only. It runs every run of design.json, the counter carry run and the runs that sign-off's limit of
# twelve keeps out of design.json, each of which must pass.
BENCH_CASE_DIR := $(BUILD)/bench-cases
BENCH_SOURCES := model/dwb_model_pkg.sv tb/dwb_tb_pkg.sv tb/dwb_tb.sv tb/dwb_tb_internal.sv
BENCH_MEMORIES := sim/fakeram_256x128.v sim/fakeram_256x64.v
BENCH_EXTRA_RUNS := +test=carry +seed=1,+test=backpressure +seed=2
BENCH_RUNS := $(shell python3 -c 'import json, sys; runs = json.load(open("design.json"))["bench"]["plusargs"]; \
  runs += [run for run in sys.argv[1].split(",") if run not in runs]; print(" ".join(run.replace(" ", ",") for run in runs))' '$(BENCH_EXTRA_RUNS)')

# A run that hangs or floods its log is cut off and fails.
POPPY_BENCH := timeout 300 prlimit --fsize=50000000 poppy sim --threads 1 --timescale 1ns/1ps

# Usage: $(call bench_run,LOG,TOP,PLUSARGS,RTL[,BENCH])
# BENCH names a bench other than the one that sign-off runs, which then runs with the packages alone.
define bench_run
[ -n "$(ASAP7_CLOCK_GATE_MODEL)" ] || { echo "bench: no clock gate model in $(ASAP7_CELL_DIR)"; exit 1; }; \
$(POPPY_BENCH) --top $(2) -v $(ASAP7_CLOCK_GATE_MODEL) $(BENCH_MEMORIES) $(addprefix -I ,$(RTL_INCLUDE)) $(4) \
  $(if $(5),$(filter %_pkg.sv,$(BENCH_SOURCES)) $(5),$(BENCH_SOURCES)) $(3) > $(1) 2>&1
endef

.PHONY: bench-internal bench-cases

bench-internal:
	@mkdir -p $(BENCH_CASE_DIR)/internal
	@for run in $(BENCH_RUNS); do \
	  log=$(BENCH_CASE_DIR)/internal/$$(echo $$run | tr -d '+' | tr ',=' '_-').log; \
	  $(call bench_run,$$log,dwb_tb_internal,$$(echo $$run | tr ',' ' '),$(RTL_FILES)) \
	    || { tail -n 20 $$log; echo "bench-internal: $$run failed"; exit 1; }; \
	  grep -q '^BENCH PASS$$' $$log && grep -q '^INTERNAL PASS$$' $$log \
	    || { tail -n 20 $$log; echo "bench-internal: $$run ended without both verdicts"; exit 1; }; \
	  echo "bench-internal: $$(echo $$run | tr "," " "): $$(grep '^internal checks:' $$log)"; \
	done

# faulty RTL: case, bench top, run, and the message that the run must fail with
# A case may name another bench (NAME.bench) and the verdict line of its intact run (NAME.verdict).
# Every case in tests/cases runs, since a patched copy of the project brings cases of its own. The
# variants without an internal check run the bench that sign-off runs.
BENCH_CASES := $(patsubst tests/cases/bench_%.sed,%,$(sort $(wildcard tests/cases/bench_*.sed)))

counter_carry_bit.run := dwb_tb_internal +test=carry +seed=1
counter_carry_bit.fails := descriptor kind 3 data [0-9a-f_]*, expected answer tag [0-9a-f]* counter 2 read at

counter_write_increment.run := dwb_tb +test=counters +seed=1
counter_write_increment.fails := descriptor kind 3 data [0-9a-f_]*, expected answer tag [0-9a-f]* counter 3 read at

staging_release_early.run := dwb_tb_internal +test=errors +seed=1
staging_release_early.fails := slot [0-7] released with [0-9]* staged writes not yet made

buffer_select_held.run := dwb_tb_internal +test=latency +seed=1
buffer_select_held.fails := SRAM g_buf_bank\[[0-3]\]\.u_sram_high read at row [0-9]* with no request

table_select_held.run := dwb_tb_internal +test=latency +seed=1
table_select_held.fails := SRAM g_fp_bank\[[0-7]\]\.u_\(tag\|ref\)_sram read at row [0-9]* with no request

answer_age.run := dwb_tb +test=config +seed=1
answer_age.fails := unexpected descriptor kind

port1_bank_phase.run := dwb_tb +test=staging +seed=1
port1_bank_phase.fails := mirrored streams of blocks of [0-9 ]* beats from phase [0-3]: beat [0-9]* taken at

config_errors_always_counted.run := dwb_tb +test=config +seed=1
config_errors_always_counted.fails := ERROR_COUNT with COUNT_CONFIG_ERRORS at 0: tag [0-9a-f]* answered kind 3 value

config_errors_gate_inverted.run := dwb_tb +test=config +seed=1
config_errors_gate_inverted.fails := ERROR_COUNT with COUNT_CONFIG_ERRORS at 1: tag [0-9a-f]* answered kind 3 value

config_errors_gate_late.run := dwb_tb +test=config +seed=1
config_errors_gate_late.fails := ERROR_COUNT, bad packet of kind [01] right behind the CONTROL write that sets COUNT_CONFIG_ERRORS: tag

count_config_errors_not_read.run := dwb_tb +test=config +seed=1
count_config_errors_not_read.fails := CONTROL read after a write of 00000003: tag [0-9a-f]* answered kind 3 value 00000001,

count_config_errors_read_swapped.run := dwb_tb +test=config +seed=1
count_config_errors_read_swapped.fails := CONTROL read after a write of 00000001: tag [0-9a-f]* answered kind 3 value 00000002,

count_config_errors_wrong_bit.run := dwb_tb +test=config +seed=1
count_config_errors_wrong_bit.fails := CONTROL written 00000002: tag [0-9a-f]* answered kind 3 value 00000000,

count_config_errors_reset_one.run := dwb_tb +test=config +seed=1
count_config_errors_reset_one.fails := CONTROL after a reset: tag [0-9a-f]* answered kind 3 value 00000002,

count_config_errors_not_written.run := dwb_tb +test=config +seed=1
count_config_errors_not_written.fails := ERROR_COUNT with COUNT_CONFIG_ERRORS at 1: tag [0-9a-f]* answered kind 3 value

control_enable_from_bit1.run := dwb_tb +test=config +seed=1
control_enable_from_bit1.fails := unexpected descriptor kind 4 data [0-9a-f]*_00000002;

# Each case is applied to a copy of the RTL and must change it. The run must fail with the case's
# message, and the same run of the intact RTL must pass, so that a bench that fails everything
# catches nothing.
BENCH_CASE_TARGETS := $(addprefix bench-case-,$(BENCH_CASES))
.PHONY: $(BENCH_CASE_TARGETS)

bench-cases: $(BENCH_CASE_TARGETS)

$(BENCH_CASE_TARGETS): bench-case-%:
	@[ -f tests/cases/bench_$*.sed ] || { echo "bench-case-$*: tests/cases/bench_$*.sed is missing"; exit 1; }
	@[ -n "$($*.run)" ] && [ -n "$($*.fails)" ] || { echo "bench-case-$*: no run or message is given"; exit 1; }
	@rm -rf $(BENCH_CASE_DIR)/$*
	@mkdir -p $(BENCH_CASE_DIR)/$*/rtl
	@changed=0; \
	for file in $(RTL_FILES); do \
	  sed -f tests/cases/bench_$*.sed $$file > $(BENCH_CASE_DIR)/$*/$$file || exit 1; \
	  cmp -s $$file $(BENCH_CASE_DIR)/$*/$$file || changed=$$((changed + 1)); \
	done; \
	[ $$changed -gt 0 ] || { echo "tests/cases/bench_$*.sed: changes no RTL file"; exit 1; }
	@$(call bench_run,$(BENCH_CASE_DIR)/$*/intact.log,$($*.run),$(RTL_FILES),,$($*.bench)) \
	  || { tail -n 20 $(BENCH_CASE_DIR)/$*/intact.log; echo "bench-case-$*: the intact RTL fails $($*.run)"; exit 1; }
	@grep -q '^$(or $($*.verdict),BENCH PASS)$$' $(BENCH_CASE_DIR)/$*/intact.log \
	  || { tail -n 20 $(BENCH_CASE_DIR)/$*/intact.log; echo "bench-case-$*: the intact run ended without a verdict"; exit 1; }
	@if $(call bench_run,$(BENCH_CASE_DIR)/$*/case.log,$($*.run),$(addprefix $(BENCH_CASE_DIR)/$*/,$(RTL_FILES)),,$($*.bench)); then \
	  echo "tests/cases/bench_$*.sed: passed $($*.run), but must fail"; exit 1; \
	fi
	@grep -q '^ERROR cycle [0-9]*: $($*.fails)' $(BENCH_CASE_DIR)/$*/case.log \
	  || { tail -n 20 $(BENCH_CASE_DIR)/$*/case.log; echo "tests/cases/bench_$*.sed: failed for another reason"; exit 1; }
	@echo "tests/cases/bench_$*.sed: fails as it must ($$(grep -m 1 '^ERROR cycle [0-9]*: $($*.fails)' $(BENCH_CASE_DIR)/$*/case.log | cut -c 1-200))"

SIGNOFF_STAGES += bench-internal bench-cases

clean::
	rm -rf $(BENCH_CASE_DIR)

# interface cases in Poppy
# One run is one case of the interface bench. A run that hangs or floods its log is cut off, and
# ends without its verdict line.
INTERFACE_TIMEOUT ?= 60
INTERFACE_SIMULATOR = timeout $(INTERFACE_TIMEOUT) prlimit --fsize=20000000 poppy sim --threads 1 --timescale 1ns/1ps

# Usage: $(call interface_run,LOG,CASE,SOURCES)
define interface_run
[ -n "$(ASAP7_CLOCK_GATE_MODEL)" ] || { echo "interface: no clock gate model in $(ASAP7_CELL_DIR)"; exit 1; }; \
$(INTERFACE_SIMULATOR) --top dwb_interface_tb -v $(ASAP7_CLOCK_GATE_MODEL) $(BENCH_MEMORIES) $(3) +case=$(2) > $(1) 2>&1
endef
