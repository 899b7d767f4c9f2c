# ============================================================================
# backend.mk  clock tree, routing, repair, GDS and sign-off
# ============================================================================

.PHONY: cts route swap fix limits port-hold final gds base-views base-signoff clock-report clock-report-bad cell-report \
        headroom-report headroom-report-bad pin-table stage-hashes handoff-sdc-bad est0104-case

BACKEND  := $(SETTINGS) flow/corners.tcl $(SDC)
SHIFT_SDC := constraints/$(TOP)_shift.sdc
SIGNOFF  := build/so_full
KLAYOUT  := $(BUILD)/klayout
KIT      := $(FLOW_HOME)/platforms/asap7

$(eval $(call stamp,cts,,$(BUILD)/placed.odb $(BACKEND) flow/cts.tcl flow/clock_sinks.tcl))
$(eval $(call stamp,route,,$(BUILD)/cts.odb $(BACKEND) flow/route.tcl))
$(eval $(call stamp,swap,,$(BUILD)/routed.odb $(BACKEND) flow/swap.tcl flow/vt_swap.tcl))
$(eval $(call stamp,fix,,$(BUILD)/routed.odb $(BUILD)/swaps.tcl $(BACKEND) flow/fix.tcl flow/reroute.tcl flow/incremental.tcl))
$(eval $(call stamp,limits,,$(BUILD)/fixed.odb $(BACKEND) flow/limits.tcl flow/vt_swap.tcl flow/incremental.tcl))
$(eval $(call stamp,port_hold,,$(BUILD)/fixed.odb $(BUILD)/limit_swaps.tcl flow/port_hold.tcl flow/corner_views.tcl $(SDC) $(SHIFT_SDC)))
$(eval $(call stamp,finish,,$(BUILD)/fixed.odb $(BUILD)/limit_swaps.tcl $(BUILD)/port_hold.tcl $(BACKEND) flow/finish.tcl flow/incremental.tcl))

cts:   $(BUILD)/cts.odb
route: $(BUILD)/routed.odb
swap:  $(BUILD)/swaps.tcl
fix:   $(BUILD)/fixed.odb
limits: $(BUILD)/limit_swaps.tcl
port-hold: $(BUILD)/port_hold.tcl
final: $(BUILD)/final.gds

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# cts.odb comes from the Makefile's rule for flow/NAME.tcl

$(BUILD)/routed.odb: $(BUILD)/hash/route | $(BUILD)/logs $(BUILD)/reports
	rm -f $@
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/logs/route.log | grep -v '^\[INFO ODB-0227\]'
	test -s $@

# Setup repair by threshold swaps only, which leaves every wire in place;
# the fix stage applies the list
$(BUILD)/swaps.tcl: $(BUILD)/hash/swap | $(BUILD)/logs $(BUILD)/reports
	rm -f $@
	$(OPENROAD) flow/swap.tcl 2>&1 | tee $(BUILD)/logs/swap.log | grep -v '^\[INFO ODB-0227\]'
	test -s $@

# The swap list applied to the routed database, and delay cells on the
# hold misses that swaps leave, with an incremental route. A failed route
# leaves fixed_retry.odb, which flow/reroute.tcl routes again in a new
# session, up to four times.
# Stage STAGE run by COMMAND into logs/LOG.log, then its route retried by
# flow/reroute.tcl (logs/LABEL_routeN.log) while a retry database stands
define route_with_retry
	rm -f $@ $(BUILD)/$(1)_retry.odb
	$(2) 2>&1 | tee $(BUILD)/logs/$(3).log | grep -v '^\[INFO ODB-0227\]' || \
	for attempt in 2 3 4 5; do \
	  test -s $(BUILD)/$(1)_retry.odb || exit 1; \
	  REROUTE_STAGE=$(1) REROUTE_LABEL=$(4) $(OPENROAD) flow/reroute.tcl 2>&1 | \
	    tee $(BUILD)/logs/$(4)_route$$attempt.log | grep -v '^\[INFO ODB-0227\]' && break; \
	  test $$attempt != 5 || exit 1; \
	done
	test -s $@
	test ! -e $(BUILD)/$(1)_retry.odb
endef

$(BUILD)/fixed.odb: $(BUILD)/hash/fix | $(BUILD)/logs $(BUILD)/reports
	$(call route_with_retry,fixed,$(OPENROAD) flow/fix.tcl,fix,fix)

