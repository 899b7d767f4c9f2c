# ============================================================================
# Makefile  implementation flow of alp_port
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# A stage can write its database before a later check in it fails, and the
# next make would then take that database as built
.DELETE_ON_ERROR:

THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
BUILD        ?= build/flow
TOP          := alp_port
PERIOD_PS    := 1111
KEEP_MODULES ?=
RTL          ?= rtl/alp_pkg.sv $(filter-out rtl/alp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC          := constraints/alp_port_func.sdc

export THREADS FLOW_HOME
export FLOW_ROOT         := $(CURDIR)
export FLOW_BUILD        := $(BUILD)
export FLOW_TOP          := $(TOP)
export FLOW_PERIOD_PS    := $(PERIOD_PS)
export FLOW_KEEP_MODULES := $(KEEP_MODULES)
export FLOW_RTL          := $(RTL)
export FLOW_SDC          := $(SDC)
export FLOW_LIB_DIR      := $(BUILD)/lib
export QT_QPA_PLATFORM   := offscreen

OPENROAD := openroad -exit -no_init -threads $(THREADS)
KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: all synth floorplan pdn scan gplace stitch place congestion early paths \
        check-floorplan check-floorplan-bad bench-64 bench-rate clean FORCE

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so that a stage is redone on new content and never on a new date.
define stamp
$(BUILD)/hash/$(1): $(3) FORCE | $(BUILD)/hash
	@{ echo "$(2)"; sha256sum $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SETTINGS := flow/config.tcl

$(eval $(call stamp,synth,$(RTL) $(KEEP_MODULES),$(RTL) flow/synth.tcl))
$(eval $(call stamp,floorplan,,$(BUILD)/synth.v $(SETTINGS) flow/floorplan.tcl $(SDC)))
$(eval $(call stamp,pdn,,$(BUILD)/floorplan.odb $(SETTINGS) flow/pdn.tcl))
$(eval $(call stamp,scan,,$(BUILD)/pdn.odb $(SETTINGS) flow/scan.tcl))
$(eval $(call stamp,gplace,,$(BUILD)/scan.odb $(SETTINGS) flow/gplace.tcl $(SDC)))
$(eval $(call stamp,stitch,,$(BUILD)/gplace.odb $(SETTINGS) flow/stitch.tcl $(SDC)))
$(eval $(call stamp,place,,$(BUILD)/stitch.odb $(SETTINGS) flow/place.tcl $(SDC)))

$(BUILD)/hash $(BUILD)/logs $(BUILD)/reports:
	mkdir -p $@

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Run-time copies of the slow, typical and fast views, unpacked for Yosys and ABC
$(BUILD)/lib/.three_vt:
	mkdir -p $(BUILD)/lib
	for file in $(KIT_LIBS)/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT,RVT}_{SS,TT,FF}_nldm_*.lib* \
	            $(KIT_LIBS)/fakeram_256x128.lib $(KIT_LIBS)/fakeram7_64x256.lib; do \
	  case $$file in \
	    *.gz) gunzip -c $$file > $(BUILD)/lib/$$(basename $$file .gz) ;; \
	    *)    cp $$file $(BUILD)/lib/ ;; \
	  esac; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn:       $(BUILD)/pdn.odb
scan:      $(BUILD)/scan.odb
gplace:    $(BUILD)/gplace.odb
stitch:    $(BUILD)/stitch.odb
place:     $(BUILD)/placed.odb

$(BUILD)/synth.v: $(BUILD)/hash/synth | $(BUILD)/lib/.three_vt $(BUILD)/logs $(BUILD)/reports
	rm -f $@
	yosys -c flow/synth.tcl 2>&1 | tee $(BUILD)/logs/synth.log > /dev/null
	test -s $@

$(BUILD)/%.odb: $(BUILD)/hash/% | $(BUILD)/logs $(BUILD)/reports
	rm -f $@
	$(OPENROAD) flow/$*.tcl 2>&1 | tee $(BUILD)/logs/$*.log | grep -v '^\[INFO ODB-0227\]'
	test -s $@

$(BUILD)/placed.odb: $(BUILD)/hash/place | $(BUILD)/logs $(BUILD)/reports
	rm -f $@
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/place.log | grep -v '^\[INFO ODB-0227\]'
	convert $(BUILD)/reports/placed_full.png -resize 440x -colors 64 $(BUILD)/reports/placed.png
	test -s $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Global route of the placed design, for its overflow, outside CI
