# ============================================================================
# eco.mk  timing ECO rounds at 937.5 MHz on the routed base
# ============================================================================

# Included after flow/backend.mk, whose BACKEND, KIT and KLAYOUT it uses
.PHONY: eco eco-gds eco-views views eco-signoff signoff check-macro-places check-macro-places-bad

ECO_SDC     := eco/alp_port_eco_func.sdc eco/alp_port_eco_shift.sdc
ECO_SIGNOFF := build/so_eco

# Round 1 swaps thresholds and moves no wire. Round 2 sizes and adds delay
# cells with an incremental route, for what round 1 leaves failing, and
# joins the list only when the paths that round 1 reports call for it.
ECO_ROUNDS  ?= round1
ECO_COMMON  := $(BACKEND) $(ECO_SDC) eco/common.tcl flow/vt_swap.tcl flow/incremental.tcl

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# The base's parasitics are written with its final database
$(addprefix $(BUILD)/final.,spef lef v): $(BUILD)/final.odb
	test -s $@

$(eval $(call stamp,eco_round1,,$(BUILD)/final.odb $(BUILD)/final.spef $(ECO_COMMON) eco/round1.tcl))
$(eval $(call stamp,eco_round2,,$(BUILD)/eco_round1.odb $(BUILD)/final.spef $(ECO_COMMON) eco/round2.tcl))

$(BUILD)/eco_round%.odb: $(BUILD)/hash/eco_round% | $(BUILD)/logs $(BUILD)/reports
	rm -f $@
	$(OPENROAD) eco/round$*.tcl 2>&1 | tee $(BUILD)/logs/eco_round$*.log | grep -v '^\[INFO ODB-0227\]'
	test -s $@

# The last round's database, DEF, netlist and abstract are the ECO's. Round 1
# moves no wire, so the base's parasitics are the ECO's after it.
LAST_ROUND := eco_$(lastword $(ECO_ROUNDS))
ECO_SPEF   := $(if $(filter round1,$(lastword $(ECO_ROUNDS))),final,$(LAST_ROUND)).spef

$(BUILD)/eco.odb: $(BUILD)/$(LAST_ROUND).odb
	for kind in def v lef; do cp $(BUILD)/$(LAST_ROUND).$$kind $(BUILD)/eco.$$kind; done
	cp $(BUILD)/$(ECO_SPEF) $(BUILD)/eco.spef
	cp $< $@

$(addprefix $(BUILD)/eco.,spef lef v): $(BUILD)/eco.odb
	test -s $@

eco: $(BUILD)/eco.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

$(BUILD)/eco.gds: $(BUILD)/eco.odb $(KLAYOUT)/alp_port.lyt
	$(call stream_gds,eco,eco_gds)

eco-gds: $(BUILD)/eco.gds

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

$(BUILD)/$(TOP)_eco_%.lib: $(BUILD)/eco.odb flow/views.tcl flow/corner_views.tcl eco/alp_port_eco_func.sdc
	rm -f $@
	VIEW_CORNER=$* VIEW_STEM=eco VIEW_LIB=$@ FLOW_SDC=eco/alp_port_eco_func.sdc \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/eco_views_$*.log | grep -v '^\[INFO ODB-0227\]'
	test -s $@

# The hand-off SDCs of the ECO, as the base's (flow/backend.mk)
$(HANDOFF)/$(TOP)_eco_%.sdc: $(BUILD)/eco.odb $(BUILD)/eco.spef eco/$(TOP)_eco_%.sdc $(HANDOFF_RUN)
	$(call handoff_sdc,eco,eco/$(TOP)_eco_$*.sdc)

ECO_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(TOP)_eco_$(corner).lib) \
             $(addprefix $(BUILD)/eco.,gds lef v spef) \
             $(foreach mode,func shift,$(HANDOFF)/$(TOP)_eco_$(mode).sdc)

eco-views: $(ECO_VIEWS)
	@printf '%s\n' $^

# Hand-off views of both revisions
views: base-views eco-views

# ----------------------------------------------------------------------------
# Own checks and sign-off
# ----------------------------------------------------------------------------

check-macro-places: $(BUILD)/eco.odb
	BASE_ODB=$(BUILD)/final.odb CHECK_ODB=$(BUILD)/eco.odb $(OPENROAD) scripts/check_macro_places.tcl

# One buffer bank moved must fail the same check
check-macro-places-bad: $(BUILD)/final.odb
	CHECK_ODB=$(BUILD)/final.odb BAD_ODB=$(BUILD)/bad_move_sram.odb $(OPENROAD) tests/cases/move_sram.tcl
	if BASE_ODB=$(BUILD)/final.odb CHECK_ODB=$(BUILD)/bad_move_sram.odb $(OPENROAD) scripts/check_macro_places.tcl; then \
	  echo "check_macro_places passed a moved SRAM"; exit 1; \
	else \
	  echo "check_macro_places failed on the moved SRAM, as expected"; \
	fi

# The tree is frozen with the base, so the ECO's clock report holds it to
# the specification's cap itself rather than to the base's aim below it
eco-signoff: eco-views
	status=0; \
	$(SIGNOFF_RUN) signoff/alp_port_eco.toml -D build=$(BUILD) --out $(ECO_SIGNOFF) $(SIGNOFF_RECORD) || status=1; \
	BASE_ODB=$(BUILD)/final.odb CHECK_ODB=$(BUILD)/eco.odb $(OPENROAD) scripts/check_macro_places.tcl || status=1; \
	CLOCK_ODB=$(BUILD)/eco.odb CLOCK_TARGET_PS=350 FLOW_SDC=eco/alp_port_eco_func.sdc \
	  $(OPENROAD) scripts/clock_report.tcl || status=1; \
	CHECK_ODB=$(BUILD)/eco.odb $(OPENROAD) scripts/cell_report.tcl || status=1; \
	scripts/check_scan_shift.sh $(BUILD)/eco.v || status=1; \
	exit $$status

# Both revisions from a clean checkout: the base, then the ECO on it, then
# the two sign-offs one after the other. Side by side they ran out of the
# machine's 47 GB (each run's own process holds about 15 GB), and the kernel
# killed one. Each part runs to its end, and the target fails if either
# failed.
signoff:
	status=0; \
	$(MAKE) -k views || status=1; \
	$(MAKE) base-signoff SIGNOFF_RECORD=--record || status=1; \
	$(MAKE) eco-signoff SIGNOFF_RECORD=--record || status=1; \
	exit $$status
