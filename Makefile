# Wimborne-SF build: library, synthesis, placement and checks
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_THREADS ?= 8
export FLOW_HOME NUM_THREADS

.PHONY: all ci model clean
all: layout

include flow/lib.mk
include flow/synth.mk
include flow/pnr.mk
-include model/model.mk
include flow/checks.mk
include flow/own_checks.mk
include flow/handoff.mk

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

# SIGN-OFF
# The stage stamps hold the thread count, so every result is built with the
# same NUM_THREADS, 8 unless given.
.PHONY: signoff
signoff:
	scripts/signoff.sh

clean:
	rm -rf build/*
