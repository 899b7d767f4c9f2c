# ============================================================================
# fill.mk  read buffer fill hold, patched RTL and seed runs
# ============================================================================

# Included after the stamp definition of the Makefile, whose BUILD and
# FLOW_HOME it uses
.PHONY: fill-rtl fill-seeds

FILL_PATCH    := eco/fill_hold.patch
FILL_SOURCE   := $(sort $(wildcard rtl/*.sv))
FILL_RTL      := $(BUILD)/fill_rtl
FILL_BASE_RTL := $(BUILD)/base_rtl

# ----------------------------------------------------------------------------
# Both revisions
# ----------------------------------------------------------------------------

# rtl/ holds revision 1.1. Its copy in FILL_RTL serves the runs and proofs
# that name revision 1.1's files, and FILL_BASE_RTL is revision 1.0, made by
# reversing the patch. The copy is written beside its final folder and moved
# in only when every hunk reversed at its own line with no fuzz, and the
# patch names no file outside rtl/.
$(eval $(call stamp,fill_rtl,,$(FILL_SOURCE) $(FILL_PATCH)))

$(FILL_RTL)/.patched: $(BUILD)/hash/fill_rtl
	rm -rf $(FILL_RTL)
	mkdir -p $(FILL_RTL)
	cp $(FILL_SOURCE) $(FILL_RTL)/
	touch $@

$(FILL_BASE_RTL)/.reversed: $(BUILD)/hash/fill_rtl
	rm -rf $(FILL_BASE_RTL) $(FILL_BASE_RTL).work
	mkdir -p $(FILL_BASE_RTL).work/rtl
	if grep -E '^(\+\+\+|---) ' $(FILL_PATCH) | grep -v -E '^(\+\+\+ b|--- a)/rtl/[^/]+\.sv$$'; then \
	  echo "$(FILL_PATCH) names a file outside rtl/"; exit 1; \
	fi
	cp $(FILL_SOURCE) $(FILL_BASE_RTL).work/rtl/
	patch -d $(FILL_BASE_RTL).work -p1 -R --fuzz=0 --no-backup-if-mismatch -r - \
	  < $(FILL_PATCH) > $(FILL_BASE_RTL).work/patch.log 2>&1 || { cat $(FILL_BASE_RTL).work/patch.log; exit 1; }
	if grep -E 'offset|fuzz|FAILED|Unreversed' $(FILL_BASE_RTL).work/patch.log; then \
	  echo "$(FILL_PATCH) does not reverse cleanly"; exit 1; \
	fi
	mv $(FILL_BASE_RTL).work/rtl $(FILL_BASE_RTL)
	rm -rf $(FILL_BASE_RTL).work
	touch $@

$(FILL_RTL)/%.sv: $(FILL_RTL)/.patched
	test -s $@

$(FILL_BASE_RTL)/%.sv: $(FILL_BASE_RTL)/.reversed
	test -s $@

fill-rtl: $(FILL_RTL)/.patched $(FILL_BASE_RTL)/.reversed

# ----------------------------------------------------------------------------
# Seed runs
# ----------------------------------------------------------------------------

# FILL_SET=base builds the bench on revision 1.0, FILL_SET=patched on 1.1.
# FILL_CASE is added to +test=credits; empty, it leaves the backlog case alone.
FILL_SET   ?= patched
FILL_CASE  ?= +bank_conflict
FILL_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
FILL_JOBS  ?= 4

FILL_DESIGN  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FILL_BENCH   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
FILL_MODELS  := sim/fakeram_256x128.sv sim/fakeram7_64x256.sv
FILL_KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FILL_RUN     := $(BUILD)/fill_seeds/$(FILL_SET)
FILL_SOURCES := $(patsubst rtl/%,$(if $(filter base,$(FILL_SET)),$(FILL_BASE_RTL),$(FILL_RTL))/%,$(FILL_DESIGN)) \
                $(FILL_MODELS) $(FILL_BENCH)

ifeq ($(filter base patched,$(FILL_SET)),)
$(error FILL_SET must be base or patched, not $(FILL_SET))
endif

$(eval $(call stamp,fill_seeds_$(FILL_SET),$(FILL_SOURCES),$(FILL_SOURCES)))

# The clock gate's kit model is the only cell the RTL instantiates
$(FILL_RUN)/alp_port_tb: $(BUILD)/hash/fill_seeds_$(FILL_SET) scripts/asap7_cell_models.pl
	rm -rf $(FILL_RUN)
	mkdir -p $(FILL_RUN)
	perl scripts/asap7_cell_models.pl "L" "ICGx1" \
	  $(FILL_KIT)/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v $(FILL_KIT)/empty.v > $(FILL_RUN)/cells.v
	verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -j $(FILL_JOBS) \
	  --top-module alp_port_tb --Mdir $(FILL_RUN)/obj -o ../alp_port_tb \
	  $(FILL_SOURCES) $(FILL_RUN)/cells.v > $(FILL_RUN)/build.log 2>&1 || { tail -n 20 $(FILL_RUN)/build.log; exit 1; }
	test -x $@

# A seed passes when the run exits with 0 and its last verdict is BENCH
# PASS. The flit counts are the least over the backlog case's rounds and the
# bank conflict case's window.
fill-seeds: $(FILL_RUN)/alp_port_tb
	@failed=0; \
	for seed in $(FILL_SEEDS); do \
	  log=$(FILL_RUN)/seed_$$seed.log; \
	  status=0; \
	  timeout 300 $(FILL_RUN)/alp_port_tb +test=credits $(FILL_CASE) +seed=$$seed +period_ns=1.111 > $$log 2>&1 || status=$$?; \
	  backlog=$$(sed -n 's/.*backlog under read data: at least \([0-9]*\) egress flits.*/\1/p' $$log | tail -n 1); \
	  conflict=$$(sed -n 's/.*bank conflict: \([0-9]*\) egress flits.*/\1/p' $$log | sort -n | head -n 1); \
	  verdict=$$(grep -o 'BENCH [A-Z]*' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf 'seed %-3s %-5s backlog %-3s bank conflict %-3s exit %s\n' $$seed $$result "$${backlog:--}" "$${conflict:--}" $$status; \
	done; \
	echo "fill-seeds: $(FILL_SET) RTL, +test=credits$(if $(FILL_CASE), $(FILL_CASE)), $$failed of $(words $(FILL_SEEDS)) seeds failed"; \
	test $$failed -eq 0
