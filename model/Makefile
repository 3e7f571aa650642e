# =============================================================================
# Makefile: lock protocol model checks
# =============================================================================

BUILD      := $(abspath $(CURDIR)/../build/model)
MODELS     := messages pipeline
THREADS    := 4
TIME_LIMIT := 300
RUMUR      ?= rumur
CC         := gcc
CFLAGS     := -std=c11 -O2 -mcx16
SHELL      := /bin/bash

.PHONY: all $(MODELS) checker clean
.NOTPARALLEL:
.SECONDARY:

all: $(MODELS)

# -----------------------------------------------------------------------------
# Model checker
# -----------------------------------------------------------------------------

checker:
	@command -v $(RUMUR) >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) is not installed"; exit 1; }

$(BUILD):
	mkdir -p $@

# -----------------------------------------------------------------------------
# Generate, compile, run
# -----------------------------------------------------------------------------

$(BUILD)/%.c: %.m | checker $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuttering --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only when the verifier exits cleanly within the limit and
# reports no error. Covers that are never hit count as errors.
$(MODELS): %: $(BUILD)/%
	@echo "model $@: running with $(THREADS) threads"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	grep -E 'cover|states, .* rules fired|error\(s\) found|No error found' $(BUILD)/$@.log; \
	if [ $$status -eq 124 ]; then \
	  echo "model $@: FAIL, no result within $(TIME_LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
	  echo "model $@: FAIL after $$elapsed s, trace in $(BUILD)/$@.log"; exit 1; \
	fi; \
	echo "model $@: pass in $$elapsed s"

clean:
	rm -rf $(BUILD)
