WSF_OWN_CHECKS := $(WSF_B)/own_checks

# The bank's views as a folder. The scripts take it as WSF_BANK_VIEWS, the
# name the top's flow reads, which in make is the list of view files.
WSF_CHECK_BANK_VIEWS ?= $(WSF_B)/wsf_bank/views

# SCAN SHIFT
# Every chain of a level is traced in the netlist written from the given
# stage's database and then shifted in simulation. At the top the bank
# chains are only traced through the bank instances, since the banks are
# shifted in their own run.
WSF_SCAN_STAGE ?= place
WSF_SCAN_INPUT_wsf_bank ?= $(WSF_B)/wsf_bank/$(WSF_SCAN_STAGE).odb
WSF_SCAN_INPUT_wsf_top ?= $(WSF_B)/wsf_top/$(WSF_SCAN_STAGE).odb
WSF_SCAN_FILES := scripts/scan_shift.sh scripts/scan_chains.py tests/scan/scan_shift_tb.sv tests/scan/asap7_icg.v

define wsf_scan_shift
.PHONY: scan-shift-$(1)
scan-shift-$(1): $$(WSF_SCAN_INPUT_$(1)) $(WSF_B)/$(1)/synchronizers.txt $(WSF_SCAN_FILES)
	WSF_BANK_VIEWS=$(WSF_CHECK_BANK_VIEWS) scripts/scan_shift.sh $(1) $$(WSF_SCAN_INPUT_$(1)) \
	  $(WSF_OWN_CHECKS)/scan_$(1)
endef

$(foreach level,wsf_bank wsf_top,$(eval $(call wsf_scan_shift,$(level))))

.PHONY: scan-shift
scan-shift: scan-shift-wsf_bank scan-shift-wsf_top

# SCAN STITCH
# The stitcher runs on a small netlist with two reset-gated synchronizers. It
# must move a plain flop to the end of a chain that would end on their first
# stages, and refuse a chain of first stages alone and a listed wrapper
# that matches no flop. The reorder by clock tree runs on a chain whose
# tail buffer also drives a functional gate, which must keep its source.
WSF_STITCH_FILES := tests/scan/stitch_sync.tcl tests/scan/reorder_tail.tcl flow/common/scan.tcl \
  $(addprefix tests/cases/,scan_sync_netlist.v scan_sync_placement.txt scan_sync_wrappers.txt scan_sync_wrappers_lost.txt \
    scan_reorder_netlist.v scan_reorder_placement.txt scan_reorder_wrappers.txt)

.PHONY: scan-stitch
scan-stitch: $(WSF_STITCH_FILES)
	@mkdir -p $(WSF_OWN_CHECKS)/scan_stitch
	@status=0; \
	for case in tail only lost; do \
	  log=$(WSF_OWN_CHECKS)/scan_stitch/$$case.log; \
	  STITCH_CASE=$$case $(WSF_OPENROAD) tests/scan/stitch_sync.tcl > $$log 2>&1; \
	  result=$$?; \
	  grep "^chain\|^STITCH SYNC" $$log; \
	  if [ $$result -ne 0 ] || ! grep -q "^STITCH SYNC PASS" $$log; then \
	    echo "STITCH SYNC FAIL: $$case (exit $$result), see $$log"; \
	    status=1; \
	  fi; \
	done; \
	log=$(WSF_OWN_CHECKS)/scan_stitch/reorder_tail.log; \
	$(WSF_OPENROAD) tests/scan/reorder_tail.tcl > $$log 2>&1; \
	result=$$?; \
	grep "^chain\|^func_gate\|^SCAN REORDER" $$log; \
	if [ $$result -ne 0 ] || ! grep -q "^SCAN REORDER PASS" $$log; then \
	  echo "SCAN REORDER FAIL (exit $$result), see $$log"; \
	  status=1; \
	fi; \
	exit $$status

# ROUTED RESULTS
# The database and netlist that sign-off reads: the ECO stage output of each
# level. Both hold every cell that the tree,
# repair, hold fixing, taps and fill added. The floorplan check reads the
# synthesized netlist beside the database.
WSF_ROUTED_DB_wsf_bank ?= $(WSF_B)/wsf_bank/eco.odb
WSF_ROUTED_NETLIST_wsf_bank ?= $(WSF_B)/wsf_bank/eco.v
WSF_ROUTED_DB_wsf_top ?= $(WSF_B)/wsf_top/eco.odb
WSF_ROUTED_NETLIST_wsf_top ?= $(WSF_B)/wsf_top/eco.v

# The speed grade's SLVT budget of each level, below the 28% limit
WSF_SLVT_BUDGET_wsf_bank := $(call wsf_grade_number,slvt_budget_bank)
WSF_SLVT_BUDGET_wsf_top := $(call wsf_grade_number,slvt_budget_top)

