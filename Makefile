# Alness-SIB build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

export FLOW_BUILD := build/flow
export TMPDIR := /tmp
export RTL_FILES := $(sort $(wildcard rtl/*.v))

B := $(FLOW_BUILD)
STAMPS := $(B)/stamps
LOGS := $(B)/logs
OPENROAD := openroad -no_init -exit
YOSYS := yosys -q

.PHONY: all synth floorplan place flow-ci check-floorplan check-placed check-constraints placed-timing clean-flow FORCE
.PHONY: ci function early model model-self-test

all: place placed-timing check-placed

# Rewrite a stage's stamp only when the content of its inputs changes
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $(notdir $@) changed"; fi
endef

# Run one stage with its log and run time
define run
	@mkdir -p $(LOGS) $(B)/reports
	@echo "running $(2)"
	@start=$$(date +%s); \
	if ! $(1) > $(LOGS)/$(2).log 2>&1; then tail -30 $(LOGS)/$(2).log; echo "$(2) failed, see $(LOGS)/$(2).log"; exit 1; fi; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee $(LOGS)/$(2).time
endef

COMMON := flow/settings.tcl flow/open.tcl constraints/alness_sib_func.sdc

# synthesis
SYNTH_INPUTS := flow/synth.tcl flow/abc.script flow/settings.tcl $(RTL_FILES)
$(STAMPS)/synth: FORCE
	$(call stamp,$(SYNTH_INPUTS))
$(B)/1_synth.v: $(STAMPS)/synth
	$(call run,$(YOSYS) -l $(LOGS)/synth.yosys.log -c flow/synth.tcl,synth)
synth: $(B)/1_synth.v

# floorplan, macros, pins, scan flops and power grid
$(STAMPS)/floorplan: FORCE $(B)/1_synth.v
	$(call stamp,flow/floorplan.tcl $(COMMON) $(B)/1_synth.v)
$(B)/2_1_floorplan.odb: $(STAMPS)/floorplan
	$(call run,$(OPENROAD) flow/floorplan.tcl,floorplan)

$(STAMPS)/macro_place: FORCE $(B)/2_1_floorplan.odb
	$(call stamp,flow/macro_place.tcl $(COMMON) $(B)/2_1_floorplan.odb)
$(B)/2_2_macros.odb: $(STAMPS)/macro_place
	$(call run,$(OPENROAD) flow/macro_place.tcl,macro_place)

$(STAMPS)/pin_place: FORCE $(B)/2_2_macros.odb
	$(call stamp,flow/pin_place.tcl $(COMMON) $(B)/2_2_macros.odb)
$(B)/2_3_pins.odb: $(STAMPS)/pin_place
	$(call run,$(OPENROAD) flow/pin_place.tcl,pin_place)

$(STAMPS)/scan_replace: FORCE $(B)/2_3_pins.odb
	$(call stamp,flow/scan_replace.tcl $(COMMON) $(B)/2_3_pins.odb)
$(B)/2_4_scan.odb: $(STAMPS)/scan_replace
	$(call run,$(OPENROAD) flow/scan_replace.tcl,scan_replace)

$(STAMPS)/power_grid: FORCE $(B)/2_4_scan.odb
	$(call stamp,flow/power_grid.tcl $(COMMON) $(B)/2_4_scan.odb)
$(B)/2_5_grid.odb: $(STAMPS)/power_grid
	$(call run,$(OPENROAD) flow/power_grid.tcl,power_grid)

floorplan: $(B)/2_5_grid.odb

# placement
$(STAMPS)/global_place: FORCE $(B)/2_5_grid.odb
	$(call stamp,flow/global_place.tcl $(COMMON) $(B)/2_5_grid.odb)
$(B)/3_1_global.odb: $(STAMPS)/global_place
	$(call run,$(OPENROAD) flow/global_place.tcl,global_place)

$(STAMPS)/repair: FORCE $(B)/3_1_global.odb
	$(call stamp,flow/repair.tcl $(COMMON) $(B)/3_1_global.odb)
$(B)/3_2_repair.odb: $(STAMPS)/repair
	$(call run,$(OPENROAD) flow/repair.tcl,repair)

$(STAMPS)/detail_place: FORCE $(B)/3_2_repair.odb
	$(call stamp,flow/detail_place.tcl $(COMMON) $(B)/3_2_repair.odb)
$(B)/3_3_detail.odb: $(STAMPS)/detail_place
	$(call run,$(OPENROAD) flow/detail_place.tcl,detail_place)

place: $(B)/3_3_detail.odb

# placed timing at the repair and sign-off periods, slow corner
REPAIR_PERIOD := 8.039
SIGNOFF_PERIOD := 8.333
$(STAMPS)/placed_timing: FORCE $(B)/3_3_detail.odb
	$(call stamp,flow/report_placed.tcl $(COMMON) $(B)/3_3_detail.odb)
$(B)/reports/placed_timing_$(SIGNOFF_PERIOD).rpt: $(STAMPS)/placed_timing
	$(call run,REPORT_PERIOD=$(REPAIR_PERIOD) $(OPENROAD) flow/report_placed.tcl,placed_timing_$(REPAIR_PERIOD))
	$(call run,REPORT_PERIOD=$(SIGNOFF_PERIOD) $(OPENROAD) flow/report_placed.tcl,placed_timing_$(SIGNOFF_PERIOD))
placed-timing: $(B)/reports/placed_timing_$(SIGNOFF_PERIOD).rpt

# checks on the globally placed design
check-floorplan: $(B)/3_1_global.odb
	$(call run,CHECK_DB=$(B)/3_1_global.odb $(OPENROAD) scripts/check_floorplan.tcl,check_floorplan)

# the same check on the legalized design, cells and their supplies included
check-placed: $(B)/3_3_detail.odb
	$(call run,CHECK_DB=$(B)/3_3_detail.odb $(OPENROAD) scripts/check_floorplan.tcl,check_placed)

check-constraints: $(B)/3_1_global.odb
	$(call run,CHECK_MODE=func CHECK_DB=$(B)/3_1_global.odb $(OPENROAD) scripts/check_constraints.tcl,check_constraints_func)
	$(call run,CHECK_MODE=shift CHECK_DB=$(B)/3_1_global.odb $(OPENROAD) scripts/check_constraints.tcl,check_constraints_shift)

flow-ci: check-constraints check-floorplan

clean-flow:
	rm -rf $(B)

# function checks of the sign-off command
SIGNOFF_CONFIG := signoff/alness_sib.toml
SIGNOFF_OUT := build/signoff
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out $(SIGNOFF_OUT)/function

# constraints and taps on the placed database
early: $(B)/3_1_global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(B)/3_1_global.odb -j 8

# reference model and model check
model-self-test:
	python3 model/sib_model.py --self-test

model:
	bash model/run_models.sh

# everything that CI runs
ci: model-self-test function flow-ci early

FORCE:
