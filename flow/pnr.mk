NUM_THREADS ?= 8
WSF_OPENROAD := openroad -no_init -no_splash -exit
WSF_FLOW_COMMON := $(addprefix flow/common/,library.tcl parasitics.tcl scan.tcl spares.tcl stage.tcl) constraints/grades.tcl
WSF_BANK_ABSTRACT_STAGE ?= eco
WSF_ECO_COMMON := $(addprefix flow/common/,eco.tcl eco_setup_swaps.tcl eco_hold_swaps.tcl reroute.tcl clock.tcl)
export NUM_THREADS

# STAGES
# Every stage reads the previous stage's database and writes its own. Its
# stamp holds the hashes of its scripts and inputs, the thread count and the
# tool version, and the stage runs again only when the stamp would change or
# its database is missing.
wsf_script_dir = flow/$(patsubst wsf_%,%,$(1))

# wsf_stage LEVEL STAGE INPUTS
define wsf_stage
.PHONY: $(2)-$(1)
$(2)-$(1): $(WSF_B)/$(1)/$(2).odb

$(WSF_B)/$(1)/$(2).odb: $(WSF_B)/$(1)/$(2).sha256 ;

$(WSF_B)/$(1)/$(2).sha256: $(3) $(WSF_LIB_STAMP) wsf-always
	@mkdir -p $$(@D)
	@{ sha256sum $(WSF_FLOW_COMMON) $(call wsf_script_dir,$(1))/setup.tcl $(call wsf_script_dir,$(1))/$(2).tcl $(3) \
	    $(WSF_LIB_STAMP); echo "threads $(NUM_THREADS)"; echo "grade $(WSF_GRADE)"; openroad -version 2>&1 | tail -1; } > $$@.new
	@if cmp -s $$@.new $$@ && [ -f $(WSF_B)/$(1)/$(2).odb ]; then \
	  rm $$@.new; \
	else \
	  echo "$(1): $(2)"; \
	  $(WSF_OPENROAD) $(call wsf_script_dir,$(1))/$(2).tcl > $(WSF_B)/$(1)/$(2).log 2>&1 \
	    || { tail -20 $(WSF_B)/$(1)/$(2).log; rm -f $$@.new; exit 1; }; \
	  grep -h "WNS\|hold worst\|skew\|markers\|utilization\|scan chain" $(WSF_B)/$(1)/$(2).log || true; \
	  mv $$@.new $$@; \
	fi
endef

# BANK
$(eval $(call wsf_stage,wsf_bank,floorplan,$(WSF_B)/wsf_bank/synth.v constraints/wsf_bank_func.sdc))
$(eval $(call wsf_stage,wsf_bank,power,$(WSF_B)/wsf_bank/floorplan.odb))
$(eval $(call wsf_stage,wsf_bank,place,$(WSF_B)/wsf_bank/power.odb $(WSF_B)/wsf_bank/synchronizers.txt constraints/wsf_bank_func.sdc))
$(eval $(call wsf_stage,wsf_bank,clock,$(WSF_B)/wsf_bank/place.odb constraints/wsf_bank_func.sdc flow/common/clock.tcl))
$(eval $(call wsf_stage,wsf_bank,route,$(WSF_B)/wsf_bank/clock.odb constraints/wsf_bank_func.sdc flow/common/clock.tcl))

# The routing stage also writes the filled database, its DEF and netlist, and
# the extracted parasitics.
WSF_BANK_FINAL := $(addprefix $(WSF_B)/wsf_bank/,final.odb final.def final.v route.spef)
$(WSF_BANK_FINAL): $(WSF_B)/wsf_bank/route.sha256 ;

.PHONY: final-wsf_bank
final-wsf_bank: $(WSF_BANK_FINAL)

# BANK ECO
# Threshold swaps for the misses of the extracted wires, on the filled
# database. The stage writes its database, DEF, netlist and SPEF in any case,
# and they are what sign-off, the views, the GDS and the hand-off read. Both
# levels' ECO stages run the procedures and choosers of WSF_ECO_COMMON.
$(eval $(call wsf_stage,wsf_bank,eco,$(WSF_B)/wsf_bank/final.odb $(WSF_B)/wsf_bank/route.spef constraints/wsf_bank_func.sdc $(WSF_ECO_COMMON)))

WSF_BANK_ECO := $(addprefix $(WSF_B)/wsf_bank/,eco.def eco.v eco.spef)
$(WSF_BANK_ECO): $(WSF_B)/wsf_bank/eco.sha256 ;

