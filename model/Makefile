# Murphi models of the bank pipeline and the crossbar

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL := $(ROOT)/model
BUILD := $(ROOT)/build/model

RUMUR ?= rumur
CC := cc
RUMUR_FLAGS := --threads 2 --pack-state off --colour off
MODEL_CFLAGS := -O2 -mcx16
TIME_LIMIT := 300

MODELS := bank_pipeline crossbar

# name:model:constant:value, each a copy of a model with one constant changed
FAULTS := \
  bank-start-rule:bank_pipeline:FAULT:1 \
  bank-no-merge:bank_pipeline:FAULT:2 \
  bank-own-timestamp:bank_pipeline:FAULT:3 \
  crossbar-advance:crossbar:FAULT:1 \
  crossbar-fixed-priority:crossbar:FAULT:2 \
  crossbar-lane-order:crossbar:ORDER_SCOPE:1

.PHONY: all model-faults $(MODELS)

all: $(MODELS)

$(BUILD) $(BUILD)/faults:
	mkdir -p $@

$(BUILD)/%.c: $(MODEL)/%.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A time-out, a crash or any error fails the target.
$(MODELS): %: $(BUILD)/%
	@status=0; timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -v 'states explored in' $(BUILD)/$*.log | tail -n 20; \
	if [ $$status -eq 124 ]; then echo "$*: time-out after $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$*: failed (exit $$status)"; exit 1; fi; \
	grep -q 'No error found' $(BUILD)/$*.log || { echo "$*: no result in the log"; exit 1; }; \
	grep -m1 -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'

# Every variant must fail. The rules fired give the counterexample cycle by cycle.
model-faults: | $(BUILD)/faults
	@for fault in $(FAULTS); do \
	  IFS=: read name model constant value <<< "$$fault"; \
	  base=$(BUILD)/faults/$$name; \
	  sed "s/^  $$constant : 0;/  $$constant : $$value;/" $(MODEL)/$$model.m > $$base.m; \
	  grep -q "^  $$constant : $$value;" $$base.m || { echo "$$name: $$constant not found"; exit 1; }; \
	  echo "$(RUMUR) $(RUMUR_FLAGS) --output $$base.c $$base.m"; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$base.c $$base.m; \
	  echo "$(CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread"; \
	  $(CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread; \
	  status=0; timeout $(TIME_LIMIT) $$base > $$base.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then echo "$$name: time-out after $(TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $$base.log; then \
	    echo "$$name: not caught (exit $$status)"; exit 1; \
	  fi; \
	  echo "== $$name"; \
	  grep -E 'failed|assertion|read of undefined' $$base.log | head -n 1; \
	  grep -E '^(Startstate|Rule) ' $$base.log | sed 's/ fired\.$$//'; \
	done
