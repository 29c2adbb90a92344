SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

BUILD := build
SIGNOFF_CONFIG := signoff/dwb.toml

# rtl sources
# design.json lists the files in compile order; before it exists every file in rtl/ is read.
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDE := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
else
RTL_FILES := $(sort $(wildcard rtl/*.sv))
RTL_INCLUDE :=
endif

# clock period of a grade, in ps
# Empty for the 1.0 GHz grade of releases 1.0 and 1.1, whose functional SDC then takes 1000. A grade's
# build sets it on make's command line; it then goes to synthesis, layout and the checks through the
# environment and into the stamps of the stages, so a build folder never mixes two periods.
ifeq ($(origin PERIOD_PS),command line)
export PERIOD_PS
else
PERIOD_PS :=
unexport PERIOD_PS
endif
GRADE_SETTINGS := $(if $(PERIOD_PS),period $(PERIOD_PS) ps)

# constraints
FUNC_SDC := constraints/dwb_func.sdc
SHIFT_SDC := constraints/dwb_shift.sdc
SHARED_SDC := constraints/dwb_interfaces.sdc

# placed design, unless the flow names its own
PLACED_NETLIST ?= $(BUILD)/flow/3_place.v
PLACED_DEF ?= $(BUILD)/flow/3_place.def

# final layout, which the own checks read
# An ECO names its own layout's files here, so that the same rules check both layouts.
FINAL_DEF ?= $(FLOW_RESULTS)/6_final.def
FINAL_SPEF ?= $(FLOW_RESULTS)/6_final.spef
FINAL_NETLIST ?= $(FLOW_RESULTS)/6_final.v
FINAL_GDS ?= $(FLOW_RESULTS)/6_final.gds

# content stamps
# A stage depends on a stamp that holds the sha256 of its inputs and of its settings. The stamp is
# replaced only when that text changes, so a stage reruns when its inputs change in content, never
# for a new date alone. Usage: $(call refresh_stamp,FILES,SETTINGS)
# The new text is written under the shell's process number, so that two makes that refresh one stamp
# at once, as make signoff's groups can, never share a file.
define refresh_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(strip $(2))'; } > $@.new.$$$$; \
if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk
-include flow/flow.mk
include tools/ci.mk
include tools/sim.mk
include tools/bench.mk
include scan.mk
include bank.mk
include paths.mk
include leakage.mk
include slew.mk
include hold.mk
include power.mk
include handoff.mk
include eco.mk
include grade.mk
include spare.mk
include spares.mk
include metal1.mk
include interface.mk
include recovery.mk
include rev2.mk
include rev3.mk
include rev4.mk

# placed design checks
# The flow's form of the functional constraints and sign-off's form of both modes are read on the
# placed design.
CONSTRAINT_CHECK = mkdir -p $(BUILD)/constraints; CHECK_DESIGN=$(1) CHECK_SDC=$(2) CHECK_TIMING=$(3) \
  openroad -no_init -exit constraints/check_placed.tcl > $(BUILD)/constraints/$(4).log 2>&1 \
  || { grep -v '^\[INFO' $(BUILD)/constraints/$(4).log | tail -n 30; exit 1; }; \
  tail -n 1 $(BUILD)/constraints/$(4).log

.PHONY: check-placed check-placed-cases check-constraint-cases
check-placed: $(PLACED_DEF)
	unset SIGNOFF_MODE; $(call CONSTRAINT_CHECK,$<,$(FUNC_SDC),1,func_flow)
	export SIGNOFF_MODE=func; $(call CONSTRAINT_CHECK,$<,$(FUNC_SDC),1,func)
	export SIGNOFF_MODE=shift; $(call CONSTRAINT_CHECK,$<,$(SHIFT_SDC),1,shift)

# Each case must fail the check.
check-placed-cases: $(PLACED_DEF)
	export CHECK_CASE=tests/cases/placement_loose_macro.tcl; \
	if ( unset SIGNOFF_MODE; $(call CONSTRAINT_CHECK,$<,$(FUNC_SDC),0,placement_loose_macro) ) > /dev/null; then \
	  echo "$$CHECK_CASE: passed the check, but must fail"; exit 1; \
	fi; \
	grep -q '^FAIL illegal macros' $(BUILD)/constraints/placement_loose_macro.log; \
	grep -q '^FAIL unconnected supplies' $(BUILD)/constraints/placement_loose_macro.log; \
	echo "$$CHECK_CASE: fails on the loose macro and its open supply, as it must"

check-constraint-cases: $(SYNTH_NETLIST)
	for case in tests/cases/constraints_*.sdc; do \
	  name=$$(basename $$case .sdc); \
	  if ( unset SIGNOFF_MODE; $(call CONSTRAINT_CHECK,$<,$$case,1,$$name) ) > /dev/null; then \
	    echo "$$case: passed the check, but must fail"; exit 1; \
	  fi; \
	  echo "$$case: fails as it must ($$(grep '^FAIL' $(BUILD)/constraints/$$name.log | head -n 1))"; \
	done

.PHONY: model bench signoff signoff-dwb signoff-dwb-eco1 signoff-dwb-1100mhz signoff-dwb-1100mhz-spare signoff-dwb-1100mhz-metal1 signoff-dwb-1100mhz-rev2 signoff-dwb-1100mhz-rev3 signoff-dwb-1100mhz-rev4 clean

model:
	@if [ -f model/Makefile ]; then $(MAKE) -C model; \
	elif [ -f model/murphi/Makefile ]; then $(MAKE) -C model/murphi; \
	else echo "model: no Makefile in model/ or model/murphi/"; exit 1; fi

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

# Builds release 1.0's layout, then runs the own checks in three lanes side by side: release 1.0's
# with those of release 1.3's spare base, those of release 1.2's grade, and those of release 1.4's
# second base with those of release 1.6 and its interface cases. Each configuration's sign-off starts
# once its own checks have passed, on six threads. One runs at a time until the first lane ends, and
# two after that while the machine has SIGNOFF_SLOT_GB of memory free: a sign-off holds 15 to 20 GB
# at its peak, and three at once ran out of the machine's 47 GB. SIGNOFF_FLAGS goes to all five,
# unless SIGNOFF_FLAGS_DWB, _GRADE, _SPARE, _REV2 or _REV4 names one's own, and --record renews
# runs/signoff.csv, one run after another. signoff-NAME runs one alone.
# Release 1.1's ECO, release 1.3's metal fix and release 1.5's layout are left out, since release 1.6
# is laid out anew and needs none of them; signoff-dwb-eco1, signoff-dwb-1100mhz-metal1 and
# signoff-dwb-1100mhz-rev3 still run them by hand.
FLOW_LAST ?= $(if $(wildcard flow/flow.mk),place)
RELEASE_STAGES = synth $(FLOW_LAST) $(SIGNOFF_STAGES)
SIGNOFF_JOBS ?= 6
SIGNOFF_SLOT_GB ?= 24
SIGNOFF_FLAGS ?=
SIGNOFF_FLAGS_DWB ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_GRADE ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_SPARE ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_REV2 ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_REV3 ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_REV4 ?= $(SIGNOFF_FLAGS)
SIGNOFF_CONFIGS = $(SIGNOFF_CONFIG) $(GRADE_SIGNOFF_CONFIG) $(SPARE_SIGNOFF_CONFIG) $(REV2_SIGNOFF_CONFIG) $(REV4_SIGNOFF_CONFIG)
SIGNOFF_CHECKS_DWB ?= $(RELEASE_STAGES)
SIGNOFF_CHECKS_GRADE ?= grade-checks
SIGNOFF_CHECKS_SPARE ?= spare-checks
SIGNOFF_CHECKS_REV2 ?= rev2-checks
SIGNOFF_CHECKS_REV4 ?= rev4-checks interface-cases interface-cases-case

# Usage: $(call signoff_run,CONFIG,FLAGS)
signoff_run = ( signoff run $(1) -j $(SIGNOFF_JOBS) $(2) 2>&1 \
  | tee $(BUILD)/signoff-$(basename $(notdir $(1))).log | sed -u 's/^/$(basename $(notdir $(1))): /' )

# A sign-off takes slot 1, or slot 2 once a lane has ended and enough memory is free, and holds its
# lock until it ends. Each run leaves its exit status beside its log, and a lane's make its output in
# one piece.
signoff: synth $(FLOW_LAST)
	@$(MAKE) --no-print-directory $(FLOW_RESULTS)/6_final.def
	@rm -f $(BUILD)/signoff-*.status $(BUILD)/signoff-*.checked; \
	slot() { \
	  while true; do \
	    for number in 1 2; do \
	      if [ $$number -eq 2 ]; then \
	        ls $(BUILD)/signoff-*.checked > /dev/null 2>&1 || continue; \
	        [ $$(awk '/^MemAvailable/ { print int($$2 / 1048576) }' /proc/meminfo) -ge $(SIGNOFF_SLOT_GB) ] || continue; \
	      fi; \
	      exec {lock}> $(BUILD)/signoff-slot-$$number.lock; \
	      if flock -n $$lock; then return 0; fi; \
	      exec {lock}>&-; \
	    done; \
	    sleep 10; \
	  done; \
	}; \
	start_signoff() { \
	  local name=$$(basename $$1 .toml); \
	  ( slot; \
	    if [[ " $$2 " == *" --record "* ]]; then exec {record}> $(BUILD)/signoff-record.lock; flock $$record; fi; \
	    echo "signoff: $$name starts at $$(date +%H:%M)"; \
	    signoff run $$1 -j $(SIGNOFF_JOBS) $$2 2>&1 | tee $(BUILD)/signoff-$$name.log | sed -u "s/^/$$name: /" \
	      && status=0 || status=$$?; \
	    echo $$status > $(BUILD)/signoff-$$name.status ) & \
	}; \
	checks() { \
	  local name=$$1; shift; \
	  $(MAKE) --no-print-directory "$$@" > $(BUILD)/signoff-checks-$$name.log 2>&1 && status=0 || status=$$?; \
	  { flock 9; echo "signoff: own checks $$*"; cat $(BUILD)/signoff-checks-$$name.log; \
	    echo "signoff: own checks $$name exit $$status at $$(date +%H:%M)"; } 9> $(BUILD)/signoff-print.lock; \
	  return $$status; \
	}; \
	( if checks dwb $(SIGNOFF_CHECKS_DWB); then start_signoff $(SIGNOFF_CONFIG) "$(SIGNOFF_FLAGS_DWB)"; fi; \
	  if checks spare $(SIGNOFF_CHECKS_SPARE); then start_signoff $(SPARE_SIGNOFF_CONFIG) "$(SIGNOFF_FLAGS_SPARE)"; fi; \
	  touch $(BUILD)/signoff-release.checked; wait ) & first=$$!; \
	( if checks grade $(SIGNOFF_CHECKS_GRADE); then start_signoff $(GRADE_SIGNOFF_CONFIG) "$(SIGNOFF_FLAGS_GRADE)"; fi; \
	  touch $(BUILD)/signoff-grade.checked; wait ) & second=$$!; \
	( if checks rev2 $(SIGNOFF_CHECKS_REV2); then start_signoff $(REV2_SIGNOFF_CONFIG) "$(SIGNOFF_FLAGS_REV2)"; fi; \
	  if checks rev4 $(SIGNOFF_CHECKS_REV4); then start_signoff $(REV4_SIGNOFF_CONFIG) "$(SIGNOFF_FLAGS_REV4)"; fi; \
	  touch $(BUILD)/signoff-rev2.checked; wait ) & third=$$!; \
	wait $$first $$second $$third || true; \
	failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  status=$$(cat $(BUILD)/signoff-$$(basename $$config .toml).status 2>/dev/null || echo "without a run"); \
	  echo "signoff: $$config exit $$status"; \
	  [ "$$status" = 0 ] || failed=1; \
	done; \
	exit $$failed

signoff-dwb: $(RELEASE_STAGES)
	@$(call signoff_run,$(SIGNOFF_CONFIG),$(SIGNOFF_FLAGS_DWB))

signoff-dwb-eco1: eco-checks
	@$(call signoff_run,$(ECO_SIGNOFF_CONFIG),$(SIGNOFF_FLAGS))

signoff-dwb-1100mhz: grade-checks
	@$(call signoff_run,$(GRADE_SIGNOFF_CONFIG),$(SIGNOFF_FLAGS_GRADE))

signoff-dwb-1100mhz-spare: spare-checks
	@$(call signoff_run,$(SPARE_SIGNOFF_CONFIG),$(SIGNOFF_FLAGS_SPARE))

signoff-dwb-1100mhz-metal1: metal1-checks
	@$(call signoff_run,$(FIX_SIGNOFF_CONFIG),$(SIGNOFF_FLAGS))

signoff-dwb-1100mhz-rev2: rev2-checks
	@$(call signoff_run,$(REV2_SIGNOFF_CONFIG),$(SIGNOFF_FLAGS_REV2))

signoff-dwb-1100mhz-rev3: rev3-checks
	@$(call signoff_run,$(REV3_SIGNOFF_CONFIG),$(SIGNOFF_FLAGS_REV3))

signoff-dwb-1100mhz-rev4: rev4-checks interface-cases interface-cases-case
	@$(call signoff_run,$(REV4_SIGNOFF_CONFIG),$(SIGNOFF_FLAGS_REV4))

clean::
	rm -rf $(BUILD)/synth $(BUILD)/signoff $(BUILD)/signoff-bench $(BUILD)/signoff-ci $(BUILD)/signoff-early $(BUILD)/constraints \
	  $(BUILD)/signoff-*.log

# The README's picture is made from the picture of the latest release's routed layout, release 1.6's,
# and committed.
doc/layout.png: rev4-layout
	convert $(REV4_RESULTS)/6_final.png -resize 720x -colors 64 $@