# Drivers of pins near the slew limit on the routed wires take their SLVT
# twins; the final stage applies the list
$(BUILD)/limit_swaps.tcl: $(BUILD)/hash/limits | $(BUILD)/logs $(BUILD)/reports
	rm -f $@
	$(OPENROAD) flow/limits.tcl 2>&1 | tee $(BUILD)/logs/limits.log | grep -v '^\[INFO ODB-0227\]'
	test -s $@

# Input ports timed as at sign-off, one session a corner and mode, each
# adding its RVT swaps to the list of the one before; the final stage
# applies the list after the limits stage's
PORT_HOLD_RUNS := FF:func FF:shift SS:func SS:shift

$(BUILD)/port_hold.tcl: $(BUILD)/hash/port_hold | $(BUILD)/logs
	rm -f $@ $(BUILD)/port_hold_*.tcl
	previous=; \
	for run in $(PORT_HOLD_RUNS); do \
	  corner=$${run%:*}; mode=$${run#*:}; list=$(BUILD)/port_hold_$${corner}_$$mode.tcl; \
	  HOLD_CORNER=$$corner HOLD_SDC=constraints/$(TOP)_$$mode.sdc HOLD_SWAPS_IN=$$previous HOLD_SWAPS_OUT=$$list \
	    $(OPENROAD) flow/port_hold.tcl 2>&1 | tee $(BUILD)/logs/port_hold_$${corner}_$$mode.log | \
	    grep -v '^\[INFO ODB-0227\]'; \
	  test -s $$list || exit 1; \
	  previous=$$list; \
	done; \
	cp $$previous $@

$(BUILD)/final.odb: $(BUILD)/hash/finish | $(BUILD)/logs $(BUILD)/reports
	rm -f $@
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/finish.log | grep -v '^\[INFO ODB-0227\]'
	convert $(BUILD)/reports/final_full.png -resize 440x -colors 64 $(BUILD)/reports/final.png
	test -s $@

# ----------------------------------------------------------------------------
# The estimator's refusal, run alone
# ----------------------------------------------------------------------------

# The route stage's order of steps on the placed database: with an estimate
# before a new cell the repair must refuse (EST-0104), with a repair before
# it the repair must run (tests/cases/est0104.tcl, a few minutes each)
est0104-case: $(BUILD)/placed.odb
	for order in old new; do \
	  EST_ORDER=$$order CHECK_ODB=$(BUILD)/placed.odb $(OPENROAD) tests/cases/est0104.tcl 2>&1 | \
	    tee $(BUILD)/logs/est0104_$$order.log | grep '^est0104' || exit 1; \
	done

# ----------------------------------------------------------------------------
# Stage hashes
# ----------------------------------------------------------------------------

# The content hash of each stage's saved result that the build holds, in
# the order of the chain, so that two builds can be compared stage by stage;
# a missing result is named as missing. A database is hashed as the DEF that
# it writes, which holds every cell, pin, net and wire in the order of their
# ids. The database file itself also holds state that DEF leaves out, and two
# clean builds whose DEFs were the same file from every stage differed there
# in about 170 bytes from the route stage on (runs/34_35_release.rst). A SPEF
# is hashed without a header line *DATE, so that a date of writing, where the
# writer gives one, does not part two equal extractions.
STAGE_RESULTS := synth.v floorplan.odb pdn.odb scan.odb gplace.odb stitch.odb placed.odb \
                 cts.odb route_global.odb routed.odb swaps.tcl fixed.odb limit_swaps.tcl port_hold.tcl \
                 final.odb final.v final.spef eco_round1.odb eco_round2.odb eco.odb eco.v eco.spef

stage-hashes:
	@mkdir -p $(BUILD)/stage_def
	@for result in $(STAGE_RESULTS); do \
	  file=$(BUILD)/$$result; \
	  if [ ! -e $$file ]; then echo "missing $$result"; \
	  elif [ "$${result##*.}" = odb ]; then \
	    def=$(BUILD)/stage_def/$${result%.odb}.def; \
	    STAGE_DB=$$file STAGE_DEF=$$def openroad -exit -no_init -threads 1 flow/stage_def.tcl > $$def.log 2>&1 \
	      || { echo "DEF of $$result not written, see $$def.log"; exit 1; }; \
	    echo "$$(sha256sum < $$def | cut -d' ' -f1)  $$result (as DEF)"; \
	    rm $$def; \
	  elif [ "$${result##*.}" = spef ]; then \
	    echo "$$(grep -v '^\*DATE' $$file | sha256sum | cut -d' ' -f1)  $$result (without *DATE)"; \
	  else echo "$$(sha256sum < $$file | cut -d' ' -f1)  $$result"; fi; \
	done

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The technology file names its LEFs relative to the DEF's folder; a DEF read
# from anywhere else streams without its vias and warns only. The reader
# would also take every LEF beside the DEF, and the block's own abstracts
# of both revisions stand there, each a second MACRO alp_port.
$(KLAYOUT)/alp_port.lyt: $(KIT)/KLayout/asap7.lyt flow/backend.mk
	mkdir -p $(KLAYOUT)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ --reference-dir $(BUILD) \
	  --lef-files $(KIT)/lef/asap7_tech_1x_201209.lef \
	              $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	              $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	              $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	              $(KIT)/lef/fakeram_256x128.lef \
	              $(KIT)/lef/fakeram7_64x256.lef
	sed -i 's#<lefdef>#<lefdef>\n   <read-lef-with-def>false</read-lef-with-def>#' $@
	grep -q '<read-lef-with-def>false' $@

# The macros have no layout and stay empty cells in the GDS. Arguments: the
# DEF's stem and the log's name.
CELL_GDS := $(foreach vt,L SL R,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define stream_gds
rm -f $@
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name=$(TOP) \
  -rd in_def=$(BUILD)/$(1).def \
  -rd in_files="$(CELL_GDS)" \
  -rd seal_file= \
  -rd out_file=$@ \
  -rd tech_file=$(KLAYOUT)/alp_port.lyt \
  -rd layer_map= \
  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/$(2).log
! grep -q '^\[ERROR\]' $(BUILD)/logs/$(2).log
test -s $@
endef

$(BUILD)/final.gds: $(BUILD)/final.odb $(KLAYOUT)/alp_port.lyt
	$(call stream_gds,final,gds)

gds: $(BUILD)/final.gds

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

VIEW_CORNERS := SS FF

# One session a corner: with both loaded, the fast view takes the slow
# clock-to-output. The SPEF serves both corners, since one set of RC rules
# does.
$(BUILD)/$(TOP)_%.lib: $(BUILD)/final.odb flow/views.tcl flow/corner_views.tcl $(SDC)
	rm -f $@
	VIEW_CORNER=$* VIEW_STEM=final VIEW_LIB=$@ $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_$*.log | grep -v '^\[INFO ODB-0227\]'
	test -s $@

# ----------------------------------------------------------------------------
# Hand-off SDCs
# ----------------------------------------------------------------------------

# The flow's SDC of each mode, written back by the timing tool on a
# revision's final database with every budget a number and every reference
# pin named, then read into a fresh session that must time the ports as the
# flow's SDC did. Arguments: the revision's stem and the flow's SDC.
HANDOFF     := $(BUILD)/handoff
HANDOFF_RUN := $(BACKEND) flow/handoff_sdc.tcl

define handoff_sdc
mkdir -p $(HANDOFF)
rm -f $@ $@.new
HANDOFF_ACTION=write HANDOFF_STEM=$(1) HANDOFF_SDC_IN=$(2) HANDOFF_SDC=$@.new \
  HANDOFF_FIGURES=$(basename $@).figures \
  $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(BUILD)/logs/handoff_$(notdir $(basename $@)).log | grep -v '^\[INFO ODB-0227\]'
HANDOFF_ACTION=check HANDOFF_STEM=$(1) HANDOFF_SDC_IN=$(2) HANDOFF_SDC=$@.new \
  HANDOFF_FIGURES=$(basename $@).figures \
  $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(BUILD)/logs/handoff_$(notdir $(basename $@))_check.log | grep -v '^\[INFO ODB-0227\]'
mv $@.new $@
endef

$(HANDOFF)/$(TOP)_%.sdc: $(BUILD)/final.odb $(BUILD)/final.spef constraints/$(TOP)_%.sdc $(HANDOFF_RUN)
	$(call handoff_sdc,final,constraints/$(TOP)_$*.sdc)

# One link input budget 20 ps later must fail the check
handoff-sdc-bad: $(HANDOFF)/$(TOP)_func.sdc
	tests/cases/handoff_sdc_shifted.sh $< $(HANDOFF)/bad_func.sdc
	if HANDOFF_ACTION=check HANDOFF_STEM=final HANDOFF_SDC_IN=constraints/$(TOP)_func.sdc \
	   HANDOFF_SDC=$(HANDOFF)/bad_func.sdc HANDOFF_FIGURES=$(HANDOFF)/$(TOP)_func.figures \
	   $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | grep -v '^\[INFO ODB-0227\]'; then \
	  echo "handoff_sdc passed a link input budget 20 ps later"; exit 1; \
	else \
	  echo "handoff_sdc failed on the link input budget 20 ps later, as expected"; \
	fi

BASE_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(TOP)_$(corner).lib) \
              $(addprefix $(BUILD)/final.,gds lef v spef) \
              $(foreach mode,func shift,$(HANDOFF)/$(TOP)_$(mode).sdc)

base-views: $(BASE_VIEWS)
	@printf '%s\n' $^

# ----------------------------------------------------------------------------
# Own checks on the final database
# ----------------------------------------------------------------------------

clock-report: $(BUILD)/final.odb
	CLOCK_ODB=$(BUILD)/final.odb $(OPENROAD) scripts/clock_report.tcl

# A cap of 100 ps must fail on the same database
clock-report-bad: $(BUILD)/final.odb
	if CLOCK_ODB=$(BUILD)/final.odb $(OPENROAD) tests/cases/clock_report_tight.tcl; then \
	  echo "clock_report passed a 100 ps cap"; exit 1; \
	else \
	  echo "clock_report failed on the 100 ps cap, as expected"; \
	fi

headroom-report: $(BUILD)/final.odb
	CHECK_ODB=$(BUILD)/final.odb $(OPENROAD) scripts/headroom_report.tcl

# A density limit of 40% must fail on the same database
headroom-report-bad: $(BUILD)/final.odb
	if CHECK_ODB=$(BUILD)/final.odb $(OPENROAD) tests/cases/headroom_tight.tcl; then \
	  echo "headroom_report passed a 40% density limit"; exit 1; \
	else \
	  echo "headroom_report failed on the 40% density limit, as expected"; \
	fi

cell-report: $(BUILD)/final.odb
	CHECK_ODB=$(BUILD)/final.odb $(OPENROAD) scripts/cell_report.tcl

# The integration notes' pin table, generated and committed
pin-table: $(BUILD)/final.odb
	CHECK_ODB=$(BUILD)/final.odb PIN_TABLE=doc/pin_table.rst $(OPENROAD) scripts/pin_table.tcl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every check runs, and the target fails at the end if any of them failed.
# make signoff sets SIGNOFF_RECORD=--record, so that a whole run from a clean
# checkout writes its figures to runs/signoff.csv.
SIGNOFF_RECORD ?=

# SIGNOFF_LOCK names a lock file that each sign-off run takes, so that two
# builds on one machine run their sign-offs one at a time (two side by side
# ran out of the machine's 47 GB)
SIGNOFF_LOCK ?=
SIGNOFF_RUN  := $(if $(SIGNOFF_LOCK),flock $(SIGNOFF_LOCK) )signoff run

base-signoff: $(BUILD)/final.gds base-views
	status=0; \
	$(SIGNOFF_RUN) signoff/alp_port.toml -D build=$(BUILD) --out $(SIGNOFF) $(SIGNOFF_RECORD) || status=1; \
	scripts/check_scan_shift.sh $(BUILD)/final.v || status=1; \
	scripts/check_reset_x.sh rtl || status=1; \
	scripts/check_reset_x.sh netlist $(BUILD)/final.v || status=1; \
	CLOCK_ODB=$(BUILD)/final.odb $(OPENROAD) scripts/clock_report.tcl || status=1; \
	CHECK_ODB=$(BUILD)/final.odb $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	CHECK_ODB=$(BUILD)/final.odb $(OPENROAD) scripts/cell_report.tcl || status=1; \
	CHECK_ODB=$(BUILD)/final.odb $(OPENROAD) scripts/headroom_report.tcl || status=1; \
	exit $$status
