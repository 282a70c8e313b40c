# Wimborne-SF build: library, synthesis, placement and checks
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_THREADS ?= 8
export FLOW_HOME NUM_THREADS

# SPEED GRADE
# WSF_GRADE selects the grade (1100 or 1200 MHz), whose numbers stand in
# constraints/grades.tcl. The 1,100 MHz grade builds in build/, any other in
# build/grade_GRADE/, and its sign-off levels carry the grade in their names
# (wsf_bank_1200, wsf_top_1200). The flow, the SDCs and the scripts read the
# grade from the environment.
WSF_GRADE ?= 1100
wsf_grade_number = $(or $(shell tclsh scripts/grade.tcl $(WSF_GRADE) $(1)),$(error speed grade $(WSF_GRADE) has no number $(1): see constraints/grades.tcl))
WSF_B := $(if $(filter 1100,$(WSF_GRADE)),build,build/grade_$(WSF_GRADE))
WSF_SUFFIX := $(if $(filter 1100,$(WSF_GRADE)),,_$(WSF_GRADE))
WSF_PERIOD_PS := $(call wsf_grade_number,period_ps)
export WSF_GRADE
export WSF_BUILD := $(WSF_B)

.PHONY: all ci model clean
all: layout

include flow/lib.mk
include flow/synth.mk
include flow/pnr.mk
-include model/model.mk
include flow/checks.mk
include flow/own_checks.mk
include flow/handoff.mk
include flow/metal_eco.mk

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

# SIGN-OFF
# The stage stamps hold the thread count, so every result is built with the
# same NUM_THREADS, 8 unless given.
.PHONY: signoff
signoff:
	scripts/signoff.sh

# RECORD
# Sign-off runs of the built databases that rewrite runs/signoff.csv, which
# make signoff then compares against. The top's run reads the bank's report,
# so the two run in turn. RECORD_ONLY limits both to the checks named, whose
# figures alone are renewed.
SIGNOFF_CORES ?= 6
RECORD_ONLY ?=
.PHONY: record
record:
	signoff run signoff/wsf_bank$(WSF_SUFFIX).toml -j $(SIGNOFF_CORES) --record $(if $(RECORD_ONLY),--only $(RECORD_ONLY))
	signoff run signoff/wsf_top$(WSF_SUFFIX).toml -j $(SIGNOFF_CORES) --record $(if $(RECORD_ONLY),--only $(RECORD_ONLY))

clean:
	rm -rf build/*
