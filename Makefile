# ===========================================================================
# Makefile : build, test and sign-off of pns_segmenter
# ===========================================================================

DESIGN   := pns_segmenter
BUILD    := build
THREADS  ?= 8
PYTHON   ?= python3

.PHONY: all test model-test cases bench early signoff clean

all: place

# Tool commands
-include tools/tools.mk

# Layout stages
-include flow/flow.mk

$(BUILD):
	mkdir -p $(BUILD)

# Reference model
model-test:
	$(PYTHON) -m pytest -q model/tests

cases:
	$(PYTHON) tests/gen_cases.py

clean:
	rm -rf $(BUILD)/*
