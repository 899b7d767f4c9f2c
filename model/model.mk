# =============================================================================
# model.mk
# Protocol model checks with rumur
# =============================================================================

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_THREADS := 3
MODEL_TIMEOUT := 300

MODEL_SOURCES := $(wildcard $(MODEL_DIR)/*.m)
MODEL_LOGS    := $(patsubst $(MODEL_DIR)/%.m,$(MODEL_BUILD)/%.log,$(MODEL_SOURCES))

.PHONY: model model-bad model-force
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
model: $(MODEL_LOGS)
	@test -n "$(MODEL_SOURCES)" || { echo "model: no .m file in $(MODEL_DIR)"; exit 1; }

$(MODEL_BUILD):
	mkdir -p $@

# Generate the verifier
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt package rumur)"; exit 1; }
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

# Compile
$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Check on every call, and keep the log only when the run passed. A time-out,
# a non-zero exit or a log without the verdict and the state count all fail.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier model-force
	@rm -f $@ $@.run
	@status=0; timeout $(MODEL_TIMEOUT) ./$< > $@.run 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* timed out after $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ]; then \
	  sed -n '/error trace for the error/,/^Startstate/p' $@.run | head -5; \
	  echo "model: $* failed (exit $$status), see $@.run"; exit 1; \
	fi; \
	grep -q 'No error found' $@.run || { echo "model: $* has no verdict in $@.run"; exit 1; }; \
	grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $@.run \
	  || { echo "model: $* has no state count in $@.run"; exit 1; }
	@mv $@.run $@

model-force:

# Each broken variant in tests/cases must fail. The patch is applied to a copy
# of the models, and only the model that it names is checked.
MODEL_BAD_CASES := $(wildcard tests/cases/model_*.patch)

model-bad:
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt package rumur)"; exit 1; }
	@for case in $(MODEL_BAD_CASES); do \
	  name=$$(basename $$case .patch); \
	  dir=$(MODEL_BUILD)/bad/$$name; \
	  model=$$(sed -n 's|^--- a/model/\(.*\)\.m$$|\1|p' $$case | head -1); \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(MODEL_DIR) $$dir/ || exit 1; \
	  patch -s -d $$dir -p1 < $$case || { echo "model: $$name does not apply"; exit 1; }; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering \
	    --output $$dir/$$model.c $$dir/model/$$model.m || exit 1; \
	  cc -O2 -mcx16 -o $$dir/$$model.verifier $$dir/$$model.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$dir/$$model.verifier > $$dir/$$model.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ] || grep -q 'No error found' $$dir/$$model.log; then \
	    echo "model: $$name was not caught (exit $$status)"; exit 1; \
	  fi; \
	  echo "model: $$name caught:$$(sed -n '/error trace for the error/{n;n;p;q}' $$dir/$$model.log)," \
	    "$$(grep -c '^Rule ' $$dir/$$model.log) steps"; \
	done
