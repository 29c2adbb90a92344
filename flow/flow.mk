# layout stages
# The router's command comes from the tools' make include. Until that names one, the stages run in
# OpenROAD, whose commands the scripts keep to.
PNR_RUN ?= openroad -exit
PICTURE_RUN ?= openroad -no_init -exit

PLATFORM_DIR := $(realpath $(FLOW_HOME))/platforms/asap7
FLOW_RESULTS ?= $(BUILD)/flow
FLOW_REPORTS := $(FLOW_RESULTS)/reports
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= $(FUNC_SDC)
FLOW_SDC_FILES := $(FLOW_SDC) constraints/dwb_interfaces.sdc
FLOW_COMMON := flow/load.tcl flow/settings.tcl
FLOW_STEPS := tools/layout_steps.tcl

# A base for metal-only fixes names its spare-cell script on make's command line, and a base laid
# out for power and area its recovery settings, which add the hold trim stage.
SPARE_SCRIPT ?=
RECOVERY ?=
FLOW_ENV = env -u SIGNOFF_MODE -u SPARE_SCRIPT -u RECOVERY -u CLOCK_LEAF_SLEW_PS PLATFORM_DIR=$(PLATFORM_DIR) \
  NETLIST=$(FLOW_NETLIST) SDC=$(FLOW_SDC) RESULTS=$(FLOW_RESULTS) REPORTS=$(FLOW_REPORTS) \
  $(if $(SPARE_SCRIPT),SPARE_SCRIPT=$(SPARE_SCRIPT)) $(if $(RECOVERY),RECOVERY=$(RECOVERY)) \
  $(if $(CLOCK_LEAF_SLEW_PS),CLOCK_LEAF_SLEW_PS=$(CLOCK_LEAF_SLEW_PS))
RECOVERY_INPUTS := $(if $(RECOVERY),$(RECOVERY) flow/port_clock.tcl flow/hold_trim.tcl)
FLOW_ROUTED := $(FLOW_RESULTS)/$(if $(RECOVERY),5_trim,5_route).odb
FLOW_STAGE = mkdir -p $(FLOW_REPORTS); start=$$(date +%s); \
  $(FLOW_ENV) $(PNR_RUN) flow/$(1).tcl > $(FLOW_RESULTS)/$(2).log 2>&1 \
  || { grep -v '^\[INFO' $(FLOW_RESULTS)/$(2).log | tail -n 30; exit 1; }; \
  echo "$(2): $$(( $$(date +%s) - start )) s"

.PHONY: floorplan power place cts route final flow-picture
floorplan: $(FLOW_RESULTS)/1_floorplan.def
power: $(FLOW_RESULTS)/2_power.def
place: $(FLOW_RESULTS)/3_place.def
cts: $(FLOW_RESULTS)/4_cts.def
route: $(FLOW_RESULTS)/5_route.def
final: $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.png
FLOW_LAST ?= final

$(FLOW_RESULTS)/1_floorplan.sha256: FORCE $(FLOW_NETLIST)
	$(call refresh_stamp,$(FLOW_NETLIST) $(FLOW_SDC_FILES) $(FLOW_COMMON) flow/floorplan.tcl flow/pin_order.txt flow/scan_replace.tcl,$(PNR_RUN) $(PNR_VERSION) $(GRADE_SETTINGS))

$(FLOW_RESULTS)/1_floorplan.odb $(FLOW_RESULTS)/1_floorplan.def &: $(FLOW_RESULTS)/1_floorplan.sha256
	$(call FLOW_STAGE,floorplan,1_floorplan)
	grep -h '^outline\|^west strip\|^core \|^taps placed\|^pins placed\|^scan replacement\|^logic cell area' $(FLOW_RESULTS)/1_floorplan.log

$(FLOW_RESULTS)/2_power.sha256: FORCE $(FLOW_RESULTS)/1_floorplan.odb
	$(call refresh_stamp,$(FLOW_RESULTS)/1_floorplan.odb $(FLOW_COMMON) flow/power.tcl,$(PNR_RUN) $(PNR_VERSION) $(GRADE_SETTINGS))

