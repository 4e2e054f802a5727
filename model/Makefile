# ============================================================================
# Makefile  Murphi protocol models built and run with rumur
# ============================================================================

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD   := $(ROOT)/build/model
MODELS  := ring_messages sequence_checker
THREADS := 4
LIMIT   ?= 300

RUMUR   ?= rumur
CC      ?= cc

.PHONY: model clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.pass)

# Verifier generation
$(BUILD)/%.c: $(ROOT)/model/%.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A run passes only when the verifier exits cleanly inside the limit and
# reports no error. A time-out, a crash or an error fails the target.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	rm -f $@
	/usr/bin/time -f "elapsed %e s" timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ]; then cat $(BUILD)/$*.log; echo "$*: verifier failed with status $$status"; exit 1; fi
	grep -q "No error found" $(BUILD)/$*.log
	grep -E "states, .*rules fired|^elapsed" $(BUILD)/$*.log > $@
	echo "$*: pass"; cat $@

clean:
	rm -rf $(BUILD)
