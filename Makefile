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
.PHONY: check-scan check-clock check-ports cts route final gds handoff layout-picture
.PHONY: ci function mutants-long early model model-self-test x-check bench-lanes2 signoff

all: place placed-timing check-placed check-scan handoff layout-picture check-clock check-ports

# Rewrite a stage's stamp only when the content of its inputs changes
define stamp
	@mkdir -p $(dir $@)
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

# Settings of each stage and the stages before it, so a run restarts where its inputs changed
SETTINGS_synth := flow/settings.tcl flow/settings/kit.tcl flow/settings/synth.tcl
SETTINGS_floorplan := $(SETTINGS_synth) flow/settings/floorplan.tcl
SETTINGS_place := $(SETTINGS_floorplan) flow/settings/place.tcl
SETTINGS_clock := $(SETTINGS_place) flow/settings/clock.tcl
SETTINGS_route := $(SETTINGS_clock) flow/settings/route.tcl
COMMON_floorplan := $(SETTINGS_floorplan) flow/open.tcl flow/layer_rc.tcl constraints/alness_sib_func.sdc
COMMON_place := $(SETTINGS_place) flow/open.tcl flow/layer_rc.tcl constraints/alness_sib_func.sdc
COMMON_clock := $(SETTINGS_clock) flow/open.tcl flow/layer_rc.tcl constraints/alness_sib_func.sdc
COMMON_route := $(SETTINGS_route) flow/open.tcl flow/layer_rc.tcl constraints/alness_sib_func.sdc

# synthesis
SYNTH_INPUTS := flow/synth.tcl flow/abc.script $(SETTINGS_synth) $(RTL_FILES)
$(STAMPS)/synth: FORCE
	$(call stamp,$(SYNTH_INPUTS))
$(B)/1_synth.v: $(STAMPS)/synth
	$(call run,$(YOSYS) -l $(LOGS)/synth.yosys.log -c flow/synth.tcl,synth)
synth: $(B)/1_synth.v

# floorplan, macros, pins, scan flops and power grid
$(STAMPS)/floorplan: FORCE $(B)/1_synth.v
	$(call stamp,flow/floorplan.tcl $(COMMON_floorplan) $(B)/1_synth.v)
$(B)/2_1_floorplan.odb: $(STAMPS)/floorplan
	$(call run,$(OPENROAD) flow/floorplan.tcl,floorplan)

$(STAMPS)/macro_place: FORCE $(B)/2_1_floorplan.odb
	$(call stamp,flow/macro_place.tcl $(COMMON_floorplan) $(B)/2_1_floorplan.odb)
$(B)/2_2_macros.odb: $(STAMPS)/macro_place
	$(call run,$(OPENROAD) flow/macro_place.tcl,macro_place)

$(STAMPS)/pin_place: FORCE $(B)/2_2_macros.odb
	$(call stamp,flow/pin_place.tcl $(COMMON_floorplan) $(B)/2_2_macros.odb)
$(B)/2_3_pins.odb: $(STAMPS)/pin_place
	$(call run,$(OPENROAD) flow/pin_place.tcl,pin_place)

$(STAMPS)/scan_replace: FORCE $(B)/2_3_pins.odb
	$(call stamp,flow/scan_replace.tcl $(COMMON_floorplan) $(B)/2_3_pins.odb)
$(B)/2_4_scan.odb: $(STAMPS)/scan_replace
	$(call run,$(OPENROAD) flow/scan_replace.tcl,scan_replace)

$(STAMPS)/power_grid: FORCE $(B)/2_4_scan.odb
	$(call stamp,flow/power_grid.tcl $(COMMON_floorplan) $(B)/2_4_scan.odb)
$(B)/2_5_grid.odb: $(STAMPS)/power_grid
	$(call run,$(OPENROAD) flow/power_grid.tcl,power_grid)

floorplan: $(B)/2_5_grid.odb

# placement
$(STAMPS)/global_place: FORCE $(B)/2_5_grid.odb
	$(call stamp,flow/global_place.tcl $(COMMON_place) $(B)/2_5_grid.odb)
$(B)/3_1_global.odb: $(STAMPS)/global_place
	$(call run,$(OPENROAD) flow/global_place.tcl,global_place)

$(STAMPS)/repair: FORCE $(B)/3_1_global.odb
	$(call stamp,flow/repair.tcl flow/fanout_trees.tcl flow/buffer_chains.tcl $(COMMON_place) $(B)/3_1_global.odb)
