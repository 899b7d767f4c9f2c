# ============================================================================
# fill_eco.mk  fill holding register on the routed base
# ============================================================================

# Included after eco/eco.mk and eco/fill.mk, whose rules and FILL_RTL it uses
.PHONY: fill-synth fill-compare

FILL_SYNTH_BUILD := $(BUILD)/fill_synth
FILL_SYNTH       := $(FILL_SYNTH_BUILD)/synth.v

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
