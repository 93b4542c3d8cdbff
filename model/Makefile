# Protocol models

BUILD_DIR ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR ?= rumur
RUMUR_FLAGS := --threads $(THREADS) --set-capacity 2147483648 --pack-state off
CC := gcc
CFLAGS := -O2 -mcx16

SHELL := /bin/bash
.SHELLFLAGS := -e -o pipefail -c

# Variants are named model-fault, and fault 0 is the design as specified
# A message variant named with -lend- models a lane with four banks, whose tail region lends half to the head region.
CORRECT := message-0 message-lend-0 pipeline-0
FAULTS := message-1 message-2 message-3 message-lend-4 message-lend-5 pipeline-1

# Violation each fault must find
EXPECT_message-1 := property "accepted flits reach the core" violated
EXPECT_message-2 := invariant "spilled count matches held flits" failed
EXPECT_message-3 := property "accepted flits reach the core" violated
EXPECT_message-lend-4 := staging slot overwritten
EXPECT_message-lend-5 := staging slot read before written
EXPECT_pipeline-1 := flit delivered out of order

model_of = $(firstword $(subst -, ,$1))
fault_of = $(lastword $(subst -, ,$1))
lend_of = $(if $(findstring -lend-,$1),true,false)

.PHONY: all faults clean
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

all: $(CORRECT:%=$(BUILD_DIR)/%.pass)

faults: $(FAULTS:%=$(BUILD_DIR)/%.found)

# Set the fault and lending constants
$(BUILD_DIR)/%.m: $$(call model_of,$$*).m
	@mkdir -p $(@D)
	sed -e 's/^  FAULT : 0;/  FAULT : $(call fault_of,$*);/' \
	    -e 's/^  LEND : false;/  LEND : $(call lend_of,$*);/' $< > $@
	grep -q '^  FAULT : $(call fault_of,$*);' $@
	$(if $(findstring -lend-,$*),grep -q '^  LEND : true;' $@)

# Generate and compile the verifier
$(BUILD_DIR)/%.c: $(BUILD_DIR)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD_DIR)/%.bin: $(BUILD_DIR)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Run a correct model, which must finish without an error
$(BUILD_DIR)/%.pass: $(BUILD_DIR)/%.bin
	@echo "model $*: checking, at most $(TIME_LIMIT) s"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD_DIR)/$*.log 2>&1 || status=$$?; \
	 grep -E '^\s+[0-9]+ states,' $(BUILD_DIR)/$*.log || true; \
	 if [ $$status -eq 124 ]; then echo "model $*: FAIL, time limit reached"; exit 1; fi; \
	 if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD_DIR)/$*.log; then \
	   grep -A2 -E 'error trace for|violated' $(BUILD_DIR)/$*.log || true; \
	   echo "model $*: FAIL, see $(BUILD_DIR)/$*.log"; exit 1; fi
	@echo "model $*: PASS"
	@touch $@

# Run a fault, which must find its own violation
$(BUILD_DIR)/%.found: $(BUILD_DIR)/%.bin
	@echo 'fault $*: expecting $(EXPECT_$*)'
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD_DIR)/$*.log 2>&1 || status=$$?; \
	 grep -E '^\s+[0-9]+ states,' $(BUILD_DIR)/$*.log || true; \
	 if [ $$status -eq 124 ]; then echo "fault $*: FAIL, time limit reached"; exit 1; fi; \
	 if [ $$status -eq 0 ] || ! grep -qF '$(EXPECT_$*)' $(BUILD_DIR)/$*.log; then \
	   grep -A2 -E 'error trace for|violated' $(BUILD_DIR)/$*.log || true; \
	   echo "fault $*: FAIL, violation not found"; exit 1; fi
	@echo "fault $*: found"
	@touch $@

clean:
	rm -rf $(BUILD_DIR)
