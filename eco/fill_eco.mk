# ============================================================================
# fill_eco.mk  fill holding register on the routed base
# ============================================================================

# Included after eco/eco.mk and eco/fill.mk, whose rules, FILL_RTL and
# FILL_PATCH it uses
.PHONY: fill fill-synth fill-compare fill-patched fill-compare-bad fill-views fill-signoff

FILL_SYNTH_BUILD := $(BUILD)/fill_synth
FILL_SYNTH       := $(FILL_SYNTH_BUILD)/synth.v
FILL_SIGNOFF     := build/so_fill
FILL_SCRIPTS     := $(BACKEND) flow/incremental.tcl flow/clock_sinks.tcl eco/fill_logic.tcl

# ----------------------------------------------------------------------------
# Reference netlist of 1.1
# ----------------------------------------------------------------------------

# The frozen synthesis script on the patched copy, in a folder of its own.
# The inner make redoes it only when the copy's content changes, and the
# stamps below hash the netlist that it leaves.
$(FILL_SYNTH): $(FILL_RTL)/.patched FORCE
	$(MAKE) --no-print-directory synth BUILD=$(FILL_SYNTH_BUILD) \
	  RTL="$(patsubst rtl/%,$(FILL_RTL)/%,$(RTL))"

fill-synth: $(FILL_SYNTH)

# ----------------------------------------------------------------------------
# Changed endpoints
# ----------------------------------------------------------------------------

$(eval $(call stamp,fill_compare,,$(BUILD)/final.v $(FILL_SYNTH) eco/fill_compare.tcl))

$(BUILD)/fill_endpoints.txt: $(BUILD)/hash/fill_compare | $(BUILD)/lib/.three_vt $(BUILD)/logs
	rm -f $@
	COMPARE_GOLD=$(FILL_SYNTH) COMPARE_GATE=$(BUILD)/final.v COMPARE_REPORT=$@ \
	  yosys -c eco/fill_compare.tcl 2>&1 | tee $(BUILD)/logs/fill_compare.log | grep '^compare:'
	test -s $@

fill-compare: $(BUILD)/fill_endpoints.txt

# ----------------------------------------------------------------------------
# Patch, placement and route
# ----------------------------------------------------------------------------

# A netlist held to the reference: the patched or final netlist of 1.1 and
# the name of its report and log
define fill_check
COMPARE_GOLD=$(FILL_SYNTH) COMPARE_GATE=$(1) COMPARE_EQUAL=1 COMPARE_REPORT=$(BUILD)/reports/$(2).txt \
  yosys -c eco/fill_compare.tcl > $(BUILD)/logs/$(2).log 2>&1 || \
  { tail -n 3 $(BUILD)/logs/$(2).log; exit 1; }
grep '^compare:' $(BUILD)/logs/$(2).log
endef

FILL_PATCH_RUN := FILL_START=final FILL_REFERENCE=$(FILL_SYNTH) FILL_ENDPOINTS=$(BUILD)/fill_endpoints.txt \
                  $(OPENROAD) eco/fill_patch.tcl

$(eval $(call stamp,fill_patched,,$(BUILD)/final.odb $(BUILD)/final.spef $(FILL_SYNTH) \
  $(BUILD)/fill_endpoints.txt $(FILL_SCRIPTS) eco/fill_compare.tcl eco/fill_patch.tcl))

# The patch alone, up to its checkpoint, and its netlist against the
# reference
$(BUILD)/fill_patched.odb: $(BUILD)/hash/fill_patched | $(BUILD)/logs $(BUILD)/reports
	rm -f $@ $(BUILD)/fill_patched.v
	FILL_STOP=patched $(FILL_PATCH_RUN) 2>&1 | tee $(BUILD)/logs/fill_patched.log | grep -v '^\[INFO ODB-0227\]'
	test -s $@
	$(call fill_check,$(BUILD)/fill_patched.v,fill_check)

$(BUILD)/fill_patched.v: $(BUILD)/fill_patched.odb
	test -s $@

fill-patched: $(BUILD)/fill_patched.odb