define wsf_routed_checks
.PHONY: excluded-routed-$(1) slvt-routed-$(1) check-floorplan-routed-$(1) scan-shift-routed-$(1)
excluded-routed-$(1): $$(WSF_ROUTED_DB_$(1)) $$(WSF_ROUTED_NETLIST_$(1)) scripts/count_excluded.py $(WSF_REMOVED_CELLS)
	$(PYTHON) scripts/count_excluded.py --list $(WSF_REMOVED_CELLS) $$(WSF_ROUTED_DB_$(1)) $$(WSF_ROUTED_NETLIST_$(1))

slvt-routed-$(1): $$(WSF_ROUTED_DB_$(1)) scripts/slvt_share.py
	$(PYTHON) scripts/slvt_share.py --limit $(WSF_SLVT_LIMIT) --budget $$(WSF_SLVT_BUDGET_$(1)) $$(WSF_ROUTED_DB_$(1))

check-floorplan-routed-$(1): $$(WSF_ROUTED_DB_$(1)) scripts/check_floorplan.py
	openroad -python -no_splash -exit scripts/check_floorplan.py $(1) $$(WSF_ROUTED_DB_$(1))

scan-shift-routed-$(1): $$(WSF_ROUTED_DB_$(1)) $(WSF_B)/$(1)/synchronizers.txt $(WSF_SCAN_FILES)
	WSF_BANK_VIEWS=$(WSF_CHECK_BANK_VIEWS) scripts/scan_shift.sh $(1) $$(WSF_ROUTED_DB_$(1)) \
	  $(WSF_OWN_CHECKS)/scan_routed_$(1)
endef

$(foreach level,wsf_bank wsf_top,$(eval $(call wsf_routed_checks,$(level))))

# SPARE CELLS
# The largest distance from a register to the nearest spare of each kind,
# against the limit in um that the floorplan notes give for each level. The
# database is not a prerequisite, since naming it would start its stages, so
# a missing one fails in the script.
WSF_SPARE_INPUT_wsf_bank ?= $(WSF_B)/wsf_bank/eco.odb
WSF_SPARE_INPUT_wsf_top ?= $(WSF_B)/wsf_top/eco.odb
WSF_SPARE_DISTANCE_wsf_bank ?= 45
WSF_SPARE_DISTANCE_wsf_top ?= 60

define wsf_spare_distance
.PHONY: check-spares-$(1)
check-spares-$(1): scripts/spare_distance.tcl scripts/clock_trace.tcl
	WSF_SPARE_DB=$$(WSF_SPARE_INPUT_$(1)) WSF_SPARE_DISTANCE=$$(WSF_SPARE_DISTANCE_$(1)) WSF_SPARE_LEVEL=$(1) \
	  WSF_SPARE_REPORT=$(WSF_OWN_CHECKS)/spares_$(1)/report.txt $(WSF_OPENROAD) scripts/spare_distance.tcl
endef

$(foreach level,wsf_bank wsf_top,$(eval $(call wsf_spare_distance,$(level))))

# The check and the spare list on a small placed design with two kits. A
# far register, a missing kind, a clock without spare flops, an untraced
# clock of a register or a spare flop, no spares and no database must each
# fail, and the design as written must pass.
WSF_SPARE_SELFTEST_FILES := tests/spares/spare_selftest.sh tests/spares/spare_case.tcl scripts/spare_distance.tcl \
  scripts/spare_list.tcl scripts/clock_trace.tcl tests/cases/spare_netlist.v tests/cases/spare_placement.txt

.PHONY: check-spares-selftest
check-spares-selftest: $(WSF_SPARE_SELFTEST_FILES)
	tests/spares/spare_selftest.sh $(WSF_OWN_CHECKS)/spares_selftest

# FLAT TIMING
# Both levels' netlists and parasitics as sign-off reads them, the bank's
# under each of its four instances, with setup at the slow corner and hold
# at the fast one, each corner in a run of its own.
WSF_FLAT_TOP_NETLIST ?= $(WSF_B)/wsf_top/eco.v
WSF_FLAT_BANK_NETLIST ?= $(WSF_B)/wsf_bank/eco.v
WSF_FLAT_TOP_SPEF ?= $(WSF_B)/wsf_top/eco.spef
WSF_FLAT_BANK_SPEF ?= $(WSF_B)/wsf_bank/eco.spef
WSF_FLAT_SKEW_LIMIT ?= 100
WSF_FLAT_CLOCKS ?= propagated

