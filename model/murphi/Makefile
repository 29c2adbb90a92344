# protocol models of the fingerprint table (rumur), run outside CI

BUILD ?= ../../build/murphi
CASES ?= ../../tests/cases/murphi
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

MODELS := fp_messages fp_bank
VARIANTS := $(basename $(notdir $(wildcard $(CASES)/*.const)))

.PHONY: all model cases clean
all: model cases

model: $(MODELS:%=$(BUILD)/%.log)

cases: $(VARIANTS:%=$(BUILD)/case_%.log)

.SECONDARY:

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/case_%.c: $(BUILD)/case_%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a model passes only with "No error found" inside the time limit
$(BUILD)/%.log: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $@.part 2>&1 || { tail -40 $@.part; exit 1; }
	grep -q "No error found" $@.part
	mv $@.part $@
	grep -A2 "State Space Explored" $@ | tail -1

# a case names the model in its file name and replaces constants of it; it must fail
$(BUILD)/case_%.m: $(CASES)/%.const | $(BUILD)
	cp $(firstword $(subst ., ,$*)).m $@
	while read -r name value; do \
	  grep -q "^  $$name: " $@ || { echo "$<: no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $@; \
	done < $<

$(BUILD)/case_%.log: $(BUILD)/case_%
	timeout $(TIME_LIMIT) $< > $@.part 2>&1; test $$? -eq 1 || { echo "$*: expected a counterexample"; exit 1; }
	grep -q "error(s) found" $@.part
	mv $@.part $@
	grep -E "failed|Assertion" $@ | head -1

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
