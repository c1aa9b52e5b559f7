# Back end of the partitions: clock tree, routing, ECO, GDS, routed views and pictures

BACKEND_LEVELS := ofi_bank ofi_frontend
BACKEND_COMMON := flow/backend.tcl flow/common/kit.tcl flow/common/report.tcl
KLAYOUT ?= klayout
KLAYOUT_VERSION := $(shell $(KLAYOUT) -v 2>/dev/null)

# The kit's layouts and the views that the DEF is read with. The SRAMs have no layout.
KIT_DIR = $(FLOW_HOME)/platforms/asap7
GDS_TECH = $(KIT_DIR)/KLayout/asap7.lyt
GDS_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_256x256,$(KIT_DIR)/lef/$(sram).lef)
GDS_CELLS = $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call stream_gds,LEVEL)
stream_gds = $(KLAYOUT) -zz -rd def_file=$(BUILD)/$(1)/final.def -rd out_file=$(BUILD)/$(1)/final.gds \
             -rd tech_file=$(GDS_TECH) -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" \
             -r flow/stream_gds.py > $(BUILD)/$(1)/stream.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/stream.log; exit 1; }

# Each stage starts from the database of the one before and is redone when the content
# of that database, its script or the level's constraints changes.
define backend_level
$(LAYOUT_STAMPS)/cts-$(1).sum: $(BUILD)/$(1)/3_place.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/3_place.odb flow/$(1)/cts.tcl constraints/$(1).sdc $(BACKEND_COMMON),$$(PNR_VERSION))

$(BUILD)/$(1)/4_cts.odb: $(LAYOUT_STAMPS)/cts-$(1).sum
	$$(call layout_run,$(1),flow/$(1)/cts.tcl,cts)
	@grep -h -E '^(cts|ports|scan_en)' $(BUILD)/$(1)/cts.log | sed 's/^/$(1) /'

$(BUILD)/$(1)/4_cts.def: $(BUILD)/$(1)/4_cts.odb

$(LAYOUT_STAMPS)/route-$(1).sum: $(BUILD)/$(1)/4_cts.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/4_cts.odb flow/$(1)/route.tcl constraints/$(1).sdc $(BACKEND_COMMON),$$(PNR_VERSION))

# The router's violations are kept in 5_route_drc.rpt and counted here.
$(BUILD)/$(1)/5_route.odb: $(LAYOUT_STAMPS)/route-$(1).sum
	$$(call layout_run,$(1),flow/$(1)/route.tcl,route)
	@grep -h -E '^(global_route|detailed_route) ' $(BUILD)/$(1)/route.log | sed 's/^/$(1) /'
	@echo "$(1) router violations: $$$$(grep -c '^violation type' $(BUILD)/$(1)/5_route_drc.rpt)"

$(LAYOUT_STAMPS)/eco-$(1).sum: $(BUILD)/$(1)/5_route.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/5_route.odb flow/$(1)/eco.tcl constraints/$(1).sdc $(BACKEND_COMMON),$$(PNR_VERSION))

# The ECO repairs the routed database on its extracted parasitics and writes the final one.
# Its results are removed first, so that a stage that stops leaves none from an older run.
# The violations left after its routing are kept in final_drc.rpt and counted here.
$(BUILD)/$(1)/final.odb: $(LAYOUT_STAMPS)/eco-$(1).sum
	rm -f $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final_timing.rpt \
	  $(BUILD)/$(1)/final_drc.rpt
	$$(call layout_run,$(1),flow/$(1)/eco.tcl,eco)
	@grep -h -E '^(routed|route) ' $(BUILD)/$(1)/eco.log | sed 's/^/$(1) /'
	@echo "$(1) router violations after the ECO: $$$$(grep -c '^violation type' $(BUILD)/$(1)/final_drc.rpt)"

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v: $(BUILD)/$(1)/final.odb

# GDS, then the views for the top one corner a session, and the sum of the netlist that
# was placed, which synthesis of the top compares with the partition's own.
$(LAYOUT_STAMPS)/finish-$(1).sum: $(BUILD)/$(1)/final.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/synth.v flow/stream_gds.py \
	  flow/views.tcl flow/common/kit.tcl constraints/$(1).sdc,$$(PNR_VERSION) $$(KLAYOUT_VERSION))

$(BUILD)/$(1)/final.gds: $(LAYOUT_STAMPS)/finish-$(1).sum
	$$(call stream_gds,$(1))
	for corner in SS TT FF; do \
	  DESIGN=$(1) CORNER=$$$$corner $$(call layout_run,$(1),flow/views.tcl,views_$$$$corner) || exit 1; \
	done
	sha256sum < $(BUILD)/$(1)/synth.v > $(BUILD)/$(1)/views/netlist.sha256

