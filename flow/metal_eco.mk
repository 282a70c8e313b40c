# METAL-ONLY ECO
# A change after sign-off rewires spare cells on the signed-off databases
# (build/LEVEL/eco.odb, or build/grade_GRADE/LEVEL/eco.odb) and writes every result under metal_eco there, so
# that the frozen design's own build stays as it is. The change is a list of
# edits for each level, given as WSF_METAL_ECO_EDITS_wsf_bank and
# WSF_METAL_ECO_EDITS_wsf_top; an empty file changes nothing at that level.
# A bank change reaches the top through the bank's new views and GDS, which
# the top's run reads. Any RTL or testbench change is a patch in eco/, which
# is applied to a copy of the sources, and the copy is synthesized again for
# the equivalence proof.
WSF_ECO := $(WSF_B)/metal_eco
WSF_ECO_PATCHES := $(sort $(wildcard eco/*.patch))
WSF_ECO_SCRIPTS := flow/common/metal_eco.tcl flow/common/reroute.tcl $(WSF_FLOW_COMMON) flow/common/clock.tcl
WSF_METAL_ECO_EDITS_wsf_bank ?=
WSF_METAL_ECO_EDITS_wsf_top ?=

# SOURCES
# The sources and design files are copied and the patches applied in name
# order. The sign-off configurations read the design files written here.
WSF_ECO_SOURCES := rtl tb macros design.json designs

.PHONY: metal-eco-source
metal-eco-source: $(WSF_ECO)/source.sha256

$(WSF_ECO)/source.sha256: $(shell find $(WSF_ECO_SOURCES) -type f 2>/dev/null) $(WSF_ECO_PATCHES) scripts/eco_design.py
	@mkdir -p $(WSF_ECO)
	@rm -rf $(WSF_ECO)/source
	@mkdir -p $(WSF_ECO)/source
	@cp -r $(WSF_ECO_SOURCES) $(WSF_ECO)/source/
	@for patch in $(WSF_ECO_PATCHES); do \
	  echo "metal eco: applying $$patch"; \
	  patch -d $(WSF_ECO)/source -p1 --forward --batch < $$patch || exit 1; \
	done
	@$(PYTHON) scripts/eco_design.py $(if $(WSF_SUFFIX),designs/wsf_top$(WSF_SUFFIX).json,design.json) $(WSF_ECO)/source $(WSF_ECO)/wsf_top.json
	@$(PYTHON) scripts/eco_design.py designs/wsf_bank$(WSF_SUFFIX).json $(WSF_ECO)/source $(WSF_ECO)/wsf_bank.json
	@find $(WSF_ECO)/source -type f | sort | xargs sha256sum > $@

# SYNTHESIS
# Without a patch the frozen netlist stands. With one, the patched copy is
# synthesized as the frozen RTL was.
define wsf_eco_synth
$(WSF_ECO)/$(1)/synth.v: $(WSF_ECO)/source.sha256 $(WSF_B)/$(1)/synth.v
	@mkdir -p $$(@D)
	@if [ -z "$(WSF_ECO_PATCHES)" ]; then \
	  cp $(WSF_B)/$(1)/synth.v $(WSF_B)/$(1)/synchronizers.txt $$(@D)/; \
	else \
	  echo "metal eco: synthesizing the patched $(1)"; \
	  env TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) WSF_LEVEL=$(1) WSF_OUT=$$(@D) WSF_LIB_DIR=$(WSF_LIB_DIR) \
	    WSF_KIT=$(WSF_KIT) WSF_RTL="$$(addprefix $(WSF_ECO)/source/,$$(WSF_RTL_$(1)))" \
	    WSF_PARAMS="$$(WSF_PARAMS_$(1))" WSF_BLACKBOXES="$$(WSF_BLACKBOXES_$(1))" WSF_SYNTH_VT="$$(WSF_SYNTH_VT)" \
	    WSF_DONT_USE="$$(WSF_SYNTH_DONT_USE)" WSF_CORE_PERIOD_PS=$(WSF_CORE_PERIOD_PS) \
	    yosys -c flow/synth/synth.tcl > $$(@D)/synth.log 2>&1 \
	    || { tail -20 $$(@D)/synth.log; rm -f $$@; exit 1; }; \
	fi
endef

$(foreach level,wsf_bank wsf_top,$(eval $(call wsf_eco_synth,$(level))))

# ROUTED CHANGE
# wsf_metal_eco LEVEL BANK_VIEWS
define wsf_metal_eco
.PHONY: metal-eco-$(1)
metal-eco-$(1): $(WSF_ECO)/$(1)/eco.sha256

$(WSF_ECO)/$(1)/eco.odb $(WSF_ECO)/$(1)/eco.def $(WSF_ECO)/$(1)/eco.v $(WSF_ECO)/$(1)/eco.spef: $(WSF_ECO)/$(1)/eco.sha256 ;

$(WSF_ECO)/$(1)/eco.sha256: $(WSF_B)/$(1)/eco.odb $(WSF_B)/$(1)/eco.spef $(WSF_ECO)/$(1)/synth.v $(WSF_ECO_SCRIPTS) \
    $(call wsf_script_dir,$(1))/setup.tcl $(2) wsf-always
	@test -n "$$(WSF_METAL_ECO_EDITS_$(1))" || { echo "metal eco: give WSF_METAL_ECO_EDITS_$(1), an edit list or an empty file"; exit 2; }
	@test -f "$$(WSF_METAL_ECO_EDITS_$(1))" || { echo "metal eco: $$(WSF_METAL_ECO_EDITS_$(1)) is missing"; exit 2; }
	@mkdir -p $$(@D)
	@{ sha256sum $(WSF_B)/$(1)/eco.odb $(WSF_B)/$(1)/eco.spef $$(WSF_METAL_ECO_EDITS_$(1)) $(WSF_ECO_SCRIPTS) \
	    $(call wsf_script_dir,$(1))/setup.tcl $(2) $(WSF_LIB_STAMP); echo "threads $(NUM_THREADS)"; \
	    openroad -version 2>&1 | tail -1; } > $$@.new
	@if cmp -s $$@.new $$@ && [ -f $$(@D)/eco.odb ]; then \
	  rm $$@.new; \
	else \
	  echo "$(1): metal eco"; \
	  cp $$(WSF_METAL_ECO_EDITS_$(1)) $$(@D)/edits.txt; \
	  WSF_METAL_ECO_LEVEL=$(1) WSF_METAL_ECO_BASE=$(WSF_B)/$(1)/eco.odb WSF_METAL_ECO_EDITS=$$(@D)/edits.txt \
	    WSF_METAL_ECO_OUT=$$(@D) WSF_BANK_VIEWS=$(WSF_ECO)/wsf_bank/views \
	    $(WSF_OPENROAD) flow/common/metal_eco.tcl > $$(@D)/metal_eco.log 2>&1 \
	    || { tail -20 $$(@D)/metal_eco.log; rm -f $$@.new; exit 1; }; \
	  grep -h "metal eco:" $$(@D)/metal_eco.log; \
	  mv $$@.new $$@; \
	fi
endef

$(eval $(call wsf_metal_eco,wsf_bank,))
$(eval $(call wsf_metal_eco,wsf_top,$(WSF_ECO)/wsf_bank/views.sha256))

# BANK VIEWS AND GDS
# The views are written from the changed bank as the frozen build writes
# them, one corner a session. The GDS is streamed as the frozen build's.
WSF_ECO_BANK_VIEW_FILES := $(addprefix $(WSF_ECO)/wsf_bank/views/,wsf_bank.lef wsf_bank_slow.lib \
  wsf_bank_typical.lib wsf_bank_fast.lib)
$(WSF_ECO_BANK_VIEW_FILES): $(WSF_ECO)/wsf_bank/views.sha256 ;

$(WSF_ECO)/wsf_bank/views.sha256: $(WSF_ECO)/wsf_bank/eco.sha256 flow/bank/abstract.tcl
	@mkdir -p $(WSF_ECO)/wsf_bank/views
	@{ sha256sum $(WSF_ECO)/wsf_bank/eco.odb $(WSF_ECO)/wsf_bank/eco.spef flow/bank/abstract.tcl; } > $@.new
	@if cmp -s $@.new $@ && ls $(WSF_ECO_BANK_VIEW_FILES) > /dev/null 2>&1; then \
	  rm $@.new; \
	else \
	  for corner in slow typical fast; do \
	    echo "wsf_bank: metal eco views, $$corner"; \
	    WSF_BUILD=$(WSF_ECO) WSF_CORNER=$$corner WSF_ABSTRACT_STAGE=eco \
	      $(WSF_OPENROAD) flow/bank/abstract.tcl > $(WSF_ECO)/wsf_bank/views_$$corner.log 2>&1 \
	      || { tail -20 $(WSF_ECO)/wsf_bank/views_$$corner.log; rm -f $@.new; exit 1; }; \
	  done; \
	  mv $@.new $@; \
	fi

# wsf_eco_gds LEVEL LEFS CELLS EMPTY
define wsf_eco_gds
.PHONY: metal-eco-gds-$(1)
metal-eco-gds-$(1): $(WSF_ECO)/$(1)/final.gds

$(WSF_ECO)/$(1)/final.gds: $(WSF_ECO)/$(1)/eco.sha256 $(2) $(3)
	@echo "$(1): metal eco gds"
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(WSF_PLATFORM)/KLayout/asap7.lyt \
	    --output $(WSF_ECO)/$(1)/klayout.lyt --reference-dir $(WSF_ECO)/$(1) --lef-files $(2) \
	  && GDS_ALLOW_EMPTY='$(4)' klayout -zz -rd design_name=$(1) -rd in_def=$(WSF_ECO)/$(1)/eco.def \
	    -rd in_files="$(3)" -rd seal_file= -rd layer_map= -rd tech_file=$(WSF_ECO)/$(1)/klayout.lyt \
	    -rd out_file=$$@ -r $(FLOW_HOME)/util/def2stream.py > $(WSF_ECO)/$(1)/gds.log 2>&1 \
	  || { tail -20 $(WSF_ECO)/$(1)/gds.log; rm -f $$@; exit 1; }
	@grep -h "WARNING\|ERROR" $(WSF_ECO)/$(1)/gds.log || true
endef

$(eval $(call wsf_eco_gds,wsf_bank,$(WSF_GDS_LEFS),$(WSF_GDS_CELLS),fakeram_.*))
$(eval $(call wsf_eco_gds,wsf_top,$(WSF_GDS_LEFS) $(WSF_PLATFORM)/lef/fakeregfile_128x64.lef \
  $(WSF_ECO)/wsf_bank/views/wsf_bank.lef,$(WSF_GDS_CELLS) $(WSF_ECO)/wsf_bank/final.gds,fakeram_.*|fakeregfile_.*))

# SIGN-OFF, FLAT TIMING AND HAND-OFF
# Each level has its own configuration, with the frozen limits and a
# [frozen] table on its base database. The top's run reads the changed
# bank's report for its levels check, so the two run in turn.
.PHONY: metal-eco metal-eco-signoff metal-eco-flat-timing metal-eco-handoff
metal-eco: $(WSF_ECO)/wsf_top/final.gds

metal-eco-signoff: metal-eco
	signoff run signoff/wsf_bank$(WSF_SUFFIX)_metal_eco.toml -j $(SIGNOFF_CORES)
	signoff run signoff/wsf_top$(WSF_SUFFIX)_metal_eco.toml -j $(SIGNOFF_CORES)

metal-eco-flat-timing: $(WSF_ECO)/wsf_top/eco.sha256
	$(MAKE) flat-timing WSF_OWN_CHECKS=$(WSF_ECO)/own_checks \
	  WSF_FLAT_TOP_NETLIST=$(WSF_ECO)/wsf_top/eco.v WSF_FLAT_BANK_NETLIST=$(WSF_ECO)/wsf_bank/eco.v \
	  WSF_FLAT_TOP_SPEF=$(WSF_ECO)/wsf_top/eco.spef WSF_FLAT_BANK_SPEF=$(WSF_ECO)/wsf_bank/eco.spef

metal-eco-handoff: metal-eco
	WSF_BUILD=$(WSF_ECO) WSF_KIT_LEFS="$(WSF_KIT_LEFS)" scripts/handoff.sh $(WSF_ECO)/handoff
