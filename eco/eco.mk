# timing ECO to 124.4 MHz on the routed base, one script per round
# ECO_BASE names another routed base's folder, which make then takes as it is.
ECO := build/eco
ECO_BASE := $(B)
ECO_ROUNDS := 1 2 3 4 5
ECO_OPENROAD := FLOW_BUILD=$(ECO) $(OPENROAD)
ECO_SIGNOFF := signoff run signoff/alness_sib_eco.toml -D eco=$(ECO) -D base=$(ECO_BASE)
.PHONY: eco eco-equiv eco-signoff
.PRECIOUS: $(ECO)/round_%.odb $(ECO)/stamps/round_%

# Run one ECO step with its log and run time
define eco_run
	@mkdir -p $(ECO)/logs
	@echo "running eco $(2)"
	@start=$$(date +%s); \
	if ! $(1) > $(ECO)/logs/$(2).log 2>&1; then tail -30 $(ECO)/logs/$(2).log; echo "eco $(2) failed, see $(ECO)/logs/$(2).log"; exit 1; fi; \
	echo "eco $(2) $$(( $$(date +%s) - start )) s" | tee $(ECO)/logs/$(2).time
endef

ECO_COMMON := eco/eco.tcl flow/post_route.tcl flow/extract.tcl $(COMMON_route)
ECO_STAMPS := $(ECO)/stamps
$(ECO_STAMPS)/base: FORCE $(ECO_BASE)/6_final.odb
	$(call stamp,eco/base.tcl $(ECO_COMMON) $(ECO_BASE)/6_final.odb)
$(ECO)/base.odb: $(ECO_STAMPS)/base
	@mkdir -p $(ECO)/reports
	cp $(ECO_BASE)/6_final.odb $@
	cp $(ECO_BASE)/reports/scan_chains.txt $(ECO)/reports/scan_chains.txt
	$(call eco_run,$(ECO_OPENROAD) eco/base.tcl,base)

# Each round starts from the round before it, the first from the base
define eco_round
$(ECO_STAMPS)/round_$(1): FORCE $(ECO)/base.odb $(2)
	$$(call stamp,eco/round_$(1).tcl $(ECO_COMMON) $(ECO)/base.odb $(2))
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round),$(if $(filter-out 1,$(round)),$(ECO)/round_$(shell echo $$(($(round) - 1))).odb))))
$(ECO)/round_%.odb: $(ECO_STAMPS)/round_%
	$(call eco_run,$(ECO_OPENROAD) eco/round_$*.tcl,round_$*)

$(ECO_STAMPS)/final: FORCE $(ECO)/round_$(lastword $(ECO_ROUNDS)).odb
	$(call stamp,eco/final.tcl $(ECO_COMMON) $(ECO)/round_$(lastword $(ECO_ROUNDS)).odb)
$(ECO)/6_final.odb: $(ECO_STAMPS)/final
	$(call eco_run,ECO_ROUNDS="$(ECO_ROUNDS)" $(ECO_OPENROAD) eco/final.tcl,final)
	$(call eco_run,CHECK_DB=$@ $(OPENROAD) scripts/check_scan.tcl,check_scan)

$(ECO)/6_final.gds: $(ECO)/6_final.odb flow/stream_gds.py
	$(call eco_run,FLOW_BUILD=$(ECO) $(PYTHON_EXE) flow/stream_gds.py,stream_gds)

eco: $(ECO)/6_final.gds

# Hand-off views of the revision, timed at the ECO period
.PHONY: handoff-eco
$(eval $(call handoff_rules,$(ECO),$(REPAIR_PERIOD),eco_run))
handoff-eco: $(call handoff_views,$(ECO))
read-views-eco: $(call handoff_views,$(ECO))
	$(call read_views,$(ECO))
eco-signoff: handoff-eco

# Each round proved equivalent to the frozen netlist and the RTL
$(ECO)/signoff_round_%/report.json: $(ECO)/round_%.odb $(ECO)/alness_sib_eco.json
	$(ECO_SIGNOFF) -D eco_odb=$< --only equiv,rtl -j $(SIGNOFF_JOBS) --out $(ECO)/signoff_round_$*

eco-equiv: $(ECO_ROUNDS:%=$(ECO)/signoff_round_%/report.json)

# The revision's design description: design.json at the ECO period
$(ECO)/alness_sib_eco.json: design.json
	@mkdir -p $(ECO)
	python3 -c "import json, sys; d = json.load(open('design.json')); d['clocks'][0].update(period_ns=$(REPAIR_PERIOD), target_ns=$(REPAIR_PERIOD)); json.dump(d, sys.stdout, indent=2)" > $@

# The project's checks on the revision: scan chains against the base's (run by the final round),
# and the floorplan check on its final database
.PHONY: eco-checks
eco-checks: $(ECO)/6_final.odb
	$(call eco_run,CHECK_DB=$(ECO)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl,check_floorplan)

eco-signoff: eco eco-equiv $(ECO)/alness_sib_eco.json
	$(ECO_SIGNOFF) -D eco_odb=$(ECO)/6_final.odb -j $(SIGNOFF_JOBS)
