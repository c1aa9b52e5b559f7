# Layout of every level up to placement: floorplan, power grid, placement, partition views, pictures

PNR ?= $(PNR_TOOL) -exit -no_splash
OPENROAD ?= openroad
LAYOUT_TIMEOUT ?= 3600

PLACE_TARGETS := place-ofi_bank views-ofi_bank place-ofi_frontend views-ofi_frontend place-ofi_engine
PLACED_DEF_ofi_bank := $(BUILD)/ofi_bank/3_place.def
PLACED_DEF_ofi_frontend := $(BUILD)/ofi_frontend/3_place.def
PLACED_DEF_ofi_engine := $(BUILD)/ofi_engine/3_place.def
LAST_NETLIST_ofi_bank := $(BUILD)/ofi_bank/3_place.v
LAST_NETLIST_ofi_frontend := $(BUILD)/ofi_frontend/3_place.v
LAST_NETLIST_ofi_engine := $(BUILD)/ofi_engine/3_place.v

LAYOUT_COMMON := $(wildcard flow/common/*.tcl)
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

# $(call layout_level,LEVEL,EXTRA_FLOORPLAN_INPUTS)
define layout_level
$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/synth.v constraints/$(1).sdc flow/$(1)/setup.tcl \
    flow/$(1)/floorplan.tcl $(wildcard flow/$(1)/pins_*.txt) $(LAYOUT_COMMON) $(2)
	$$(call layout_run,$(1),flow/$(1)/floorplan.tcl,floorplan)

$(BUILD)/$(1)/2_pdn.odb: $(BUILD)/$(1)/1_floorplan.odb flow/$(1)/pdn.tcl
	$$(call layout_run,$(1),flow/$(1)/pdn.tcl,pdn)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/2_pdn.odb flow/$(1)/place.tcl
	$$(call layout_run,$(1),flow/$(1)/place.tcl,place)
	@grep '^placed:' $(BUILD)/$(1)/place.log | sed 's/^/$(1) /'

$(BUILD)/$(1)/3_place.def $(BUILD)/$(1)/3_place.v: $(BUILD)/$(1)/3_place.odb

.PHONY: place-$(1)
place-$(1): $(BUILD)/$(1)/3_place.odb
endef

$(eval $(call layout_level,ofi_bank,))
$(eval $(call layout_level,ofi_frontend,$(BANK_VIEW_FILES) flow/ofi_engine/pins_east.txt))
$(eval $(call layout_level,ofi_engine,$(BANK_VIEW_FILES) $(FRONTEND_VIEW_FILES)))

# Partition views for the top, written from the placed partition one corner a session.
define partition_views
$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/3_place.odb flow/common/abstract.tcl constraints/$(1).sdc
	DESIGN=$(1) CORNER=$$* $$(call layout_run,$(1),flow/common/abstract.tcl,abstract_$$*)

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/$(1)_SS.lib

.PHONY: views-$(1)
views-$(1): $(foreach corner,SS TT FF,$(BUILD)/$(1)/views/$(1)_$(corner).lib)
endef

$(eval $(call partition_views,ofi_bank))
$(eval $(call partition_views,ofi_frontend))

# Pictures of the placed levels, drawn from the DEF by openroad and committed under doc/images.
LAYOUT_PICTURES := $(foreach level,ofi_bank ofi_frontend ofi_engine,doc/images/$(level)_placed.png)

.PHONY: pictures
pictures: $(LAYOUT_PICTURES)

doc/images/%_placed.png: $(BUILD)/%/3_place.def flow/common/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FLOW_DIR=flow DEF=$< IMAGE=$(abspath $@) \
	  BLOCK_LEFS="$(filter %.lef,$(BANK_VIEW_FILES) $(FRONTEND_VIEW_FILES))" \
	  timeout 600 $(OPENROAD) -exit -no_splash flow/common/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/picture.log; exit 1; }

# Floorplan and scan targets of the placed levels.
.PHONY: check-floorplan
check-floorplan: $(foreach level,ofi_bank ofi_frontend ofi_engine,$(BUILD)/$(level)/3_place.def)
	python3 scripts/check_floorplan.py --build $(BUILD)