# Routing ends with its ECO, so that route-LEVEL leaves the database that sign-off reads.
.PHONY: cts-$(1) route-$(1) eco-$(1) finish-$(1) backend-$(1)
cts-$(1): $(BUILD)/$(1)/4_cts.odb
route-$(1): $(BUILD)/$(1)/final.odb
eco-$(1): $(BUILD)/$(1)/final.odb
finish-$(1): $(BUILD)/$(1)/final.gds
backend-$(1): finish-$(1)
endef

$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_level,$(level))))

# Final timing of a routed level, read as sign-off reads it. OpenROAD extracts the wires
# once, and one session a corner then times the functional mode. The router's own extraction
# read 11% more capacitance on the front end, and its timer picked another register as the
# port budgets' reference, so the stage reports can differ from sign-off's slack.
FINAL_CORNERS := SS FF
OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>/dev/null)

# $(call final_run,LEVEL,SCRIPT,LOG,BLOCK_LEFS,BLOCK_LIBS), the libraries' corner written as CORNER
final_run = FLOW_DIR=flow BUILD_DIR=$(BUILD)/$(1) SDC=constraints/$(1).sdc LEFS="$(GDS_LEFS) $(4)" \
            BLOCK_LIBS="$(5)" timeout $(LAYOUT_TIMEOUT) $(OPENROAD) -exit -no_splash -threads 4 $(2) \
            > $(BUILD)/$(1)/$(3).log 2>&1 || { tail -n 20 $(BUILD)/$(1)/$(3).log; exit 1; }

# $(call final_timing,LEVEL,BLOCK_LEFS,BLOCK_LIBS)
define final_timing
$(LAYOUT_STAMPS)/final-parasitics-$(1).sum: $(BUILD)/$(1)/final.def FORCE
	$$(call stamp,$(BUILD)/$(1)/final.def flow/final_parasitics.tcl flow/common/kit.tcl $(2),$$(OPENROAD_VERSION))

$(BUILD)/$(1)/final.spef: $(LAYOUT_STAMPS)/final-parasitics-$(1).sum
	$$(call final_run,$(1),flow/final_parasitics.tcl,final_parasitics,$(2),$(3))

$(LAYOUT_STAMPS)/final-timing-$(1)-%.sum: $(BUILD)/$(1)/final.spef FORCE
	$$(call stamp,$(BUILD)/$(1)/final.spef flow/final_timing.tcl flow/common/kit.tcl constraints/$(1).sdc \
	  $(2) $$(subst CORNER,$$*,$(3)),$$(OPENROAD_VERSION))

$(BUILD)/$(1)/final_timing_%.rpt: $(LAYOUT_STAMPS)/final-timing-$(1)-%.sum
	rm -f $$@
	CORNER=$$* $$(call final_run,$(1),flow/final_timing.tcl,final_timing_$$*,$(2),$(3))
	@grep -h '^final ' $$@ | sed 's/^/$(1) /'

.PHONY: final-timing-$(1)
final-timing-$(1): $(foreach corner,$(FINAL_CORNERS),$(BUILD)/$(1)/final_timing_$(corner).rpt)
check-routed-$(1): final-timing-$(1)
endef

$(foreach level,$(BACKEND_LEVELS),$(eval $(call final_timing,$(level),,)))

# Pictures of the routed partitions, with cells and wires, reduced as the placed ones are.
ROUTED_PICTURES := $(foreach level,$(BACKEND_LEVELS),doc/images/$(level)_routed.png)

.PHONY: routed-pictures
routed-pictures: $(ROUTED_PICTURES)

$(LAYOUT_STAMPS)/routed-picture-%.sum: $(BUILD)/%/final.def FORCE
	$(call stamp,$(BUILD)/$*/final.def flow/routed_picture.tcl flow/common/kit.tcl,$(shell $(OPENROAD) -version 2>/dev/null))

doc/images/%_routed.png: $(LAYOUT_STAMPS)/routed-picture-%.sum
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FLOW_DIR=flow DEF=$(BUILD)/$*/final.def IMAGE=$(abspath $(BUILD)/$*/routed.png) \
	  timeout 900 $(OPENROAD) -exit -no_splash flow/routed_picture.tcl > $(BUILD)/$*/routed_picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/routed_picture.log; exit 1; }
	$(IMAGEMAGICK) $(BUILD)/$*/routed.png -resize '1000x1000>' -colors 64 PNG8:$@