# The route stage makes the patch again in its own session, since the
# global router's incremental mode follows only the changes made after its
# start in the same session. A failed route leaves fill_routed_retry.odb,
# which flow/reroute.tcl routes again in a new session, up to four times,
# as in the fix stage.
$(eval $(call stamp,fill_routed,,$(BUILD)/fill_patched.odb $(BUILD)/final.spef $(FILL_SYNTH) \
  $(BUILD)/fill_endpoints.txt $(FILL_SCRIPTS) eco/fill_patch.tcl flow/reroute.tcl))

$(BUILD)/fill_routed.odb: $(BUILD)/hash/fill_routed | $(BUILD)/logs $(BUILD)/reports
	$(call route_with_retry,fill_routed,$(FILL_PATCH_RUN),fill_patch,fill)

# One new NAND2 made an AND2 in the patched netlist must fail the same
# compare
fill-compare-bad: $(BUILD)/fill_patched.v $(FILL_SYNTH)
	tests/cases/fill_wrong_gate.sh $< $(BUILD)/bad_fill_patched.v
	if COMPARE_GOLD=$(FILL_SYNTH) COMPARE_GATE=$(BUILD)/bad_fill_patched.v COMPARE_EQUAL=1 \
	   COMPARE_REPORT=$(BUILD)/reports/bad_fill_compare.txt \
	   yosys -c eco/fill_compare.tcl > $(BUILD)/logs/bad_fill_compare.log 2>&1; then \
	  echo "fill_compare passed a new NAND2 made an AND2"; exit 1; \
	else \
	  grep '^compare:' $(BUILD)/logs/bad_fill_compare.log; \
	  echo "fill_compare failed on the new NAND2 made an AND2, as expected"; \
	fi

# ----------------------------------------------------------------------------
# Database, views and GDS
# ----------------------------------------------------------------------------

$(eval $(call stamp,fill_finish,,$(BUILD)/fill_routed.odb $(FILL_SCRIPTS) eco/fill_finish.tcl))

$(BUILD)/fill.odb: $(BUILD)/hash/fill_finish | $(BUILD)/logs $(BUILD)/reports
	rm -f $@
	$(OPENROAD) eco/fill_finish.tcl 2>&1 | tee $(BUILD)/logs/fill_finish.log | grep -v '^\[INFO ODB-0227\]'
	test -s $@
	$(call fill_check,$(BUILD)/fill.v,fill_final_check)

$(addprefix $(BUILD)/fill.,def spef lef v): $(BUILD)/fill.odb
	test -s $@

$(BUILD)/fill.gds: $(BUILD)/fill.odb $(KLAYOUT)/alp_port.lyt
	$(call stream_gds,fill,fill_gds)

fill: $(BUILD)/fill.gds

fill-views: $(addprefix $(BUILD)/fill.,odb def v spef lef gds)
	@printf '%s\n' $^

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The sign-off of 1.1 and the project's own checks on its database. The tree
# and the SRAMs are the base's, so the clock report holds the ECO to the
# specification's cap and the SRAM check to the base's places.
fill-signoff: fill-views
	status=0; \
	$(SIGNOFF_RUN) signoff/alp_port_fill.toml -D build=$(BUILD) --out $(FILL_SIGNOFF) $(SIGNOFF_RECORD) || status=1; \
	scripts/check_scan_shift.sh $(BUILD)/fill.v || status=1; \
	scripts/check_reset_x.sh rtl --patch $(FILL_PATCH) || status=1; \
	scripts/check_reset_x.sh netlist $(BUILD)/fill.v || status=1; \
	BASE_ODB=$(BUILD)/final.odb CHECK_ODB=$(BUILD)/fill.odb $(OPENROAD) scripts/check_macro_places.tcl || status=1; \
	CLOCK_ODB=$(BUILD)/fill.odb CLOCK_TARGET_PS=350 $(OPENROAD) scripts/clock_report.tcl || status=1; \
	CHECK_ODB=$(BUILD)/fill.odb $(OPENROAD) scripts/cell_report.tcl || status=1; \
	exit $$status
