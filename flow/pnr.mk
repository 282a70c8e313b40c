NUM_THREADS ?= 4
WSF_OPENROAD := openroad -no_init -no_splash -exit
WSF_FLOW_COMMON := $(addprefix flow/common/,library.tcl parasitics.tcl scan.tcl stage.tcl)
WSF_BANK_ABSTRACT_STAGE ?= place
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
$(2)-$(1): build/$(1)/$(2).odb

build/$(1)/$(2).odb: build/$(1)/$(2).sha256 ;

build/$(1)/$(2).sha256: $(3) $(WSF_LIB_STAMP) wsf-always
	@mkdir -p $$(@D)
	@{ sha256sum $(WSF_FLOW_COMMON) $(call wsf_script_dir,$(1))/setup.tcl $(call wsf_script_dir,$(1))/$(2).tcl $(3) \
	    $(WSF_LIB_STAMP); echo "threads $(NUM_THREADS)"; openroad -version 2>&1 | tail -1; } > $$@.new
	@if cmp -s $$@.new $$@ && [ -f build/$(1)/$(2).odb ]; then \
	  rm $$@.new; \
	else \
	  echo "$(1): $(2)"; \
	  $(WSF_OPENROAD) $(call wsf_script_dir,$(1))/$(2).tcl > build/$(1)/$(2).log 2>&1 \
	    || { tail -20 build/$(1)/$(2).log; rm -f $$@.new; exit 1; }; \
	  grep -h "WNS\|utilization\|scan chain" build/$(1)/$(2).log || true; \
	  mv $$@.new $$@; \
	fi
endef

# BANK
$(eval $(call wsf_stage,wsf_bank,floorplan,build/wsf_bank/synth.v constraints/wsf_bank_func.sdc))
$(eval $(call wsf_stage,wsf_bank,power,build/wsf_bank/floorplan.odb))
$(eval $(call wsf_stage,wsf_bank,place,build/wsf_bank/power.odb constraints/wsf_bank_func.sdc))
$(eval $(call wsf_stage,wsf_bank,clock,build/wsf_bank/place.odb constraints/wsf_bank_func.sdc))

# BANK VIEWS
# The abstract LEF and one timing model for each corner, each corner in a
# session of its own.
WSF_BANK_VIEWS := $(addprefix build/wsf_bank/views/,wsf_bank.lef wsf_bank_slow.lib wsf_bank_typical.lib wsf_bank_fast.lib)
WSF_BANK_VIEW_INPUTS := build/wsf_bank/$(WSF_BANK_ABSTRACT_STAGE).odb constraints/wsf_bank_func.sdc

.PHONY: views-wsf_bank
views-wsf_bank: build/wsf_bank/views.sha256

$(WSF_BANK_VIEWS): build/wsf_bank/views.sha256 ;

build/wsf_bank/views.sha256: $(WSF_BANK_VIEW_INPUTS) $(WSF_LIB_STAMP) wsf-always
	@mkdir -p build/wsf_bank/views
	@{ sha256sum $(WSF_FLOW_COMMON) flow/bank/setup.tcl flow/bank/abstract.tcl $(WSF_BANK_VIEW_INPUTS) \
	    $(WSF_LIB_STAMP); echo "stage $(WSF_BANK_ABSTRACT_STAGE)"; openroad -version 2>&1 | tail -1; } > $@.new
	@if cmp -s $@.new $@ && ls $(WSF_BANK_VIEWS) > /dev/null 2>&1; then \
	  rm $@.new; \
	else \
	  for corner in slow typical fast; do \
	    echo "wsf_bank: views, $$corner"; \
	    WSF_CORNER=$$corner WSF_ABSTRACT_STAGE=$(WSF_BANK_ABSTRACT_STAGE) \
	      $(WSF_OPENROAD) flow/bank/abstract.tcl > build/wsf_bank/views_$$corner.log 2>&1 \
	      || { tail -20 build/wsf_bank/views_$$corner.log; rm -f $@.new; exit 1; }; \
	  done; \
	  mv $@.new $@; \
	fi

# TOP
$(eval $(call wsf_stage,wsf_top,floorplan,build/wsf_top/synth.v constraints/wsf_top_func.sdc $(WSF_BANK_VIEWS)))
$(eval $(call wsf_stage,wsf_top,power,build/wsf_top/floorplan.odb))
$(eval $(call wsf_stage,wsf_top,place,build/wsf_top/power.odb constraints/wsf_top_func.sdc $(WSF_BANK_VIEWS)))
$(eval $(call wsf_stage,wsf_top,clock,build/wsf_top/place.odb constraints/wsf_top_func.sdc $(WSF_BANK_VIEWS)))

# The top's placement stage also writes its global route for the congestion map.
build/wsf_top/global_route.odb: build/wsf_top/place.sha256 ;

# PICTURES
# A layout picture of each placed level and the top's congestion map, drawn
# without a window.
build/%/place.png: build/%/place.odb flow/common/image.tcl
	IMAGE_LEVEL=$* IMAGE_STAGE=place QT_QPA_PLATFORM=offscreen \
	  $(WSF_OPENROAD) -gui -no_settings flow/common/image.tcl > build/$*/image.log 2>&1 \
	  || { tail -20 build/$*/image.log; exit 1; }

build/wsf_top/global_route.png: build/wsf_top/global_route.odb flow/common/image.tcl
	IMAGE_LEVEL=wsf_top IMAGE_STAGE=global_route QT_QPA_PLATFORM=offscreen \
	  $(WSF_OPENROAD) -gui -no_settings flow/common/image.tcl > build/wsf_top/image_congestion.log 2>&1 \
	  || { tail -20 build/wsf_top/image_congestion.log; exit 1; }

# FLOORPLAN CHECK
define wsf_check_floorplan
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): build/$(1)/place.odb scripts/check_floorplan.py
	openroad -python -no_splash -exit scripts/check_floorplan.py $(1) build/$(1)/place.odb
endef

$(foreach level,wsf_bank wsf_top,$(eval $(call wsf_check_floorplan,$(level))))

.PHONY: check-floorplan
check-floorplan: check-floorplan-wsf_bank check-floorplan-wsf_top

# LEVELS
.PHONY: floorplan power place clock
floorplan: floorplan-wsf_bank floorplan-wsf_top
power: power-wsf_bank power-wsf_top
place: place-wsf_bank views-wsf_bank place-wsf_top build/wsf_bank/place.png build/wsf_top/place.png \
  build/wsf_top/global_route.png
clock: clock-wsf_bank clock-wsf_top