# BANK GDS
# KLayout streams the DEF with the platform's layer map and merges the kit's
# cell layouts, keeping every cell as an instance. The arrays have no layout
# in the kit and stay empty cells, which GDS_ALLOW_EMPTY lets through. The
# technology file names its LEFs relative to the DEF's folder.
WSF_PLATFORM := $(FLOW_HOME)/platforms/asap7
WSF_GDS_LEFS := $(WSF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(addprefix build/lib/asap7sc7p5t_28_,L_1x_220121a.lef R_1x_220121a.lef SL_1x_220121a.lef) \
  $(WSF_PLATFORM)/lef/fakeram_256x128.lef
WSF_GDS_CELLS := $(addprefix $(WSF_PLATFORM)/gds/asap7sc7p5t_28_,L_220121a.gds R_220121a.gds SL_220121a.gds)
WSF_GDS_TOOLS := $(WSF_PLATFORM)/KLayout/asap7.lyt $(FLOW_HOME)/util/generate_klayout_tech.py \
  $(FLOW_HOME)/util/def2stream.py

.PHONY: gds-wsf_bank
gds-wsf_bank: $(WSF_B)/wsf_bank/gds.sha256

$(WSF_B)/wsf_bank/final.gds: $(WSF_B)/wsf_bank/gds.sha256 ;

$(WSF_B)/wsf_bank/gds.sha256: $(WSF_B)/wsf_bank/eco.def $(WSF_GDS_LEFS) $(WSF_GDS_CELLS) wsf-always
	@{ sha256sum $(WSF_B)/wsf_bank/eco.def $(WSF_GDS_LEFS) $(WSF_GDS_CELLS) $(WSF_GDS_TOOLS); \
	    klayout -v 2>&1; } > $@.new
	@if cmp -s $@.new $@ && [ -f $(WSF_B)/wsf_bank/final.gds ]; then \
	  rm $@.new; \
	else \
	  echo "wsf_bank: gds"; \
	  $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(WSF_PLATFORM)/KLayout/asap7.lyt \
	    --output $(WSF_B)/wsf_bank/klayout.lyt --reference-dir $(WSF_B)/wsf_bank --lef-files $(WSF_GDS_LEFS) \
	  && GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=wsf_bank -rd in_def=$(WSF_B)/wsf_bank/eco.def \
	    -rd in_files="$(WSF_GDS_CELLS)" -rd seal_file= -rd layer_map= -rd tech_file=$(WSF_B)/wsf_bank/klayout.lyt \
	    -rd out_file=$(WSF_B)/wsf_bank/final.gds -r $(FLOW_HOME)/util/def2stream.py > $(WSF_B)/wsf_bank/gds.log 2>&1 \
	  || { tail -20 $(WSF_B)/wsf_bank/gds.log; rm -f $@.new; exit 1; }; \
	  grep -h "WARNING\|ERROR" $(WSF_B)/wsf_bank/gds.log || true; \
	  mv $@.new $@; \
	fi

# BANK VIEWS
# The abstract LEF and one timing model for each corner, each corner in a
# session of its own.
WSF_BANK_VIEW_FILES := $(addprefix $(WSF_B)/wsf_bank/views/,wsf_bank.lef wsf_bank_slow.lib wsf_bank_typical.lib wsf_bank_fast.lib)
WSF_BANK_VIEW_INPUTS := $(WSF_B)/wsf_bank/$(WSF_BANK_ABSTRACT_STAGE).odb \
  $(if $(filter eco,$(WSF_BANK_ABSTRACT_STAGE)),$(WSF_B)/wsf_bank/eco.spef) constraints/wsf_bank_func.sdc

.PHONY: views-wsf_bank
views-wsf_bank: $(WSF_B)/wsf_bank/views.sha256

$(WSF_BANK_VIEW_FILES): $(WSF_B)/wsf_bank/views.sha256 ;

$(WSF_B)/wsf_bank/views.sha256: $(WSF_BANK_VIEW_INPUTS) $(WSF_LIB_STAMP) wsf-always
	@mkdir -p $(WSF_B)/wsf_bank/views
	@{ sha256sum $(WSF_FLOW_COMMON) flow/bank/setup.tcl flow/bank/abstract.tcl $(WSF_BANK_VIEW_INPUTS) \
	    $(WSF_LIB_STAMP); echo "stage $(WSF_BANK_ABSTRACT_STAGE)"; echo "grade $(WSF_GRADE)"; openroad -version 2>&1 | tail -1; } > $@.new
	@if cmp -s $@.new $@ && ls $(WSF_BANK_VIEW_FILES) > /dev/null 2>&1; then \
	  rm $@.new; \
	else \
	  for corner in slow typical fast; do \
	    echo "wsf_bank: views, $$corner"; \
	    WSF_CORNER=$$corner WSF_ABSTRACT_STAGE=$(WSF_BANK_ABSTRACT_STAGE) \
	      $(WSF_OPENROAD) flow/bank/abstract.tcl > $(WSF_B)/wsf_bank/views_$$corner.log 2>&1 \
	      || { tail -20 $(WSF_B)/wsf_bank/views_$$corner.log; rm -f $@.new; exit 1; }; \
	  done; \
	  mv $@.new $@; \
	fi

# TOP
$(eval $(call wsf_stage,wsf_top,floorplan,$(WSF_B)/wsf_top/synth.v constraints/wsf_top_func.sdc $(WSF_BANK_VIEW_FILES)))
$(eval $(call wsf_stage,wsf_top,power,$(WSF_B)/wsf_top/floorplan.odb))
$(eval $(call wsf_stage,wsf_top,place,$(WSF_B)/wsf_top/power.odb $(WSF_B)/wsf_top/synchronizers.txt constraints/wsf_top_func.sdc $(WSF_BANK_VIEW_FILES)))
$(eval $(call wsf_stage,wsf_top,global_route,$(WSF_B)/wsf_top/place.odb constraints/wsf_top_func.sdc $(WSF_BANK_VIEW_FILES)))
$(eval $(call wsf_stage,wsf_top,clock,$(WSF_B)/wsf_top/global_route.odb $(WSF_B)/wsf_top/synchronizers.txt constraints/wsf_top_func.sdc $(WSF_BANK_VIEW_FILES) flow/common/clock.tcl))
$(eval $(call wsf_stage,wsf_top,route,$(WSF_B)/wsf_top/clock.odb constraints/wsf_top_func.sdc $(WSF_BANK_VIEW_FILES) flow/common/clock.tcl))

# TOP FILL AND EXTRACTION
# Fill, supply connection, the DEF, netlist and parasitics of the routed top.
$(eval $(call wsf_stage,wsf_top,final,$(WSF_B)/wsf_top/route.odb constraints/wsf_top_func.sdc $(WSF_BANK_VIEW_FILES) flow/common/clock.tcl))

WSF_TOP_FINAL := $(addprefix $(WSF_B)/wsf_top/,final.def final.v route.spef)
$(WSF_TOP_FINAL): $(WSF_B)/wsf_top/final.sha256 ;

# TOP ECO
# Repairs what the extracted wires still miss on the routed database, and
# writes its database, DEF, netlist and SPEF in any case.
$(eval $(call wsf_stage,wsf_top,eco,$(WSF_B)/wsf_top/final.odb $(WSF_B)/wsf_top/route.spef constraints/wsf_top_func.sdc $(WSF_BANK_VIEW_FILES) $(WSF_ECO_COMMON)))

WSF_TOP_ECO := $(addprefix $(WSF_B)/wsf_top/,eco.def eco.v eco.spef)
$(WSF_TOP_ECO): $(WSF_B)/wsf_top/eco.sha256 ;

# TOP GDS
# As the bank's, with the bank's own layout merged in. The register files
# have no layout in the kit and stay empty cells.
WSF_TOP_GDS_LEFS := $(WSF_GDS_LEFS) $(WSF_PLATFORM)/lef/fakeregfile_128x64.lef $(WSF_B)/wsf_bank/views/wsf_bank.lef
WSF_TOP_GDS_CELLS := $(WSF_GDS_CELLS) $(WSF_B)/wsf_bank/final.gds

.PHONY: gds-wsf_top
gds-wsf_top: $(WSF_B)/wsf_top/gds.sha256

$(WSF_B)/wsf_top/final.gds: $(WSF_B)/wsf_top/gds.sha256 ;

$(WSF_B)/wsf_top/gds.sha256: $(WSF_B)/wsf_top/eco.def $(WSF_TOP_GDS_LEFS) $(WSF_TOP_GDS_CELLS) wsf-always
	@{ sha256sum $(WSF_B)/wsf_top/eco.def $(WSF_TOP_GDS_LEFS) $(WSF_TOP_GDS_CELLS) $(WSF_GDS_TOOLS); \
	    klayout -v 2>&1; } > $@.new
	@if cmp -s $@.new $@ && [ -f $(WSF_B)/wsf_top/final.gds ]; then \
	  rm $@.new; \
	else \
	  echo "wsf_top: gds"; \
	  $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(WSF_PLATFORM)/KLayout/asap7.lyt \
	    --output $(WSF_B)/wsf_top/klayout.lyt --reference-dir $(WSF_B)/wsf_top --lef-files $(WSF_TOP_GDS_LEFS) \
	  && GDS_ALLOW_EMPTY='fakeram_.*|fakeregfile_.*' klayout -zz -rd design_name=wsf_top \
	    -rd in_def=$(WSF_B)/wsf_top/eco.def -rd in_files="$(WSF_TOP_GDS_CELLS)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(WSF_B)/wsf_top/klayout.lyt -rd out_file=$(WSF_B)/wsf_top/final.gds \
	    -r $(FLOW_HOME)/util/def2stream.py > $(WSF_B)/wsf_top/gds.log 2>&1 \
	  || { tail -20 $(WSF_B)/wsf_top/gds.log; rm -f $@.new; exit 1; }; \
	  grep -h "WARNING\|ERROR" $(WSF_B)/wsf_top/gds.log || true; \
	  mv $@.new $@; \
	fi

route: route-wsf_top
final: final-wsf_top
gds: gds-wsf_top

# PICTURES
# A layout picture of each placed level and the top's congestion map, drawn
# without a window.
$(WSF_B)/%/place.png: $(WSF_B)/%/place.odb flow/common/image.tcl
	IMAGE_LEVEL=$* IMAGE_STAGE=place QT_QPA_PLATFORM=offscreen \
	  $(WSF_OPENROAD) -gui -no_settings flow/common/image.tcl > $(WSF_B)/$*/image.log 2>&1 \
	  || { tail -20 $(WSF_B)/$*/image.log; exit 1; }

# The routed bank is drawn from its GDS, where KLayout shows the wires of
# each layer.
$(WSF_B)/wsf_bank/route.png: $(WSF_B)/wsf_bank/final.gds flow/common/layout_image.py
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd gds=$(WSF_B)/wsf_bank/final.gds -rd out=$@ \
	  -rd width=700 -rd height=584 -r flow/common/layout_image.py > $(WSF_B)/wsf_bank/image_route.log 2>&1 \
	  || { tail -20 $(WSF_B)/wsf_bank/image_route.log; exit 1; }

$(WSF_B)/wsf_top/route.png: $(WSF_B)/wsf_top/final.gds flow/common/layout_image.py
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd gds=$(WSF_B)/wsf_top/final.gds -rd out=$@ \
	  -rd width=1000 -rd height=200 -r flow/common/layout_image.py > $(WSF_B)/wsf_top/image_route.log 2>&1 \
	  || { tail -20 $(WSF_B)/wsf_top/image_route.log; exit 1; }

$(WSF_B)/wsf_top/global_route.png: $(WSF_B)/wsf_top/global_route.odb flow/common/image.tcl
	IMAGE_LEVEL=wsf_top IMAGE_STAGE=global_route QT_QPA_PLATFORM=offscreen \
	  $(WSF_OPENROAD) -gui -no_settings flow/common/image.tcl > $(WSF_B)/wsf_top/image_congestion.log 2>&1 \
	  || { tail -20 $(WSF_B)/wsf_top/image_congestion.log; exit 1; }

# FLOORPLAN CHECK
define wsf_check_floorplan
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(WSF_B)/$(1)/place.odb scripts/check_floorplan.py
	openroad -python -no_splash -exit scripts/check_floorplan.py $(1) $(WSF_B)/$(1)/place.odb
endef

$(foreach level,wsf_bank wsf_top,$(eval $(call wsf_check_floorplan,$(level))))

.PHONY: check-floorplan
check-floorplan: check-floorplan-wsf_bank check-floorplan-wsf_top

# LEVELS
.PHONY: floorplan power place clock
floorplan: floorplan-wsf_bank floorplan-wsf_top
power: power-wsf_bank power-wsf_top
place: place-wsf_bank views-wsf_bank place-wsf_top $(WSF_B)/wsf_bank/place.png $(WSF_B)/wsf_top/place.png \
  $(WSF_B)/wsf_top/global_route.png
clock: clock-wsf_bank clock-wsf_top

.PHONY: route final gds
route: route-wsf_bank
final: final-wsf_bank
gds: gds-wsf_bank

# EVERY RESULT
# Both levels to GDS, the bank's views and every picture.
.PHONY: layout
layout: gds-wsf_bank views-wsf_bank gds-wsf_top place $(WSF_B)/wsf_bank/route.png $(WSF_B)/wsf_top/route.png
