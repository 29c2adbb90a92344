# ECO of release 1.1 on release 1.0's final database
# Every RTL, model and test change of the ECO is one patch, applied to a copy of the project. The copy
# is synthesized by its own rules and runs the project's own checks on the ECO layout.
ECO_PATCH ?= eco/counters.patch
ECO_DIR := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_BUILD := $(ECO_DIR)/build
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SYNTH_NETLIST := $(ECO_BUILD)/synth/dwb.synth.v
ECO_SIGNOFF_CONFIG := signoff/dwb_eco1.toml
ECO_BENCH := $(BUILD)/signoff-eco-bench

# make in the patched copy, with its results under build/eco/build
# FLOW_RESULTS is pinned there too, so that no stage of release 1.0 can be built from the copy.
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SOURCE) BUILD=$(abspath $(ECO_BUILD)) FLOW_RESULTS=$(abspath $(ECO_BUILD))/flow

.PHONY: eco-source eco-synth eco-layout eco-checks

# patched copy
# The copy holds the files that git tracks or would track, and is refreshed whenever one of them or
# the patch changes in content. Files whose content stays the same keep their dates in the copy, so
# the date rules of the checks there do not run again.
ECO_PROJECT_FILES = $(wildcard $(shell git ls-files --cached --others --exclude-standard))

eco-source: $(ECO_DIR)/patch.log

$(ECO_DIR)/source.sha256: FORCE
	@[ -f $(ECO_PATCH) ] || { echo "eco-source: $(ECO_PATCH) is missing"; exit 1; }
	@[ -n "$(strip $(ECO_PROJECT_FILES))" ] || { echo "eco-source: git lists no project files"; exit 1; }
	$(call refresh_stamp,$(ECO_PATCH) $(ECO_PROJECT_FILES),)

# A hunk that fails, needs an offset or fuzz, or is taken as reversed fails the copy.
$(ECO_DIR)/patch.log: $(ECO_DIR)/source.sha256
	rm -rf $@ $(ECO_DIR)/stage
	mkdir -p $(ECO_DIR)/stage $(ECO_SOURCE)
	@echo "eco-source: $(words $(ECO_PROJECT_FILES)) files, patched by $(ECO_PATCH)"
	@tar -cf - $(ECO_PROJECT_FILES) | tar -xf - -C $(ECO_DIR)/stage
	patch -p1 -F 0 -f --no-backup-if-mismatch --reject-file=- -d $(ECO_DIR)/stage < $(ECO_PATCH) > $@.new 2>&1 \
	  || { cat $@.new; echo "eco-source: $(ECO_PATCH) does not apply"; exit 1; }
	if grep '^Hunk \|FAILED\|ignored\|[Rr]eversed\|garbage' $@.new; then echo "eco-source: $(ECO_PATCH) does not apply cleanly"; exit 1; fi
	rsync -rlpc --delete $(ECO_DIR)/stage/ $(ECO_SOURCE)/
	rm -rf $(ECO_DIR)/stage
	python3 scripts/design_copy.py $(ECO_SOURCE)/design.json --folder $(ECO_SOURCE) --output $(ECO_DESIGN)
	mv $@.new $@
	grep '^patching file' $@

# synthesis of the patched RTL
eco-synth: $(ECO_DIR)/patch.log
	$(ECO_MAKE) synth

