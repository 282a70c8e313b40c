# Wimborne-SF build: library, synthesis, placement and checks
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_THREADS ?= 4
export FLOW_HOME NUM_THREADS

.PHONY: all ci model clean
all: place

include flow/lib.mk
include flow/synth.mk
include flow/pnr.mk
-include model/model.mk
include flow/checks.mk
include flow/own_checks.mk

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

clean:
	rm -rf build/*
