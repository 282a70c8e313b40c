PYTHON ?= python3

# FOUR-STATE SIMULATION
.PHONY: xcheck
xcheck:
	scripts/xcheck.sh

# LOGS ACROSS A CORE RESET
.PHONY: log-reset
log-reset:
	scripts/log_reset.sh

# SLVT SHARE
# The share is taken on the stage given (synth, floorplan, place, clock or a later database), so that cells added
# by repair and the clock tree are counted once that stage exists.
WSF_SLVT_STAGE ?= place
WSF_SLVT_LIMIT ?= 28
wsf_slvt_input = $(WSF_B)/$(1)/$(if $(filter synth,$(WSF_SLVT_STAGE)),synth.v,$(WSF_SLVT_STAGE).odb)

define wsf_slvt_level
.PHONY: slvt-$(1)
slvt-$(1): $(call wsf_slvt_input,$(1))
	$(PYTHON) scripts/slvt_share.py --limit $(WSF_SLVT_LIMIT) $$<
endef

$(foreach level,wsf_bank wsf_top,$(eval $(call wsf_slvt_level,$(level))))