congestion: $(BUILD)/placed.odb
	$(OPENROAD) flow/congestion.tcl 2>&1 | tee $(BUILD)/logs/congestion.log | grep -v '^\[INFO ODB-0227\]'

# Worst path of the lookup, the dependency check, the buffers and the ports,
# and the tracker's extent, on the placed design
paths: $(BUILD)/placed.odb
	PATHS_ODB=$(BUILD)/placed.odb $(OPENROAD) flow/report_paths.tcl 2>&1 | tee $(BUILD)/reports/paths.txt | grep -E 'slack|extent'

early: $(BUILD)/placed.odb
	signoff run signoff/alp_port.toml --early $(BUILD)/placed.odb

FLOORPLAN_ODB ?= $(BUILD)/placed.odb

check-floorplan: $(FLOORPLAN_ODB)
	CHECK_ODB=$(FLOORPLAN_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# A macro turned from its drawn orientation, and signal routing allowed onto
# M8, must each fail the floorplan check
FLOORPLAN_BAD_CASES := rotate_way raise_signal_layer

check-floorplan-bad: $(FLOORPLAN_ODB)
	for case in $(FLOORPLAN_BAD_CASES); do \
	  CHECK_ODB=$(FLOORPLAN_ODB) BAD_ODB=$(BUILD)/bad_$$case.odb $(OPENROAD) tests/cases/$$case.tcl || exit 1; \
	  if CHECK_ODB=$(BUILD)/bad_$$case.odb $(OPENROAD) scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed the case $$case"; exit 1; \
	  fi; \
	  echo "check_floorplan failed on the case $$case, as expected"; \
	done

# ----------------------------------------------------------------------------
# Bench with 64 tracker entries
# ----------------------------------------------------------------------------

# The bench overrides no parameter, so the runs that hold the directed cases
# are built against a copy of rtl/ whose top defaults to 64 entries. The
# Verilator flags are those of sign-off's bench build.
BENCH64_DIR    := $(BUILD)/bench_64
BENCH64_KIT    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH64_DESIGN := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH64_BENCH  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH64_RUNS   := inval,unrelated_inval,high_entry_walks,walk_inval_offsets,last_check_offsets fault,fault_boundary \
                  credits,bank_conflict,egress_gaps,short_read_run,packed_status,read_wait \
                  regs,stray_response,stray_walk,queued_walk_stray,walk_reply_repeat \
                  tracker_full,lost_flit
BENCH64_FLAGS  := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
                  --x-initial unique --x-assign unique -j 3

bench-64:
	rm -rf $(BENCH64_DIR)
	mkdir -p $(BENCH64_DIR)/rtl
	cp rtl/*.sv $(BENCH64_DIR)/rtl/
	sed -i 's/^\(  parameter int TRACKER_ENTRIES = \)[0-9]*$$/\164/' $(BENCH64_DIR)/rtl/alp_port.sv
	grep -q '^  parameter int TRACKER_ENTRIES = 64$$' $(BENCH64_DIR)/rtl/alp_port.sv
	perl scripts/asap7_cell_models.pl "L" "ICGx1" \
	  $(BENCH64_KIT)/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v $(BENCH64_KIT)/empty.v > $(BENCH64_DIR)/cells.v
	verilator $(BENCH64_FLAGS) --top-module alp_port_tb --Mdir $(BENCH64_DIR)/obj -o ../bench \
	  sim/fakeram_256x128.sv sim/fakeram7_64x256.sv $(BENCH64_DIR)/cells.v \
	  $(patsubst rtl/%,$(BENCH64_DIR)/rtl/%,$(BENCH64_DESIGN)) $(BENCH64_BENCH) \
	  > $(BENCH64_DIR)/build.log 2>&1 || { tail -n 20 $(BENCH64_DIR)/build.log; exit 1; }
	@failed=0; \
	for run in $(BENCH64_RUNS); do \
	  log=$(BENCH64_DIR)/$$run.log; \
	  status=0; \
	  timeout 600 $(BENCH64_DIR)/bench +verilator+seed+1 $$(echo "+test=$$run" | sed 's/,/ +/g') +period_ns=1.111 \
	    > $$log 2>&1 || status=$$?; \
	  verdict=$$(grep -o 'BENCH [A-Z]*' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    result=pass; \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf '%-44s %-5s %s\n' "$$run" $$result "$$(grep -c '^ERROR' $$log) error lines, exit $$status"; \
	done; \
	echo "bench-64: $$failed of $(words $(BENCH64_RUNS)) runs failed with 64 tracker entries"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Command rate on random streams
# ----------------------------------------------------------------------------

# The workload run's command window after 1,000 cycles of warm-up
# (+rate_pages), on RATE_SEEDS streams to eight pages and as many to one
# page, and RATE_SEEDS_64 of each on a copy of rtl/ with 64 tracker entries.
# A window fails when it carries other than exactly 2,000 commands or when
# its run does not end in BENCH PASS, which the bench withholds when the
# longest completion wait is over the bound. The Verilator flags are those
# of bench-64, but the C++ is compiled at -O0, which builds in a third of
# the time and still runs a window in one to two seconds. The 64-entry
# windows need a second build, which with 20 seeds adds about two minutes
# to the four or five of the rest, so they run only when asked for.
# RATE_ORDER=+rate_in_order has the fabric return the response due earliest
# in place of one at random, and RATE_WRITES takes a hex pattern of writes
# (E0 for example, bit k for command k mod 8) in place of the workload's 52.
# Both are empty by default and go to every window.
RATE_DIR      := $(BUILD)/bench_rate
RATE_FLAGS    := $(BENCH64_FLAGS) -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0"
RATE_SEEDS    ?= 200
RATE_SEEDS_64 ?= 0
RATE_JOBS     := 4
RATE_ORDER    ?=
RATE_WRITES   ?=
RATE_EXTRA    := $(RATE_ORDER) $(if $(RATE_WRITES),+rate_writes=$(RATE_WRITES))

bench-rate:
	rm -rf $(RATE_DIR)
	mkdir -p $(RATE_DIR)/44 $(RATE_DIR)/64/rtl
	perl scripts/asap7_cell_models.pl "L" "ICGx1" \
	  $(BENCH64_KIT)/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v $(BENCH64_KIT)/empty.v > $(RATE_DIR)/cells.v
	verilator $(RATE_FLAGS) --top-module alp_port_tb --Mdir $(RATE_DIR)/44/obj -o ../bench \
	  sim/fakeram_256x128.sv sim/fakeram7_64x256.sv $(RATE_DIR)/cells.v $(BENCH64_DESIGN) $(BENCH64_BENCH) \
	  > $(RATE_DIR)/44/build.log 2>&1 || { tail -n 20 $(RATE_DIR)/44/build.log; exit 1; }
	if [ $(RATE_SEEDS_64) -gt 0 ]; then \
	  cp rtl/*.sv $(RATE_DIR)/64/rtl/ && \
	  sed -i 's/^\(  parameter int TRACKER_ENTRIES = \)[0-9]*$$/\164/' $(RATE_DIR)/64/rtl/alp_port.sv && \
	  grep -q '^  parameter int TRACKER_ENTRIES = 64$$' $(RATE_DIR)/64/rtl/alp_port.sv && \
	  verilator $(RATE_FLAGS) --top-module alp_port_tb --Mdir $(RATE_DIR)/64/obj -o ../bench \
	    sim/fakeram_256x128.sv sim/fakeram7_64x256.sv $(RATE_DIR)/cells.v \
	    $(patsubst rtl/%,$(RATE_DIR)/64/rtl/%,$(BENCH64_DESIGN)) $(BENCH64_BENCH) \
	    > $(RATE_DIR)/64/build.log 2>&1 || { tail -n 20 $(RATE_DIR)/64/build.log; exit 1; }; \
	fi
	for seed in $$(seq 1 $(RATE_SEEDS)); do echo "44 8 $$seed"; echo "44 1 $$seed"; done > $(RATE_DIR)/windows
	for seed in $$(seq 1 $(RATE_SEEDS_64)); do echo "64 8 $$seed"; echo "64 1 $$seed"; done >> $(RATE_DIR)/windows
	xargs -P $(RATE_JOBS) -L 1 sh -c 'log=$(RATE_DIR)/$$0/pages$$1_seed$$2.log; \
	  timeout 300 $(RATE_DIR)/$$0/bench +verilator+seed+1 +test=workload +rate_pages=$$1 +seed=$$2 \
	    $(RATE_EXTRA) +period_ns=1.111 > $$log 2>&1; echo "exit $$?" >> $$log' < $(RATE_DIR)/windows
	@failed=0; worst=0; worst_window=none; fewest=2000; \
	while read entries pages seed; do \
	  log=$(RATE_DIR)/$$entries/pages$${pages}_seed$$seed.log; \
	  commands=$$(awk '$$1 == "FIGURE" && $$2 == "window_commands" {print $$3}' $$log); \
	  wait=$$(awk '$$1 == "FIGURE" && $$2 == "completion_wait_cycles" {print $$3}' $$log); \
	  verdict=$$(grep -o 'BENCH [A-Z]*' $$log | tail -n 1); \
	  status=$$(tail -n 1 $$log); \
	  if [ -n "$$wait" ] && [ "$$wait" -gt "$$worst" ]; then \
	    worst=$$wait; worst_window="$$entries entries, $$pages pages, seed $$seed"; \
	  fi; \
	  if [ -n "$$commands" ] && [ "$$commands" -lt "$$fewest" ]; then fewest=$$commands; fi; \
	  if [ "$$commands" != 2000 ] || [ -z "$$wait" ] || [ "$$verdict" != "BENCH PASS" ] \
	     || [ "$$status" != "exit 0" ]; then \
	    failed=$$((failed + 1)); \
	    printf '%s entries, %s pages, seed %-4s %s commands, longest wait %s cycles, %s, %s\n' \
	      $$entries $$pages $$seed "$${commands:-no}" "$${wait:-no}" "$${verdict:-no verdict}" "$$status"; \
	  fi; \
	done < $(RATE_DIR)/windows; \
	echo "bench-rate: $$failed of $$(wc -l < $(RATE_DIR)/windows) windows failed, fewest commands $$fewest," \
	  "longest completion wait $$worst cycles ($$worst_window)"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)

ifneq ($(wildcard model/model.mk),)
include model/model.mk
endif

ifneq ($(wildcard flow/backend.mk),)
include flow/backend.mk
include eco/eco.mk
endif

# eco/fill.mk and tests/cases/fill_review.mk hold the fill hold queue's
# functional ECO and its review, which run at commit 5f875c8 and are not
# part of this build

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The function checks run beside the layout steps, which follow each other.
# The layout steps go on to legal placement, since the floorplan check fails
# a globally placed database on its halos and its utilization before repair
# (341 cells in halos and 46.7% in run 21). Each step writes one verdict, and
# the last line counts them.
CI_LAYOUT_STEPS := ci-flow ci-early ci-floorplan ci-floorplan-bad
CI_VERDICTS     := build/ci

.PHONY: ci ci-layout ci-function-step $(CI_LAYOUT_STEPS) ci-function

ci:
	@rm -rf $(CI_VERDICTS)
	@mkdir -p $(CI_VERDICTS)
	@$(MAKE) --no-print-directory -j2 --output-sync=target ci-function-step ci-layout
	@cat $(CI_VERDICTS)/*
	@passed=$$(grep -c ' passed$$' $(CI_VERDICTS)/* | awk -F: '{sum += $$2} END {print sum}'); \
	failed=$$(grep -c ' FAILED$$' $(CI_VERDICTS)/* | awk -F: '{sum += $$2} END {print sum}'); \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0 && test "$$passed" -eq 5

ci-function-step:
	@if $(MAKE) --no-print-directory ci-function; then \
	  echo "ci: ci-function passed" > $(CI_VERDICTS)/ci-function; \
	else \
	  echo "ci: ci-function FAILED" > $(CI_VERDICTS)/ci-function; \
	fi

ci-layout:
	@for step in $(CI_LAYOUT_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "ci: $$step passed" >> $(CI_VERDICTS)/ci-layout; \
	  else \
	    echo "ci: $$step FAILED" >> $(CI_VERDICTS)/ci-layout; \
	  fi; \
	done

ci-function:
	signoff run signoff/alp_port.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function

ci-flow: $(BUILD)/placed.odb

ci-early: $(BUILD)/placed.odb
	signoff run signoff/alp_port.toml --early $(BUILD)/placed.odb --out build/signoff/ci_early

ci-floorplan: check-floorplan

ci-floorplan-bad: check-floorplan-bad
