# Back end of the top level: clock tree, routing, merged GDS and the routed picture

ENGINE_DIR = $(BUILD)/ofi_engine
ENGINE_COMMON = $(BACKEND_COMMON) flow/ofi_engine/stage.tcl

# The top's tree is balanced to the clock latency in the partitions' routed views, which
# their GDS step writes, so the top waits for both partitions to be finished.
PARTITION_GDS = $(BUILD)/ofi_bank/final.gds $(BUILD)/ofi_frontend/final.gds
ENGINE_VIEWS = $(foreach corner,SS FF,$(BANK_VIEWS)/ofi_bank_$(corner).lib $(FRONTEND_VIEWS)/ofi_frontend_$(corner).lib) \
               $(BLOCK_LEFS_ofi_engine)

$(LAYOUT_STAMPS)/cts-ofi_engine.sum: $(ENGINE_DIR)/3_place.odb $(PARTITION_GDS) FORCE
	$(call stamp,$(ENGINE_DIR)/3_place.odb flow/ofi_engine/cts.tcl constraints/ofi_engine.sdc \
	  $(ENGINE_COMMON) $(ENGINE_VIEWS),$(PNR_VERSION))

$(ENGINE_DIR)/4_cts.odb: $(LAYOUT_STAMPS)/cts-ofi_engine.sum
	$(call layout_run,ofi_engine,flow/ofi_engine/cts.tcl,cts)
	@grep -h -E '^(cts|ports|records|clock balance|scan_en)' $(ENGINE_DIR)/cts.log | sed 's/^/ofi_engine /'

$(ENGINE_DIR)/4_cts.def: $(ENGINE_DIR)/4_cts.odb

$(LAYOUT_STAMPS)/route-ofi_engine.sum: $(ENGINE_DIR)/4_cts.odb FORCE
	$(call stamp,$(ENGINE_DIR)/4_cts.odb flow/ofi_engine/route.tcl constraints/ofi_engine.sdc \
	  $(ENGINE_COMMON) $(ENGINE_VIEWS),$(PNR_VERSION))

# The router's violations are kept in final_drc.rpt and counted here.
$(ENGINE_DIR)/final.odb: $(LAYOUT_STAMPS)/route-ofi_engine.sum
	$(call layout_run,ofi_engine,flow/ofi_engine/route.tcl,route)
	@grep -h -E '^(global_route|route) ' $(ENGINE_DIR)/route.log | sed 's/^/ofi_engine /'
	@test -f $(ENGINE_DIR)/final_drc.rpt
	@echo "ofi_engine router violations: $$(grep -c '^violation type' $(ENGINE_DIR)/final_drc.rpt)"

$(ENGINE_DIR)/final.def $(ENGINE_DIR)/final.v: $(ENGINE_DIR)/final.odb

# final timing with the partitions' routed views
$(eval $(call final_timing,ofi_engine,$(BLOCK_LEFS_ofi_engine),$(BANK_VIEWS)/ofi_bank_CORNER.lib $(FRONTEND_VIEWS)/ofi_frontend_CORNER.lib))

# GDS of the top with the partitions' own GDS put in place of their abstracts.
MERGE_PARTITIONS = ofi_bank=$(BUILD)/ofi_bank/final.gds ofi_frontend=$(BUILD)/ofi_frontend/final.gds

$(LAYOUT_STAMPS)/finish-ofi_engine.sum: $(ENGINE_DIR)/final.odb $(PARTITION_GDS) FORCE
	$(call stamp,$(ENGINE_DIR)/final.def $(PARTITION_GDS) $(BLOCK_LEFS_ofi_engine) flow/merge_gds.py,$(KLAYOUT_VERSION))

$(ENGINE_DIR)/final.gds: $(LAYOUT_STAMPS)/finish-ofi_engine.sum
	$(KLAYOUT) -zz -rd def_file=$(ENGINE_DIR)/final.def -rd out_file=$@ -rd tech_file=$(GDS_TECH) \
	  -rd lef_files="$(GDS_LEFS) $(BLOCK_LEFS_ofi_engine)" -rd gds_files="$(GDS_CELLS)" \
	  -rd partitions="$(MERGE_PARTITIONS)" -r flow/merge_gds.py > $(ENGINE_DIR)/merge.log 2>&1 \
	  || { tail -n 20 $(ENGINE_DIR)/merge.log; exit 1; }
	@tail -n 1 $(ENGINE_DIR)/merge.log

.PHONY: cts-ofi_engine route-ofi_engine finish-ofi_engine backend-ofi_engine
cts-ofi_engine: $(ENGINE_DIR)/4_cts.odb
route-ofi_engine: $(ENGINE_DIR)/final.odb
finish-ofi_engine: $(ENGINE_DIR)/final.gds
backend-ofi_engine: finish-ofi_engine

# Picture of the routed engine, drawn by KLayout from the merged GDS, so that the
# partitions' own cells and wires show inside their outlines.
GDS_LAYER_PROPERTIES = $(KIT_DIR)/KLayout/asap7.lyp
routed-pictures: doc/images/ofi_engine_routed.png

$(LAYOUT_STAMPS)/routed-picture-ofi_engine.sum: $(ENGINE_DIR)/final.gds FORCE
	$(call stamp,$(ENGINE_DIR)/final.gds flow/gds_picture.py $(GDS_LAYER_PROPERTIES),$(KLAYOUT_VERSION))

doc/images/ofi_engine_routed.png: $(LAYOUT_STAMPS)/routed-picture-ofi_engine.sum
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -rd gds_file=$(ENGINE_DIR)/final.gds -rd layer_properties=$(GDS_LAYER_PROPERTIES) \
	  -rd image=$(abspath $(ENGINE_DIR)/routed.png) -r flow/gds_picture.py > $(ENGINE_DIR)/routed_picture.log 2>&1 \
	  || { tail -n 20 $(ENGINE_DIR)/routed_picture.log; exit 1; }
	$(IMAGEMAGICK) $(ENGINE_DIR)/routed.png -resize '1000x1000>' -colors 64 PNG8:$@
