FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
WSF_KIT ?= $(FLOW_HOME)/platforms/asap7
WSF_LIB_DIR := build/lib
WSF_REMOVED_CELLS := flow/lib/removed_cells.txt

# KIT FILES
WSF_VTS := LVT RVT SLVT
WSF_CORNERS := SS TT FF
wsf_groups = AO_$(1)_$(2)_nldm_211120 OA_$(1)_$(2)_nldm_211120 INVBUF_$(1)_$(2)_nldm_220122 \
  SIMPLE_$(1)_$(2)_nldm_211120 SEQ_$(1)_$(2)_nldm_220123
WSF_KIT_LIBS := $(foreach vt,$(WSF_VTS),$(foreach corner,$(WSF_CORNERS), \
  $(patsubst %,$(WSF_KIT)/lib/NLDM/asap7sc7p5t_%.lib.gz,$(filter-out SEQ%,$(call wsf_groups,$(vt),$(corner)))) \
  $(patsubst %,$(WSF_KIT)/lib/NLDM/asap7sc7p5t_%.lib,$(filter SEQ%,$(call wsf_groups,$(vt),$(corner))))))
WSF_KIT_LEFS := $(foreach vt,L R SL,$(WSF_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# RESTRICTED LIBRARY
wsf_libs = $(foreach vt,$(2),$(patsubst %,$(WSF_LIB_DIR)/asap7sc7p5t_%.lib,$(call wsf_groups,$(vt),$(1))))
WSF_LIBS_SS := $(call wsf_libs,SS,$(WSF_VTS))
WSF_LIBS_TT := $(call wsf_libs,TT,$(WSF_VTS))
WSF_LIBS_FF := $(call wsf_libs,FF,$(WSF_VTS))
WSF_LEFS := $(foreach vt,L R SL,$(WSF_LIB_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
WSF_TECH_LEF := $(WSF_KIT)/lef/asap7_tech_1x_201209.lef
WSF_LIB_STAMP := $(WSF_LIB_DIR)/restricted.sha256

# MACROS
# The kit's macro views are used in place, and they have only a typical view.
WSF_MACROS := fakeram_256x128 fakeregfile_128x64
WSF_MACRO_LIBS := $(patsubst %,$(WSF_KIT)/lib/NLDM/%.lib,$(WSF_MACROS))
WSF_MACRO_LEFS := $(patsubst %,$(WSF_KIT)/lef/%.lef,$(WSF_MACROS))

# DONT USE
# Cells that stay in the library but that no step may choose. The reasons are in doc/library.rst.
WSF_DONT_USE := DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* NAND5xp2_ASAP7_75t_* NOR5xp2_ASAP7_75t_*
WSF_SYNTH_DONT_USE := $(WSF_DONT_USE) HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

.PHONY: lib wsf-always
lib: $(WSF_LIB_STAMP)

# The stamp holds the hashes of the kit files and of the script, and the library and the removed-cell list are
# written again only when they change or an output is missing.
$(WSF_LIB_STAMP): wsf-always
	@mkdir -p $(@D)
	@sha256sum scripts/restrict_lib.py $(WSF_KIT_LIBS) $(WSF_KIT_LEFS) > $@.new
	@if cmp -s $@.new $@ && ls $(WSF_LIBS_SS) $(WSF_LIBS_TT) $(WSF_LIBS_FF) $(WSF_LEFS) $(WSF_REMOVED_CELLS) \
	    > /dev/null 2>&1; then \
	  rm $@.new; \
	else \
	  $(PYTHON) scripts/restrict_lib.py --platform $(WSF_KIT) --out $(WSF_LIB_DIR) --list $(WSF_REMOVED_CELLS) \
	    && mv $@.new $@; \
	fi