$(B)/3_2_repair.odb: $(STAMPS)/repair
	$(call run,$(OPENROAD) flow/repair.tcl,repair)

$(STAMPS)/detail_place: FORCE $(B)/3_2_repair.odb
	$(call stamp,flow/detail_place.tcl $(COMMON_place) $(B)/3_2_repair.odb)
$(B)/3_3_detail.odb: $(STAMPS)/detail_place
	$(call run,$(OPENROAD) flow/detail_place.tcl,detail_place)

place: $(B)/3_3_detail.odb

# placed timing at the repair and sign-off periods, slow corner
REPAIR_PERIOD := 8.039
SIGNOFF_PERIOD := 8.333
$(STAMPS)/placed_timing: FORCE $(B)/3_3_detail.odb
	$(call stamp,flow/report_placed.tcl $(COMMON_place) $(B)/3_3_detail.odb)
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

# scan chains, stitched by location on the placed design
$(STAMPS)/scan_stitch: FORCE $(B)/3_3_detail.odb
	$(call stamp,flow/scan_stitch.tcl flow/tie_cells.tcl $(COMMON_place) $(B)/3_3_detail.odb)
$(B)/3_4_stitch.odb: $(STAMPS)/scan_stitch
	$(call run,$(OPENROAD) flow/scan_stitch.tcl,scan_stitch)

check-scan: $(B)/3_4_stitch.odb
	$(call run,CHECK_DB=$(B)/3_4_stitch.odb $(OPENROAD) scripts/check_scan.tcl,check_scan)

# clock tree and the timing repair that follows it
$(STAMPS)/clock_tree: FORCE $(B)/3_4_stitch.odb
	$(call stamp,flow/clock_tree.tcl flow/clock_trunk.tcl flow/clock_report.tcl flow/fanout_trees.tcl $(COMMON_clock) $(B)/3_4_stitch.odb)
$(B)/4_1_cts.odb: $(STAMPS)/clock_tree
	$(call run,$(OPENROAD) flow/clock_tree.tcl,clock_tree)

$(STAMPS)/clock_repair: FORCE $(B)/4_1_cts.odb
	$(call stamp,flow/clock_repair.tcl $(COMMON_clock) $(B)/4_1_cts.odb)
$(B)/4_2_repair.odb: $(STAMPS)/clock_repair
	$(call run,$(OPENROAD) flow/clock_repair.tcl,clock_repair)

cts: $(B)/4_2_repair.odb

# routing
$(STAMPS)/global_route: FORCE $(B)/4_2_repair.odb
	$(call stamp,flow/global_route.tcl flow/strap_slots.tcl $(COMMON_route) $(B)/4_2_repair.odb)
$(B)/5_1_grt.odb: $(STAMPS)/global_route
	$(call run,$(OPENROAD) flow/global_route.tcl,global_route)

$(STAMPS)/detail_route: FORCE $(B)/5_1_grt.odb
	$(call stamp,flow/detail_route.tcl flow/post_route.tcl flow/extract.tcl $(COMMON_route) $(B)/5_1_grt.odb)
$(B)/5_2_route.odb: $(STAMPS)/detail_route
	$(call run,$(OPENROAD) flow/detail_route.tcl,detail_route)

route: $(B)/5_2_route.odb

# fixes on the routed database: clock fanout, capacitance and antennas
$(STAMPS)/fix: FORCE $(B)/5_2_route.odb
	$(call stamp,flow/fix.tcl flow/buffer_chains.tcl eco/eco.tcl flow/post_route.tcl $(COMMON_route) $(B)/5_2_route.odb)
$(B)/5_3_fix.odb: $(STAMPS)/fix
	$(call run,$(OPENROAD) flow/fix.tcl,fix)

# fill, final database and its check
$(STAMPS)/fill: FORCE $(B)/5_3_fix.odb
	$(call stamp,flow/fill.tcl $(COMMON_route) $(B)/5_3_fix.odb)
$(B)/5_4_fill.odb: $(STAMPS)/fill
	$(call run,$(OPENROAD) flow/fill.tcl,fill)

$(STAMPS)/final: FORCE $(B)/5_4_fill.odb
	$(call stamp,flow/final.tcl flow/post_route.tcl $(COMMON_route) $(B)/5_4_fill.odb)
$(B)/6_final.odb: $(STAMPS)/final
	$(call run,$(OPENROAD) flow/final.tcl,final)
	$(call run,CHECK_DB=$(B)/6_final.odb $(OPENROAD) scripts/check_scan.tcl,check_scan_final)

