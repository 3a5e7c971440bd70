# Hand-off views of a revision
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_COMMON := flow/open.tcl $(SETTINGS_route)
HANDOFF_FUNC_SDC := constraints/alness_sib_func.sdc
HANDOFF_SHIFT_SDC := constraints/alness_sib_shift.sdc

# Every view of the revision in the folder $(1)
handoff_views = $(1)/6_final.gds $(1)/handoff/alness_sib.v $(1)/handoff/alness_sib.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(1)/handoff/alness_sib_$(corner).lib $(1)/handoff/alness_sib_$(corner).spef) \
    $(HANDOFF_MODES:%=$(1)/handoff/alness_sib_%.sdc)

# Rules for the revision in the folder $(1) with the functional period $(2), logged by the run
# macro $(3)
# Each view comes from an openroad session of its own. The stamps of the timing views carry the
# period in their names, so a new period makes them again.
define handoff_rules
$(1)/stamps/handoff_abstract: FORCE $(1)/6_final.odb
	$$(call stamp,flow/handoff_abstract.tcl $(HANDOFF_COMMON) $(1)/6_final.odb)
$(1)/handoff/alness_sib.v $(1)/handoff/alness_sib.lef &: $(1)/stamps/handoff_abstract
	$$(call $(3),FLOW_BUILD=$(1) $(OPENROAD) flow/handoff_abstract.tcl,handoff_abstract)

$(1)/stamps/handoff_corner_$(2): FORCE $(1)/6_final.odb
	$$(call stamp,flow/handoff_corner.tcl flow/post_route.tcl $(HANDOFF_COMMON) $(HANDOFF_FUNC_SDC) $(1)/6_final.odb)
$(1)/handoff/alness_sib_%.lib $(1)/handoff/alness_sib_%.spef: $(1)/stamps/handoff_corner_$(2)
	$$(call $(3),HANDOFF_CORNER=$$* HANDOFF_PERIOD=$(2) FLOW_BUILD=$(1) $(OPENROAD) flow/handoff_corner.tcl,handoff_$$*)

$(1)/stamps/handoff_mode_$(2): FORCE
	$$(call stamp,flow/handoff_mode.tcl $(HANDOFF_COMMON) $(HANDOFF_FUNC_SDC) $(HANDOFF_SHIFT_SDC))
$(1)/handoff/alness_sib_%.sdc: $(1)/stamps/handoff_mode_$(2) $(1)/handoff/alness_sib_slow.spef $(1)/handoff/alness_sib_fast.spef
	$$(call $(3),HANDOFF_MODE=$$* HANDOFF_PERIOD=$(2) FLOW_BUILD=$(1) $(OPENROAD) flow/handoff_mode.tcl,handoff_$$*)
endef

# Base revision at the sign-off period
$(eval $(call handoff_rules,$(B),$(SIGNOFF_PERIOD),run))
handoff: $(call handoff_views,$(B))

# The hand-off views of the revision in the folder $(1) read back in OpenSTA, a session for each
# mode and corner (scripts/read_views.tcl); the figures are set against the revision's sign-off run
# in the integration notes.
VIEWS_RUNS := func_slow func_fast shift_slow shift_fast
define read_views
	@mkdir -p $(1)/logs
	@for run in $(VIEWS_RUNS); do \
	    if ! VIEWS_MODE=$${run%_*} VIEWS_CORNER=$${run#*_} FLOW_BUILD=$(1) $(OPENROAD) scripts/read_views.tcl > $(1)/logs/views_$$run.log 2>&1; then \
	        tail -20 $(1)/logs/views_$$run.log; echo "reading the views ($$run) failed, see $(1)/logs/views_$$run.log"; exit 1; fi; \
	    grep "^views" $(1)/logs/views_$$run.log; done
endef
.PHONY: read-views read-views-eco
read-views: $(call handoff_views,$(B))
	$(call read_views,$(B))