$(FLOW_RESULTS)/2_power.odb $(FLOW_RESULTS)/2_power.def &: $(FLOW_RESULTS)/2_power.sha256
	$(call FLOW_STAGE,power,2_power)
	grep -h 'PSM-0040\|PSM-00' $(FLOW_RESULTS)/2_power.log

$(FLOW_RESULTS)/3_place.sha256: FORCE $(FLOW_RESULTS)/2_power.odb
	$(call refresh_stamp,$(FLOW_RESULTS)/2_power.odb $(FLOW_SDC_FILES) $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl $(SPARE_SCRIPT) $(RECOVERY_INPUTS),$(PNR_RUN) $(PNR_VERSION) $(GRADE_SETTINGS) $(if $(SPARE_SCRIPT),spares $(SPARE_SCRIPT)) $(if $(RECOVERY),recovery $(RECOVERY)))

$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/3_place.v &: $(FLOW_RESULTS)/3_place.sha256
	$(call FLOW_STAGE,place,3_place)
	grep -h '^scan enable\|^worst slack\|^tns\|^Net  \|^Worstcase IR\|^Percentage\|GRT-9011\|GRT-9038' $(FLOW_RESULTS)/3_place.log $(FLOW_REPORTS)/3_place_slack.rpt

FLOW_REPORTING := scripts/clock_report.tcl scripts/timing_report.tcl

$(FLOW_RESULTS)/4_cts.sha256: FORCE $(FLOW_RESULTS)/3_place.odb
	$(call refresh_stamp,$(FLOW_RESULTS)/3_place.odb $(FLOW_SDC_FILES) $(FLOW_COMMON) $(FLOW_STEPS) $(FLOW_REPORTING) flow/cts.tcl flow/scan_reorder.tcl flow/sram_clock.tcl $(RECOVERY_INPUTS),$(PNR_RUN) $(PNR_VERSION) $(GRADE_SETTINGS) $(if $(RECOVERY),recovery $(RECOVERY)) $(if $(CLOCK_LEAF_SLEW_PS),leaf slew $(CLOCK_LEAF_SLEW_PS) ps))

