# HAND-OFF VIEWS
# GDS, LEF, Liberty at the slow and fast corners, logical and physical
# netlists, SPEF, the SDC of each mode and the spare list for both levels,
# taken from the databases that sign-off reads: the ECO stage output of each
# level. The folder is written anew on every call and ends with its manifest
# and check.
WSF_HANDOFF ?= $(WSF_B)/handoff
WSF_HANDOFF_SCRIPTS := scripts/handoff.sh scripts/handoff_netlist.tcl scripts/handoff_liberty.tcl \
  scripts/spare_list.tcl scripts/clock_trace.tcl scripts/handoff_manifest.py scripts/check_handoff.py
WSF_HANDOFF_INPUTS := $(WSF_B)/wsf_bank/eco.odb $(WSF_BANK_ECO) $(WSF_B)/wsf_bank/final.gds $(WSF_BANK_VIEW_FILES) \
  $(WSF_B)/wsf_top/eco.odb $(WSF_TOP_ECO) $(WSF_B)/wsf_top/final.gds \
  $(foreach level,wsf_bank wsf_top,$(foreach mode,func shift,constraints/$(level)_$(mode).sdc))

.PHONY: handoff check-handoff
handoff: $(WSF_HANDOFF_INPUTS) $(WSF_HANDOFF_SCRIPTS) $(WSF_LIB_STAMP)
	WSF_KIT_LEFS="$(WSF_KIT_LEFS)" scripts/handoff.sh $(WSF_HANDOFF)

# The check alone, on a folder that holds a MANIFEST.tsv
check-handoff: scripts/check_handoff.py
	$(PYTHON) scripts/check_handoff.py $(WSF_HANDOFF)/MANIFEST.tsv --lef $(WSF_KIT_LEFS)
