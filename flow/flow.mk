# Layout of every level up to placement: floorplan, power grid, placement, partition views, pictures

ifndef PNR
$(error PNR is not set: the tool layer's make include gives the place and route command)
endif
OPENROAD ?= openroad
LAYOUT_TIMEOUT ?= 3600
LAYOUT_LEVELS := ofi_bank ofi_frontend ofi_engine

PLACE_TARGETS := place-ofi_bank views-ofi_bank place-ofi_frontend views-ofi_frontend place-ofi_engine
PLACED_DEF_ofi_bank := $(BUILD)/ofi_bank/3_place.def
PLACED_DEF_ofi_frontend := $(BUILD)/ofi_frontend/3_place.def
PLACED_DEF_ofi_engine := $(BUILD)/ofi_engine/3_place.def
LAST_NETLIST_ofi_bank = $(firstword $(wildcard $(BUILD)/ofi_bank/final.v) $(BUILD)/ofi_bank/3_place.v)
LAST_NETLIST_ofi_frontend = $(firstword $(wildcard $(BUILD)/ofi_frontend/final.v) $(BUILD)/ofi_frontend/3_place.v)
LAST_NETLIST_ofi_engine = $(firstword $(wildcard $(BUILD)/ofi_engine/final.v) $(BUILD)/ofi_engine/3_place.v)

LAYOUT_COMMON := $(filter-out flow/common/abstract.tcl flow/common/picture.tcl,$(wildcard flow/common/*.tcl))
BANK_VIEWS := $(BUILD)/ofi_bank/views
FRONTEND_VIEWS := $(BUILD)/ofi_frontend/views
BANK_VIEW_FILES := $(BANK_VIEWS)/ofi_bank.lef $(BANK_VIEWS)/ofi_bank_SS.lib
FRONTEND_VIEW_FILES := $(FRONTEND_VIEWS)/ofi_frontend.lef $(FRONTEND_VIEWS)/ofi_frontend_SS.lib

# The scripts take their inputs from the environment.
layout_env = FLOW_DIR=flow BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v SDC=constraints/$(1).sdc \
             BANK_VIEWS=$(BANK_VIEWS) FRONTEND_VIEWS=$(FRONTEND_VIEWS)

# $(call layout_run,LEVEL,SCRIPT,LOG): a stage in its own session, its log kept, its tail shown on failure
layout_run = $(call layout_env,$(1)) timeout $(LAYOUT_TIMEOUT) $(PNR) $(2) > $(BUILD)/$(1)/$(3).log 2>&1 \
             || { tail -n 20 $(BUILD)/$(1)/$(3).log; exit 1; }

# A stage is redone when the content of its inputs changes, not their dates. Its stamp
# (the Makefile's stamp macro) holds the sums of the stage's script, the database or
# netlist it starts from, and all that every stage of the level reads.
LAYOUT_STAMPS := $(BUILD)/stamps

# $(call level_inputs,LEVEL,EXTRA_INPUTS)
level_inputs = constraints/$(1).sdc flow/$(1)/setup.tcl $(wildcard flow/$(1)/stage.tcl) $(LAYOUT_COMMON) $(2)

# $(call layout_level,LEVEL,EXTRA_INPUTS), the extra inputs being views of other levels
define layout_level
$(LAYOUT_STAMPS)/floorplan-$(1).sum: $(BUILD)/$(1)/synth.v $(2) FORCE
	$$(call stamp,$(BUILD)/$(1)/synth.v flow/$(1)/floorplan.tcl $(wildcard flow/$(1)/pins_*.txt) \
	  $(call level_inputs,$(1),$(2)),$$(PNR_VERSION))

$(BUILD)/$(1)/1_floorplan.odb: $(LAYOUT_STAMPS)/floorplan-$(1).sum
	$$(call layout_run,$(1),flow/$(1)/floorplan.tcl,floorplan)

$(LAYOUT_STAMPS)/pdn-$(1).sum: $(BUILD)/$(1)/1_floorplan.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/1_floorplan.odb flow/$(1)/pdn.tcl $(call level_inputs,$(1),$(2)),$$(PNR_VERSION))

$(BUILD)/$(1)/2_pdn.odb: $(LAYOUT_STAMPS)/pdn-$(1).sum
	$$(call layout_run,$(1),flow/$(1)/pdn.tcl,pdn)

$(LAYOUT_STAMPS)/place-$(1).sum: $(BUILD)/$(1)/2_pdn.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/2_pdn.odb flow/$(1)/place.tcl $(call level_inputs,$(1),$(2)),$$(PNR_VERSION))

# Placement, then the congestion estimate in a session of its own, which adds the overflow
# to the placed timing report. The reports are removed first, so that a stage that stops
# leaves none from an older run.
$(BUILD)/$(1)/3_place.odb: $(LAYOUT_STAMPS)/place-$(1).sum
	rm -f $(BUILD)/$(1)/3_place_timing.rpt $(BUILD)/$(1)/3_place_congestion.rpt
	$$(call layout_run,$(1),flow/$(1)/place.tcl,place)
	LEVEL=$(1) $$(call layout_run,$(1),flow/common/congestion.tcl,congestion)
	@grep -h -E '^(placed|congestion):' $(BUILD)/$(1)/place.log $(BUILD)/$(1)/congestion.log | sed 's/^/$(1) /'

$(BUILD)/$(1)/3_place.def $(BUILD)/$(1)/3_place.v $(BUILD)/$(1)/3_place_timing.rpt: $(BUILD)/$(1)/3_place.odb

.PHONY: place-$(1)
place-$(1): $(BUILD)/$(1)/3_place.odb
endef

$(eval $(call layout_level,ofi_bank,))
$(eval $(call layout_level,ofi_frontend,$(BANK_VIEW_FILES) flow/ofi_engine/pins_east.txt))
$(eval $(call layout_level,ofi_engine,$(BANK_VIEW_FILES) $(FRONTEND_VIEW_FILES)))

# Partition views for the top, written from the placed partition one corner a session.
# netlist.sha256 names the netlist that was placed, so that synthesis of the top can tell
# whether the views still belong to the partition's netlist.
define partition_views
$(LAYOUT_STAMPS)/views-$(1).sum: $(BUILD)/$(1)/3_place.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/3_place.odb flow/common/abstract.tcl flow/common/kit.tcl \
	  constraints/$(1).sdc,$$(PNR_VERSION))

$(BUILD)/$(1)/views/$(1)_%.lib: $(LAYOUT_STAMPS)/views-$(1).sum
	DESIGN=$(1) CORNER=$$* $$(call layout_run,$(1),flow/common/abstract.tcl,abstract_$$*)

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/$(1)_SS.lib

$(BUILD)/$(1)/views/netlist.sha256: $(BUILD)/$(1)/views/$(1)_SS.lib
	sha256sum < $(BUILD)/$(1)/synth.v > $$@

.PHONY: views-$(1)
views-$(1): $(foreach corner,SS TT FF,$(BUILD)/$(1)/views/$(1)_$(corner).lib) $(BUILD)/$(1)/views/netlist.sha256
endef

$(eval $(call partition_views,ofi_bank))
$(eval $(call partition_views,ofi_frontend))

# Pictures of the placed levels, drawn by openroad at a scale that shows standard cells,
# then reduced by ImageMagick to at most 1000 pixels and 64 colours for doc/images. The
# engine's shows the partitions' placed cells inside their outlines.
IMAGEMAGICK ?= magick
LAYOUT_PICTURES := $(foreach level,$(LAYOUT_LEVELS),doc/images/$(level)_placed.png)
PARTITION_DEFS_ofi_engine := ofi_bank=$(PLACED_DEF_ofi_bank) ofi_frontend=$(PLACED_DEF_ofi_frontend)
BLOCK_LEFS_ofi_engine := $(filter %.lef,$(BANK_VIEW_FILES) $(FRONTEND_VIEW_FILES))

.PHONY: pictures
pictures: $(LAYOUT_PICTURES)

$(LAYOUT_STAMPS)/picture-%.sum: $(BUILD)/%/3_place.def FORCE
	$(call stamp,$(BUILD)/$*/3_place.def $(foreach pair,$(PARTITION_DEFS_$*),$(lastword $(subst =, ,$(pair)))) \
	  $(BLOCK_LEFS_$*) flow/common/picture.tcl flow/common/kit.tcl,$(shell $(OPENROAD) -version 2>/dev/null))

doc/images/%_placed.png: $(LAYOUT_STAMPS)/picture-%.sum
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FLOW_DIR=flow DEF=$(BUILD)/$*/3_place.def IMAGE=$(abspath $(BUILD)/$*/picture.png) \
	  BLOCK_LEFS="$(BLOCK_LEFS_$*)" PARTITION_DEFS="$(PARTITION_DEFS_$*)" \
	  timeout 900 $(OPENROAD) -exit -no_splash flow/common/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/picture.log; exit 1; }
	$(IMAGEMAGICK) $(BUILD)/$*/picture.png -resize '1000x1000>' -colors 64 PNG8:$@

# Floorplan and scan targets of the placed levels.
.PHONY: check-floorplan
check-floorplan: $(foreach level,$(LAYOUT_LEVELS),$(PLACED_DEF_$(level)))
	python3 scripts/check_floorplan.py --build $(BUILD)

# Placed timing and congestion of each level. A negative setup slack or an overflow
# fails unless signoff/pending lists it as place.LEVEL.setup or place.LEVEL.overflow.
PLACED_CHECKS := $(foreach level,$(LAYOUT_LEVELS),check-placed-$(level))

.PHONY: $(PLACED_CHECKS)
$(PLACED_CHECKS): check-placed-%: $(BUILD)/%/3_place_timing.rpt
	python3 scripts/check_placed.py --pending signoff/pending $* $<

include flow/backend.mk
include flow/engine_backend.mk

# Routed levels: slack at SS and FF, the router's violations and unrouted nets. Any
# miss fails unless signoff/pending lists it as route.LEVEL.setup, hold, drc or unrouted.
ROUTED_LEVELS := ofi_bank ofi_frontend ofi_engine
ROUTED_CHECKS := $(foreach level,$(ROUTED_LEVELS),check-routed-$(level))

.PHONY: route $(ROUTED_CHECKS)
route: $(foreach level,$(ROUTED_LEVELS),route-$(level))

$(LAYOUT_STAMPS)/unrouted-%.sum: $(BUILD)/%/final.odb FORCE
	$(call stamp,$(BUILD)/$*/final.odb flow/unrouted.tcl,$(PNR_VERSION))

$(BUILD)/%/final_unrouted.rpt: $(LAYOUT_STAMPS)/unrouted-%.sum
	BUILD_DIR=$(BUILD)/$* timeout 600 $(PNR) flow/unrouted.tcl > $(BUILD)/$*/unrouted.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/unrouted.log; exit 1; }

$(ROUTED_CHECKS): check-routed-%: $(BUILD)/%/final_unrouted.rpt
	python3 scripts/check_routed.py --pending signoff/pending $* $(BUILD)/$*

# What make signoff builds after placement: routed partitions with their GDS and views,
# then the routed top with the partitions' GDS merged.
SIGNOFF_BUILD_TARGETS := $(foreach level,$(BACKEND_LEVELS),finish-$(level)) finish-ofi_engine