$(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.def &: $(FLOW_RESULTS)/4_cts.sha256
	$(call FLOW_STAGE,cts,4_cts)
	grep -h '^scan chains' $(FLOW_RESULTS)/4_cts.log
	grep -h '^corner\|insertion delay\|gated flops\|on port paths' $(FLOW_REPORTS)/4_cts_clock.rpt
	head -n 1 $(FLOW_REPORTS)/4_cts_hold_cells.rpt
	cat $(FLOW_REPORTS)/4_cts_timing.rpt

$(FLOW_RESULTS)/5_route.sha256: FORCE $(FLOW_RESULTS)/4_cts.odb
	$(call refresh_stamp,$(FLOW_RESULTS)/4_cts.odb $(FLOW_SDC_FILES) $(FLOW_COMMON) $(FLOW_STEPS) $(FLOW_REPORTING) flow/route.tcl flow/notch.tcl $(RECOVERY),$(PNR_RUN) $(PNR_VERSION) $(GRADE_SETTINGS))

$(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.def &: $(FLOW_RESULTS)/5_route.sha256
	$(call FLOW_STAGE,route,5_route)
	grep -h '^notch covered\|^notch pins\|DRT-9903' $(FLOW_RESULTS)/5_route.log
	head -n 1 $(FLOW_REPORTS)/5_route_added_cells.rpt
	grep -h '^corner\|insertion delay\|on port paths' $(FLOW_REPORTS)/5_route_clock.rpt
	cat $(FLOW_REPORTS)/5_route_timing.rpt

# hold cells that the extracted timing does not need leave the routed layout
$(FLOW_RESULTS)/5_trim.sha256: FORCE $(FLOW_RESULTS)/5_route.odb
	$(call refresh_stamp,$(FLOW_RESULTS)/5_route.odb $(FLOW_SDC_FILES) $(FLOW_COMMON) $(FLOW_STEPS) $(FLOW_REPORTING) flow/hold_trim.tcl flow/notch.tcl $(RECOVERY),$(PNR_RUN) $(PNR_VERSION) $(GRADE_SETTINGS))

$(FLOW_RESULTS)/5_trim.odb $(FLOW_RESULTS)/5_trim.def &: $(FLOW_RESULTS)/5_trim.sha256
	$(call FLOW_STAGE,hold_trim,5_trim)
	grep -h '^hold trim\|DRT-9903' $(FLOW_RESULTS)/5_trim.log
	head -n 1 $(FLOW_REPORTS)/5_trim_added_cells.rpt
	grep -h '^corner\|insertion delay\|on port paths' $(FLOW_REPORTS)/5_trim_clock.rpt
	cat $(FLOW_REPORTS)/5_trim_timing.rpt

$(FLOW_RESULTS)/6_final.sha256: FORCE $(FLOW_ROUTED)
	$(call refresh_stamp,$(FLOW_ROUTED) $(FLOW_SDC_FILES) $(FLOW_COMMON) $(FLOW_STEPS) $(FLOW_REPORTING) flow/final.tcl flow/notch.tcl,$(PNR_RUN) $(PNR_VERSION) $(GRADE_SETTINGS))

$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v &: $(FLOW_RESULTS)/6_final.sha256
	$(call FLOW_STAGE,final,6_final)
	grep -h 'DRT-9903' $(FLOW_RESULTS)/6_final.log
	grep -h '^corner\|insertion delay\|on port paths' $(FLOW_REPORTS)/6_final_clock.rpt
	cat $(FLOW_REPORTS)/6_final_timing.rpt

# merged layout, with the cells as instances of the platform's cell layouts
GDS_RUN ?= klayout -zz
GDS_VERSION := $(shell klayout -v 2>/dev/null)
FLOW_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
FLOW_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_RESULTS)/6_final_gds.sha256: FORCE $(FLOW_RESULTS)/6_final.def
	$(call refresh_stamp,$(FLOW_RESULTS)/6_final.def scripts/gds_merge.py $(FLOW_LEFS) $(FLOW_CELL_GDS),$(GDS_VERSION))

# Usage: $(call merge_gds,DEF,GDS)
define merge_gds
$(GDS_RUN) -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(FLOW_LEFS)" -rd cells="$(FLOW_CELL_GDS)" \
  -rd design=$(1) -rd out=$(2) -r scripts/gds_merge.py > $(2:.gds=_gds.log) 2>&1 \
  || { tail -n 20 $(2:.gds=_gds.log); exit 1; }
grep -h '^no layout\|^wrote' $(2:.gds=_gds.log)
endef

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final_gds.sha256
	$(call merge_gds,$(FLOW_RESULTS)/6_final.def,$@)

# picture of the routed layout, at a resolution in um a pixel that keeps the file small
FINAL_PICTURE_RESOLUTION ?= 0.5

# Usage: $(call final_picture,DEF,PICTURE)
define final_picture
QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(realpath $(1)) PICTURE=$(realpath $(dir $(2)))/$(notdir $(2)) \
  PICTURE_RESOLUTION=$(FINAL_PICTURE_RESOLUTION) $(PICTURE_RUN) scripts/picture.tcl > $(2:.png=_picture.log) 2>&1 \
  || { tail -n 20 $(2:.png=_picture.log); exit 1; }
@echo "picture: $(2), $$(( $$(stat -c %s $(2)) / 1024 )) KB"
endef

$(FLOW_RESULTS)/6_final.png: $(FLOW_RESULTS)/6_final.def scripts/picture.tcl
	$(call final_picture,$<,$@)

# layout checks
# Each check reads a DEF in a fresh session and prints a FAIL line for each fault. Each must also
# fail on its case from tests/cases, which damages the placed design before the check reads it.
CHECK_RUN ?= openroad -no_init -exit
LAYOUT_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(2) UTILIZATION_STAGE=$(3) CHECK_CASE=$(4) \
  $(CHECK_RUN) scripts/$(1).tcl > $(FLOW_REPORTS)/$(5).log 2>&1

.PHONY: check-layout check-layout-cases
check-layout: $(FLOW_RESULTS)/1_floorplan.def $(FLOW_RESULTS)/3_place.def
	@mkdir -p $(FLOW_REPORTS); failed=""; \
	for check in "utilization 1_floorplan start" "utilization 3_place placed" "vt_share 3_place -" "cell_classes 3_place -" "floorplan_check 3_place -"; do \
	  set -- $$check; log=check_$$1_$$2; \
	  if $(call LAYOUT_CHECK,$$1,$(FLOW_RESULTS)/$$2.def,$$3,,$$log); then \
	    grep -v '^\[\|^OpenROAD\|^Features\|license' $(FLOW_REPORTS)/$$log.log; \
	  else \
	    grep '^FAIL\|^Error\|failed$$' $(FLOW_REPORTS)/$$log.log | head -n 20; failed="$$failed $$1($$2)"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "check-layout: failed:$$failed"; exit 1; fi; echo "check-layout: every check passed"

check-layout-cases: $(FLOW_RESULTS)/1_floorplan.def $(FLOW_RESULTS)/3_place.def
	@mkdir -p $(FLOW_REPORTS); failed=""; \
	for case in "utilization 1_floorplan start layout_rows_removed utilization" \
	    "vt_share 3_place - layout_slvt_everywhere slvt" \
	    "cell_classes 3_place - layout_register_without_scan register" \
	    "floorplan_check 3_place - layout_floorplan_faults notch macros pins chains"; do \
	  set -- $$case; check=$$1; def=$$2; stage=$$3; name=$$4; shift 4; log=case_$$name; \
	  if $(call LAYOUT_CHECK,$$check,$(FLOW_RESULTS)/$$def.def,$$stage,tests/cases/$$name.tcl,$$log); then \
	    echo "$$name: $$check passed, but must fail"; failed="$$failed $$name"; continue; \
	  fi; \
	  for item in "$$@"; do \
	    grep -q "^FAIL $$item:" $(FLOW_REPORTS)/$$log.log || { echo "$$name: no FAIL $$item"; failed="$$failed $$name"; }; \
	  done; \
	  echo "$$name: $$check fails as it must ($$(grep -c '^FAIL' $(FLOW_REPORTS)/$$log.log) lines, first: $$(grep -m1 '^FAIL' $(FLOW_REPORTS)/$$log.log))"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-layout-cases: failed:$$failed"; exit 1; fi

FLOORPLAN_CHECK = $(MAKE) --no-print-directory check-layout check-layout-cases

# the same checks on the final layout, run by make signoff
.PHONY: check-final
check-final: $(FINAL_DEF)
	@mkdir -p $(FLOW_REPORTS); failed=""; \
	for check in "utilization placed" "vt_share -" "cell_classes -"; do \
	  set -- $$check; log=check_$$1_$(basename $(notdir $(FINAL_DEF))); \
	  if $(call LAYOUT_CHECK,$$1,$<,$$2,,$$log); then \
	    grep -v '^\[\|^OpenROAD\|^Features\|license' $(FLOW_REPORTS)/$$log.log; \
	  else \
	    grep '^FAIL\|^Error\|failed$$' $(FLOW_REPORTS)/$$log.log | head -n 20; failed="$$failed $$1"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "check-final: failed:$$failed"; exit 1; fi; echo "check-final: every check passed"

SIGNOFF_STAGES += check-final

# layout picture
flow-picture: $(FLOW_RESULTS)/3_place.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(realpath $<) PICTURE=$(realpath $(FLOW_RESULTS))/layout.png \
	  $(PICTURE_RUN) scripts/picture.tcl > $(FLOW_RESULTS)/picture.log 2>&1 || { tail -n 20 $(FLOW_RESULTS)/picture.log; exit 1; }
	@echo "picture: $(FLOW_RESULTS)/layout.png"

clean::
	rm -rf $(FLOW_RESULTS)