# ECO layout
# The layout script starts from release 1.0's final database and writes the ECO's files under a name
# of their own, so that no stage of the flow can take them for its own results.
ECO_SCRIPT := eco/layout.tcl
ECO_SCRIPT_FILES = $(sort $(ECO_SCRIPT) $(wildcard eco/*.tcl eco/*.py tools/eco_steps.tcl))
ECO_START := $(FLOW_RESULTS)/6_final.odb
ECO_RESULTS := $(ECO_DIR)/layout
ECO_REPORTS := $(ECO_RESULTS)/reports
ECO_LAYOUT := $(addprefix $(ECO_RESULTS)/dwb_eco1.,odb def v spef)

# the ECO layout's files, which the checks and the sign-off read
ECO_FINAL_DEF ?= $(ECO_RESULTS)/dwb_eco1.def
ECO_FINAL_SPEF ?= $(ECO_FINAL_DEF:.def=.spef)
ECO_FINAL_NETLIST ?= $(ECO_FINAL_DEF:.def=.v)
ECO_FINAL_GDS ?= $(ECO_FINAL_DEF:.def=.gds)
ECO_FINAL_PICTURE ?= $(ECO_FINAL_DEF:.def=.png)

$(ECO_RESULTS)/layout.sha256: FORCE $(ECO_START) eco-synth
	@[ -f $(ECO_SCRIPT) ] || { echo "eco-layout: $(ECO_SCRIPT) is missing"; exit 1; }
	$(call refresh_stamp,$(ECO_SCRIPT_FILES) $(FLOW_COMMON) $(ECO_START) $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(FLOW_SDC_FILES),$(PNR_RUN) $(PNR_VERSION))

$(ECO_LAYOUT) &: $(ECO_RESULTS)/layout.sha256
	mkdir -p $(ECO_REPORTS)
	rm -f $(ECO_LAYOUT)
	start=$$(date +%s); \
	env -u SIGNOFF_MODE PLATFORM_DIR=$(PLATFORM_DIR) START_ODB=$(ECO_START) ECO_NETLIST=$(ECO_SYNTH_NETLIST) \
	  OLD_NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) \
	  $(PNR_RUN) $(ECO_SCRIPT) > $(ECO_RESULTS)/eco.log 2>&1 \
	  || { grep -v '^\[INFO' $(ECO_RESULTS)/eco.log | tail -n 30; exit 1; }; \
	echo "eco layout: $$(( $$(date +%s) - start )) s"
	for file in $(ECO_LAYOUT); do [ -s $$file ] || { echo "eco-layout: $(ECO_SCRIPT) wrote no $$file"; exit 1; }; done

$(ECO_FINAL_DEF:.def=_gds.sha256): FORCE $(ECO_FINAL_DEF)
	$(call refresh_stamp,$(ECO_FINAL_DEF) scripts/gds_merge.py $(FLOW_LEFS) $(FLOW_CELL_GDS),$(GDS_VERSION))

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF:.def=_gds.sha256)
	$(call merge_gds,$(ECO_FINAL_DEF),$@)

$(ECO_FINAL_PICTURE): $(ECO_FINAL_DEF) scripts/picture.tcl
	$(call final_picture,$<,$@)

eco-layout: $(ECO_FINAL_DEF) $(ECO_FINAL_SPEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_GDS) $(ECO_FINAL_PICTURE)

# own checks on the ECO
# Release 1.0's checks run in the patched copy on the ECO layout, less the equivalence of the placed
# netlist, which the ECO does not have. The hold report reads release 1.0's flow for the cells of its
# stages and both synthesized netlists for the cells' origin, and the bank report the ECO's bench.
ECO_CHECKS = $(filter-out $(PLACED_CHECKS),$(SIGNOFF_STAGES))
ECO_CHECK_FILES = FINAL_DEF=$(abspath $(ECO_FINAL_DEF)) FINAL_SPEF=$(abspath $(ECO_FINAL_SPEF)) \
  FINAL_NETLIST=$(abspath $(ECO_FINAL_NETLIST)) FINAL_GDS=$(abspath $(ECO_FINAL_GDS)) \
  HOLD_FLOW=$(abspath $(FLOW_RESULTS)) HOLD_DEF=$(abspath $(ECO_FINAL_DEF)) HOLD_SPEF=$(abspath $(ECO_FINAL_SPEF)) \
  'HOLD_NETLIST=$(abspath $(SYNTH_NETLIST)) $(abspath $(ECO_SYNTH_NETLIST))' \
  BANK_BENCH=$(abspath $(ECO_BENCH))

$(ECO_BENCH)/report.json: $(ECO_DIR)/patch.log $(ECO_SIGNOFF_CONFIG)
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(ECO_BENCH)

eco-checks: eco-synth eco-layout $(ECO_BENCH)/report.json
	$(ECO_MAKE) $(ECO_CHECK_FILES) $(ECO_CHECKS)

# hand-off views of release 1.1, written from the ECO layout and read back in the patched copy
.PHONY: eco-handoff
eco-handoff: eco-layout
	$(ECO_MAKE) $(ECO_CHECK_FILES) handoff handoff-check handoff-check-case

clean::
	rm -rf $(ECO_DIR) $(ECO_BENCH)
