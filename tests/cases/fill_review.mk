# ============================================================================
# fill_review.mk  review cases of the read buffer fill hold
# ============================================================================

# Included after eco/fill.mk, whose patched copy and file lists it uses
.PHONY: fill-review fill-review-formal fill-review-cases fill-review-flops fill-review-sweep

REVIEW       := $(BUILD)/fill_review
REVIEW_CASES ?= bank_run_22 bank_run_26 bank_run_30 bank_run_36 fill_core_reset fill_apb_reset workload
REVIEW_SEED  ?= 1
REVIEW_JOBS  ?= 4

# ----------------------------------------------------------------------------
# Bounded and unbounded proofs on the read buffer
# ----------------------------------------------------------------------------

# Yosys reads no concurrent assertion with an implication, so the copy that
# the proofs read states the buffer's own assertions as immediate ones
$(REVIEW)/alp_buffer.sv: $(FILL_RTL)/.patched
	mkdir -p $(REVIEW)
	perl -0pe 's{(\w+)\s*:\s*assert property \(\@\(posedge clk\) disable iff \(!rst_n\)\s*(.*?)\);}{my ($$label, $$body) = ($$1, $$2); $$body =~ s/^(.*?)\s*\|->\s*(.*)$$/!($$1) || ($$2)/s; "always \@(posedge clk) if (rst_n) $$label : assert ($$body);"}gse' \
	  $(FILL_RTL)/alp_buffer.sv > $@
	test $$(grep -c 'assert property' $@) -eq 0

# Deliberate fault for the proofs: the buffer accepts a read of a held beat
$(REVIEW)/alp_buffer_mutant.sv: $(REVIEW)/alp_buffer.sv
	sed 's/assign rd_ready    = !read_held \&\& /assign rd_ready    = /' $< > $@
	! cmp -s $< $@

# data, progress and cover must pass, and mutant must fail
fill-review-formal: $(REVIEW)/alp_buffer.sv $(REVIEW)/alp_buffer_mutant.sv
	cd tests/cases && for task in data progress cover mutant; do \
	  status=0; \
	  sby -f -d ../../$(REVIEW)/formal_$$task fill_hold_buffer.sby $$task > /dev/null || status=$$?; \
	  tail -n 1 ../../$(REVIEW)/formal_$$task/logfile.txt; \
	  if [ $$task = mutant ]; then [ $$status -ne 0 ] || failed=1; else [ $$status -eq 0 ] || failed=1; fi; \
	done; exit $${failed:-0}

# ----------------------------------------------------------------------------
# Flip-flops added
# ----------------------------------------------------------------------------

# Flop bits of the two changed units on each RTL set, with the bank macros
# left as black boxes
REVIEW_UNITS := alp_buffer alp_egress_rsp

$(REVIEW)/macro_box.sv:
	mkdir -p $(REVIEW)
	printf '%s\n' '(* blackbox *)' \
	  'module fakeram7_64x256 (output logic [255:0] rd_out, input logic [5:0] addr_in, input logic we_in,' \
	  '                        input logic [255:0] wd_in, input logic clk, input logic ce_in);' \
	  'endmodule' > $@

fill-review-flops: $(FILL_RTL)/.patched $(FILL_BASE_RTL)/.reversed $(REVIEW)/macro_box.sv
	@for set in base patched; do \
	  dir=$$([ $$set = base ] && echo $(FILL_BASE_RTL) || echo $(FILL_RTL)); \
	  depth=$$([ $$set = base ] && echo 0 || echo 4); \
	  for unit in $(REVIEW_UNITS); do \
	    yosys -m slang -q -p "read_slang --ignore-assertions -D SYNTHESIS $$dir/alp_pkg.sv $$dir/alp_sram_64x256.sv \
	      $$dir/alp_buffer.sv $$dir/alp_egress_rsp.sv $(REVIEW)/macro_box.sv --top $$unit \
	      $$([ $$unit = alp_buffer ] && echo -G HOLD_DEPTH=$$depth || echo -G TRACKER_ENTRIES=44); \
	      hierarchy -top $$unit; proc; flatten; opt -fast; memory_map; opt -fast; techmap; opt -fast; \
	      tee -q -o $(REVIEW)/flops_$${set}_$$unit.txt stat"; \
	    printf '%-8s %-15s %6s flop bits\n' $$set $$unit \
	      $$(grep -E '\$$_S?DFF' $(REVIEW)/flops_$${set}_$$unit.txt | awk '{ bits += $$1 } END { print bits }'); \
	  done; \
	done

# ----------------------------------------------------------------------------
# Bench cases on both revisions
# ----------------------------------------------------------------------------

# The probe reads the read buffer by name, so it is compiled only into the
# revision 1.1 bench
REVIEW_PATCHED := $(patsubst rtl/%,$(FILL_RTL)/%,$(FILL_DESIGN)) $(FILL_MODELS) $(FILL_BENCH) tests/cases/fill_hold_probe.sv
REVIEW_BASE    := $(patsubst rtl/%,$(FILL_BASE_RTL)/%,$(FILL_DESIGN)) $(FILL_MODELS) $(FILL_BENCH)