# wsf_flat_corners TOP_NETLIST BANK_NETLIST TOP_SPEF BANK_SPEF PARASITICS
# Both corners run even when the first fails, and the worse status is kept.
define wsf_flat_corners
	@mkdir -p $(WSF_OWN_CHECKS)/flat_timing
	@status=0; \
	for corner in slow fast; do \
	  WSF_FLAT_CORNER=$$corner WSF_FLAT_TOP_NETLIST=$(1) WSF_FLAT_BANK_NETLIST=$(2) WSF_FLAT_TOP_SPEF=$(3) \
	    WSF_FLAT_BANK_SPEF=$(4) WSF_FLAT_PARASITICS=$(5) WSF_FLAT_SKEW_LIMIT=$(WSF_FLAT_SKEW_LIMIT) \
	    WSF_FLAT_CLOCKS=$(WSF_FLAT_CLOCKS) WSF_FLAT_REPORTS=$(WSF_OWN_CHECKS)/flat_timing \
	    timeout 3600 sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	    > $(WSF_OWN_CHECKS)/flat_timing/$$corner.log 2>&1; \
	  result=$$?; \
	  grep -v "^Warning" $(WSF_OWN_CHECKS)/flat_timing/$$corner.log; \
	  if ! grep -q "^FLAT TIMING" $(WSF_OWN_CHECKS)/flat_timing/$$corner.log; then \
	    echo "FLAT TIMING FAIL: $$corner corner gave no verdict (exit $$result)"; \
	    result=2; \
	  fi; \
	  [ $$result -le $$status ] || status=$$result; \
	done; \
	exit $$status
endef

.PHONY: flat-timing
flat-timing: scripts/flat_timing.tcl $(WSF_FLAT_TOP_NETLIST) $(WSF_FLAT_BANK_NETLIST) $(WSF_FLAT_TOP_SPEF) \
  $(WSF_FLAT_BANK_SPEF)
	$(call wsf_flat_corners,$(WSF_FLAT_TOP_NETLIST),$(WSF_FLAT_BANK_NETLIST),$(WSF_FLAT_TOP_SPEF),$(WSF_FLAT_BANK_SPEF),extracted)

# FLAT TIMING BEFORE ROUTING
# Netlists and placement-estimated parasitics written from the given
# databases. Before the clock trees exist, WSF_FLAT_CLOCKS = ideal gives
# the slack, and the skew is then not measured and fails.
WSF_FLAT_BANK_DB ?= $(WSF_B)/wsf_bank/place.odb
WSF_FLAT_TOP_DB ?= $(WSF_B)/wsf_top/global_route.odb
WSF_FLAT_ESTIMATES := $(WSF_OWN_CHECKS)/flat

.PHONY: flat-timing-estimated
flat-timing-estimated: scripts/flat_timing.tcl $(WSF_FLAT_BANK_DB) $(WSF_FLAT_TOP_DB)
	@mkdir -p $(WSF_FLAT_ESTIMATES)
	@for level in wsf_bank wsf_top; do \
	  database=$$([ $$level = wsf_bank ] && echo $(WSF_FLAT_BANK_DB) || echo $(WSF_FLAT_TOP_DB)); \
	  WSF_FLAT_ESTIMATE_DB=$$database WSF_FLAT_ESTIMATE_OUT=$(WSF_FLAT_ESTIMATES)/$$level \
	    WSF_BANK_VIEWS=$(WSF_CHECK_BANK_VIEWS) \
	    openroad -no_init -no_splash -exit scripts/flat_timing.tcl > $(WSF_FLAT_ESTIMATES)/$$level.log 2>&1 \
	    || { tail -5 $(WSF_FLAT_ESTIMATES)/$$level.log; exit 2; }; \
	  tail -1 $(WSF_FLAT_ESTIMATES)/$$level.log; \
	done
	$(call wsf_flat_corners,$(WSF_FLAT_ESTIMATES)/wsf_top.v,$(WSF_FLAT_ESTIMATES)/wsf_bank.v,$(WSF_FLAT_ESTIMATES)/wsf_top.spef,$(WSF_FLAT_ESTIMATES)/wsf_bank.spef,estimated)

# ROUTED BANK UNDER AN UNROUTED TOP
# The routed bank's netlist and SPEF with the top's netlist and placement
# estimates from WSF_FLAT_TOP_DB, while the top is not yet routed.
.PHONY: flat-timing-top-estimated
flat-timing-top-estimated: scripts/flat_timing.tcl $(WSF_FLAT_TOP_DB) $(WSF_FLAT_BANK_NETLIST) $(WSF_FLAT_BANK_SPEF)
	@mkdir -p $(WSF_FLAT_ESTIMATES)
	@WSF_FLAT_ESTIMATE_DB=$(WSF_FLAT_TOP_DB) WSF_FLAT_ESTIMATE_OUT=$(WSF_FLAT_ESTIMATES)/wsf_top \
	  WSF_BANK_VIEWS=$(WSF_CHECK_BANK_VIEWS) \
	  openroad -no_init -no_splash -exit scripts/flat_timing.tcl > $(WSF_FLAT_ESTIMATES)/wsf_top.log 2>&1 \
	  || { tail -5 $(WSF_FLAT_ESTIMATES)/wsf_top.log; exit 2; }
	@tail -1 $(WSF_FLAT_ESTIMATES)/wsf_top.log
	$(call wsf_flat_corners,$(WSF_FLAT_ESTIMATES)/wsf_top.v,$(WSF_FLAT_BANK_NETLIST),$(WSF_FLAT_ESTIMATES)/wsf_top.spef,$(WSF_FLAT_BANK_SPEF),mixed)
