# ============================================================================
# eco.mk  timing ECO rounds at 937.5 MHz on the routed base
# ============================================================================

# Included after flow/backend.mk, whose BACKEND, KIT and KLAYOUT it uses
.PHONY: eco eco-gds eco-signoff check-macro-places check-macro-places-bad

ECO_SDC     := eco/alp_port_eco_func.sdc eco/alp_port_eco_shift.sdc
ECO_ROUNDS  := round1
ECO_SIGNOFF := build/so_eco

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# The base's parasitics are written with its final database
$(BUILD)/final.spef: $(BUILD)/final.odb
	test -s $@

$(eval $(call stamp,eco_round1,,$(BUILD)/final.odb $(BUILD)/final.spef $(BACKEND) $(ECO_SDC) eco/round1.tcl))

$(BUILD)/eco_round1.odb: $(BUILD)/hash/eco_round1 | $(BUILD)/logs $(BUILD)/reports
	rm -f $@
	$(OPENROAD) eco/round1.tcl 2>&1 | tee $(BUILD)/logs/eco_round1.log | grep -v '^\[INFO ODB-0227\]'
	test -s $@

# The last round's database and DEF are the ECO's
$(BUILD)/eco.odb: $(BUILD)/eco_$(lastword $(ECO_ROUNDS)).odb
	cp $(BUILD)/eco_$(lastword $(ECO_ROUNDS)).def $(BUILD)/eco.def
	cp $< $@

eco: $(BUILD)/eco.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

$(BUILD)/eco.gds: $(BUILD)/eco.odb $(KLAYOUT)/alp_port.lyt
	$(call stream_gds,eco,eco_gds)

eco-gds: $(BUILD)/eco.gds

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

eco-signoff: $(BUILD)/eco.gds
	status=0; \
	signoff run signoff/alp_port_eco.toml -D build=$(BUILD) --out $(ECO_SIGNOFF) || status=1; \
	BASE_ODB=$(BUILD)/final.odb CHECK_ODB=$(BUILD)/eco.odb $(OPENROAD) scripts/check_macro_places.tcl || status=1; \
	exit $$status