$(REVIEW)/%/alp_port_tb: $(FILL_RTL)/.patched $(FILL_BASE_RTL)/.reversed $(FILL_DESIGN) $(FILL_BENCH) tests/cases/fill_hold_probe.sv scripts/asap7_cell_models.pl
	rm -rf $(REVIEW)/$*
	mkdir -p $(REVIEW)/$*
	perl scripts/asap7_cell_models.pl "L" "ICGx1" \
	  $(FILL_KIT)/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v $(FILL_KIT)/empty.v > $(REVIEW)/$*/cells.v
	verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -j $(REVIEW_JOBS) \
	  --top-module alp_port_tb --Mdir $(REVIEW)/$*/obj -o ../alp_port_tb \
	  $(if $(filter patched,$*),$(REVIEW_PATCHED),$(REVIEW_BASE)) $(REVIEW)/$*/cells.v \
	  > $(REVIEW)/$*/build.log 2>&1 || { tail -n 20 $(REVIEW)/$*/build.log; exit 1; }
	test -x $@

# A case passes when the run exits with 0 and its last verdict is BENCH PASS
fill-review-cases: $(REVIEW)/base/alp_port_tb $(REVIEW)/patched/alp_port_tb
	@failed=0; \
	for case in $(REVIEW_CASES); do \
	  case $$case in \
	    bank_run_*)  args="+test=credits +bank_run=$${case#bank_run_}" ;; \
	    workload)    args="+test=workload" ;; \
	    *)           args="+test=credits +$$case" ;; \
	  esac; \
	  for set in base patched; do \
	    log=$(REVIEW)/$$set/$$case.log; \
	    status=0; \
	    timeout 600 $(REVIEW)/$$set/alp_port_tb $$args +seed=$(REVIEW_SEED) +period_ns=1.111 > $$log 2>&1 || status=$$?; \
	    verdict=$$(grep -o 'BENCH [A-Z]*' $$log | tail -n 1); \
	    window=$$(grep -o 'bank conflict: [0-9]* egress flits in the [0-9]* cycles' $$log | tail -n 1 | sed 's/bank conflict: //'); \
	    if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-16s %-8s %-5s %s\n' $$case $$set $$result "$$window"; \
	  done; \
	done; \
	echo "fill-review-cases: $$failed runs failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Runs for one bank against the queue depth
# ----------------------------------------------------------------------------

# A copy of the patched RTL with another read buffer depth, and the bank run
# case for every run length from 23 to 42 on it
REVIEW_DEPTH ?= 8
REVIEW_RUNS  ?= $(shell seq 23 42)

$(REVIEW)/depth%/alp_port_tb: $(FILL_RTL)/.patched $(FILL_BENCH) $(REVIEW)/patched/alp_port_tb
	rm -rf $(REVIEW)/depth$*
	mkdir -p $(REVIEW)/depth$*/rtl
	cp $(FILL_RTL)/*.sv $(REVIEW)/depth$*/rtl/
	sed -i 's/\.HOLD_DEPTH ([^)]*)/.HOLD_DEPTH ($*)/' $(REVIEW)/depth$*/rtl/alp_port.sv
	grep -q 'HOLD_DEPTH ($*)' $(REVIEW)/depth$*/rtl/alp_port.sv
	verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -j $(REVIEW_JOBS) \
	  --top-module alp_port_tb --Mdir $(REVIEW)/depth$*/obj -o ../alp_port_tb \
	  $(patsubst rtl/%,$(REVIEW)/depth$*/rtl/%,$(FILL_DESIGN)) $(FILL_MODELS) $(FILL_BENCH) $(REVIEW)/patched/cells.v \
	  > $(REVIEW)/depth$*/build.log 2>&1 || { tail -n 20 $(REVIEW)/depth$*/build.log; exit 1; }
	test -x $@

fill-review-sweep: $(REVIEW)/patched/alp_port_tb $(REVIEW)/depth$(REVIEW_DEPTH)/alp_port_tb
	@for run in $(REVIEW_RUNS); do \
	  line="run $$run"; \
	  for set in patched depth$(REVIEW_DEPTH); do \
	    log=$(REVIEW)/$$set/run_$$run.log; \
	    $(REVIEW)/$$set/alp_port_tb +test=credits +bank_run=$$run +seed=$(REVIEW_SEED) +period_ns=1.111 > $$log 2>&1; \
	    count=$$(grep -o 'bank conflict: [0-9]* egress flits in the [0-9]* cycles' $$log | sed 's/bank conflict: \([0-9]*\) egress flits in the \([0-9]*\) cycles/\1 of \2/'); \
	    line="$$line  $$set $$count $$(grep -o 'BENCH [A-Z]*' $$log | tail -n 1)"; \
	  done; \
	  echo "$$line"; \
	done

fill-review: fill-review-formal fill-review-flops fill-review-cases
