ifndef WSF_LIB_DIR
include flow/lib.mk
endif

WSF_CORE_PERIOD_PS := $(WSF_PERIOD_PS)
WSF_SYNTH_VT ?= LVT RVT

# LEVELS
WSF_RTL_wsf_bank ?= $(wildcard rtl/wsf_pkg.sv rtl/common/*.sv rtl/bank/*.sv)
WSF_PARAMS_wsf_bank ?=
WSF_BLACKBOXES_wsf_bank :=

# The top is synthesized with the hardened bank as a black box, so it reads the bank's RTL for its ports only.
WSF_RTL_wsf_top ?= $(wildcard rtl/wsf_pkg.sv rtl/common/*.sv rtl/bank/*.sv rtl/top/*.sv)
WSF_PARAMS_wsf_top ?=
WSF_BLACKBOXES_wsf_top := wsf_bank

# SYNTHESIS
# Each level has a stamp with the hashes of its inputs and settings. Yosys runs when the stamp would change or the
# netlist or the list of synchronizer paths is missing, and the netlist stands only when it holds no excluded cell.
define wsf_synth_level
.PHONY: synth-$(1)
synth-$(1): $(WSF_B)/$(1)/synth.sha256

$(WSF_B)/$(1)/synth.v $(WSF_B)/$(1)/synchronizers.txt: $(WSF_B)/$(1)/synth.sha256 ;

$(WSF_B)/$(1)/synth.sha256: $(WSF_LIB_STAMP) wsf-always
	@mkdir -p $$(@D)
	@{ sha256sum flow/synth/synth.tcl scripts/count_excluded.py $(WSF_REMOVED_CELLS) $(WSF_LIB_STAMP) \
	    $$(WSF_RTL_$(1)) $(WSF_MACRO_LIBS); \
	  echo "$$(WSF_PARAMS_$(1)) / $$(WSF_SYNTH_VT) / $$(WSF_SYNTH_DONT_USE) / $(WSF_CORE_PERIOD_PS)"; } > $$@.new
	@if cmp -s $$@.new $$@ && [ -f $(WSF_B)/$(1)/synth.v ] && [ -f $(WSF_B)/$(1)/synchronizers.txt ]; then \
	  rm $$@.new; \
	else \
	  echo "synthesizing $(1)"; \
	  env TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) WSF_LEVEL=$(1) WSF_OUT=$(WSF_B)/$(1) WSF_LIB_DIR=$(WSF_LIB_DIR) \
	    WSF_KIT=$(WSF_KIT) WSF_RTL="$$(WSF_RTL_$(1))" WSF_PARAMS="$$(WSF_PARAMS_$(1))" \
	    WSF_BLACKBOXES="$$(WSF_BLACKBOXES_$(1))" WSF_SYNTH_VT="$$(WSF_SYNTH_VT)" \
	    WSF_DONT_USE="$$(WSF_SYNTH_DONT_USE)" WSF_CORE_PERIOD_PS=$(WSF_CORE_PERIOD_PS) \
	    yosys -c flow/synth/synth.tcl > $(WSF_B)/$(1)/synth.log 2>&1 \
	    || { tail -20 $(WSF_B)/$(1)/synth.log; rm $$@.new; exit 1; }; \
	  sed -n '1,/^SLVT share/p' $(WSF_B)/$(1)/synth_cells.rpt; \
	  $(PYTHON) scripts/count_excluded.py --list $(WSF_REMOVED_CELLS) $(WSF_B)/$(1)/synth.v \
	    || { rm $$@.new; exit 1; }; \
	  mv $$@.new $$@; \
	fi
endef

$(foreach level,wsf_bank wsf_top,$(eval $(call wsf_synth_level,$(level))))

.PHONY: synth
synth: synth-wsf_bank synth-wsf_top