final: $(B)/6_final.odb

# clock tree check on the final database: SRAM clock lead, register skew and insertion delay
check-clock: $(B)/6_final.odb scripts/check_clock.tcl flow/clock_report.tcl
	$(call run,CHECK_DB=$(B)/6_final.odb $(OPENROAD) scripts/check_clock.tcl,check_clock)

# port paths on the final database: slack of each port group, no hold cell on an input stem
check-ports: $(B)/6_final.odb scripts/check_ports.tcl
	$(call run,CHECK_DB=$(B)/6_final.odb $(OPENROAD) scripts/check_ports.tcl,check_ports)

# GDS streamed by KLayout from the final DEF
$(B)/6_final.gds: $(B)/6_final.odb flow/stream_gds.py
	$(call run,$(PYTHON_EXE) flow/stream_gds.py,stream_gds)

gds: $(B)/6_final.gds

# hand-off views: netlist, abstract, Liberty and SPEF per corner, SDC per mode
include flow/handoff.mk

# timing ECO to 124.4 MHz; included here, before any rule that names its folder, since make
# expands a rule's targets and prerequisites as it reads them
include eco/eco.mk

# layout picture of the routed design
$(B)/reports/layout_6_final.png: $(B)/6_final.odb flow/layout_image.tcl
	$(call run,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/layout_image.tcl,layout_image)

layout-picture: $(B)/reports/layout_6_final.png

clean-flow:
	rm -rf $(B)

# function checks of the sign-off command
SIGNOFF_CONFIG := signoff/alness_sib.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function

# mutant check with the long WRITE_ERRORS run, outside CI (about 70 minutes)
mutants-long:
	signoff run signoff/alness_sib_long.toml --only mutants -j 4 --out $(SIGNOFF_OUT)/mutants_long

# constraints and taps on the placed database
early: $(B)/3_1_global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(B)/3_1_global.odb -j $(SIGNOFF_JOBS)

# reference model and model check
model-self-test:
	python3 model/sib_model.py --self-test

model:
	bash model/run_models.sh

# four-state check of the control outputs after reset
x-check:
	bash scripts/x_check.sh

# the bench's rate and latency runs with two scaling lanes
bench-lanes2:
	bash scripts/bench_lanes2.sh

# the whole sign-off: both revisions to GDS and their hand-off views, the project's own checks and
# the sign-off command on both; every part runs, and the target fails at the end if any part failed.
# The parts are targets of their own, so that under make -j the base's sign-off runs beside the
# ECO rounds. SIGNOFF_FLAGS=--release adds the release bars to both sign-off runs.
# Only the own checks' recipe line names $(MAKE), so that `make -n signoff` runs no sign-off
# command (make runs a line that names $(MAKE) even under -n); failed parts are listed in a file.
OWN_CHECKS := check-clock check-ports scan-shift x-check bench-lanes2 eco-checks
SIGNOFF_FAILED := $(SIGNOFF_OUT)/failed_parts.txt
.PHONY: signoff-clear signoff-own signoff-base signoff-eco
signoff-clear:
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_FAILED)

# own checks, once both revisions are built
signoff-own: signoff-clear handoff handoff-eco layout-picture eco-equiv
	@for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; echo "$$check" >> $(SIGNOFF_FAILED); }; done

# the sign-off command on the base, once the base is built
signoff-base: signoff-clear handoff layout-picture
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) || echo "signoff $(SIGNOFF_CONFIG)" >> $(SIGNOFF_FAILED)

# the sign-off command on the ECO revision
signoff-eco: signoff-clear handoff-eco eco-equiv $(ECO)/alness_sib_eco.json
	$(ECO_SIGNOFF) -D eco_odb=$(ECO)/6_final.odb $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) || echo "signoff signoff/alness_sib_eco.toml" >> $(SIGNOFF_FAILED)

signoff: signoff-own signoff-base signoff-eco
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed parts:"; cat $(SIGNOFF_FAILED); exit 1; fi; echo "every part passed"

# the whole sign-off resolved without running a stage (seconds)
.PHONY: signoff-dry-run
signoff-dry-run:
	bash scripts/dry_run_signoff.sh

# everything that CI runs
ci: signoff-dry-run model-self-test x-check function bench-lanes2 flow-ci early

FORCE:

# scan shift simulation through every chain, on the final database or the latest stitched one
.PHONY: scan-shift
scan-shift:
	bash scripts/scan_shift.sh
