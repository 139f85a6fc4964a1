# Reference model and protocol models

MODEL_BUILD := build/model
MODEL_PYTHON ?= python3
MODEL_RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_SPECS := $(wildcard model/*.m)
MODEL_CHECKERS := $(patsubst model/%.m,$(MODEL_BUILD)/%,$(MODEL_SPECS))

.PHONY: model model-check vectors

# run every Murphi model, failing on an error, a deadlock or a time-out
model: $(MODEL_CHECKERS)
	@set -e; \
	for checker in $(MODEL_CHECKERS); do \
	  echo "model: running $$checker"; \
	  start=$$(date +%s); \
	  if timeout $(MODEL_TIMEOUT) $$checker > $$checker.log 2>&1; then \
	    grep -E "No error found|states, " $$checker.log; \
	    echo "model: $$checker passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -60 $$checker.log; \
	    echo "model: $$checker FAILED (log in $$checker.log)"; \
	    exit 1; \
	  fi; \
	done

# generate and compile each checker
$(MODEL_CHECKERS): $(MODEL_BUILD)/%: model/%.m
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --threads $(MODEL_THREADS) --output $@.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread

model-check:
	$(MODEL_PYTHON) model/trenc_model.py --self-test

vectors:
	$(MODEL_PYTHON) model/trenc_model.py --vectors tests/cases/counts_groups.hex tests/cases/counts_beats.hex
