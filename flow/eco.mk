# Release 1.3 ECO: the patched sources, the front end's ECO stage on its routed 1.2 layout,
# and the engine with the ECO'd front end in place

# The RTL patch comes first, then the bench and model patch on top of it.
ECO_PATCHES ?= eco/crossed_book_rtl.patch eco/crossed_book_bench.patch
ECO_SOURCE_DIRS := rtl tb tests designs
ECO_SOURCES := $(BUILD)/eco/src
ECO_DESIGNS := $(BUILD)/eco/designs
ECO_FRONTEND := $(BUILD)/ofi_frontend-eco
ECO_ENGINE := $(BUILD)/ofi_engine-eco
ECO_CONFIGS := ofi_frontend-eco ofi_engine-eco

.PHONY: eco eco-sources eco-ofi_frontend eco-ofi_engine eqcheck-ofi_frontend-eco eco-pictures
eco: eco-ofi_frontend eco-ofi_engine

# patched copy of the sources

# The design descriptions of the copy name the copy's files, so that the sign-off
# configurations of the ECO read the patched RTL and bench.
$(LAYOUT_STAMPS)/eco-sources.sum: FORCE
	$(call stamp,$(shell find $(ECO_SOURCE_DIRS) -type f | sort) $(ECO_PATCHES),)

$(ECO_DESIGNS)/ofi_engine.json: $(LAYOUT_STAMPS)/eco-sources.sum
	rm -rf $(ECO_SOURCES) $(ECO_DESIGNS) && mkdir -p $(ECO_SOURCES) $(ECO_DESIGNS)
	cp -r $(ECO_SOURCE_DIRS) $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; \
	done
	for design in $(ECO_SOURCES)/designs/*.json; do \
	  sed -E 's#"(rtl|tb|tests)/#"$(ECO_SOURCES)/\1/#g' $$design > $(ECO_DESIGNS)/$$(basename $$design) || exit 1; \
	done

$(ECO_DESIGNS)/ofi_frontend.json $(ECO_DESIGNS)/ofi_bank.json: $(ECO_DESIGNS)/ofi_engine.json

eco-sources: $(ECO_DESIGNS)/ofi_engine.json

# the patched front end, synthesized afresh for the equivalence check
eco_files = python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"], sep="\n")' $(1)

$(LAYOUT_STAMPS)/synth-ofi_frontend-eco.sum: $(ECO_DESIGNS)/ofi_frontend.json FORCE
	$(call stamp,$(ECO_DESIGNS)/ofi_frontend.json $(shell $(call eco_files,$(ECO_DESIGNS)/ofi_frontend.json)) \
	  constraints/ofi_frontend.sdc $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VERSION))

$(ECO_FRONTEND)/synth.v: $(LAYOUT_STAMPS)/synth-ofi_frontend-eco.sum
	@mkdir -p $(@D)
	$(call eco_files,$(ECO_DESIGNS)/ofi_frontend.json) > $(@D)/files.f
	$(call synth,ofi_frontend,$(@D),constraints/ofi_frontend.sdc,$(@D)/files.f,)
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/results.txt | sed 's/^/ofi_frontend-eco: /'

# ECO stage on the routed front end

# The routed 1.2 database is saved as the ECO's start, and the ECO writes its own final one.
$(LAYOUT_STAMPS)/eco-ofi_frontend-eco.sum: $(BUILD)/ofi_frontend/final.odb FORCE
	$(call stamp,$(BUILD)/ofi_frontend/final.odb $(BUILD)/ofi_frontend/final.def \
	  flow/ofi_frontend/crossed_book_eco.tcl constraints/ofi_frontend.sdc $(BACKEND_COMMON),$(PNR_VERSION))

$(ECO_FRONTEND)/final.odb: $(LAYOUT_STAMPS)/eco-ofi_frontend-eco.sum
	@mkdir -p $(@D)
	rm -f $(@D)/final.* $(@D)/final_drc.rpt $(@D)/eco_share_paths.rpt
	cp $(BUILD)/ofi_frontend/final.odb $(@D)/start.odb
	cp $(BUILD)/ofi_frontend/final.def $(@D)/start.def
	FLOW_DIR=flow BUILD_DIR=$(@D) SDC=constraints/ofi_frontend.sdc timeout $(LAYOUT_TIMEOUT) \
	  $(PNR) flow/ofi_frontend/crossed_book_eco.tcl > $(@D)/eco.log 2>&1 || { tail -n 20 $(@D)/eco.log; exit 1; }
	@grep -h -E '^(eco: [0-9]|start lane|final lane|route )' $(@D)/eco.log | sed 's/^/ofi_frontend-eco /'
	@echo "ofi_frontend-eco router violations: $$(grep -c '^violation type' $(@D)/final_drc.rpt)"

$(ECO_FRONTEND)/final.def $(ECO_FRONTEND)/final.v: $(ECO_FRONTEND)/final.odb

# GDS and the views for the top, one corner a session, as for the 1.2 partitions. The views
# name the patched RTL's netlist, which the equivalence check holds the ECO'd layout to.
$(LAYOUT_STAMPS)/finish-ofi_frontend-eco.sum: $(ECO_FRONTEND)/final.odb FORCE
	$(call stamp,$(ECO_FRONTEND)/final.odb $(ECO_FRONTEND)/final.def flow/stream_gds.py flow/views.tcl \
	  flow/common/kit.tcl constraints/ofi_frontend.sdc,$(PNR_VERSION) $(KLAYOUT_VERSION))

$(ECO_FRONTEND)/final.gds: $(LAYOUT_STAMPS)/finish-ofi_frontend-eco.sum | $(ECO_FRONTEND)/synth.v
	$(call stream_gds,ofi_frontend-eco)
	for corner in SS TT FF; do \
	  DESIGN=ofi_frontend CORNER=$$corner FLOW_DIR=flow BUILD_DIR=$(ECO_FRONTEND) SDC=constraints/ofi_frontend.sdc \
	    timeout $(LAYOUT_TIMEOUT) $(PNR) flow/views.tcl > $(ECO_FRONTEND)/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(ECO_FRONTEND)/views_$$corner.log; exit 1; }; \
	done
	sha256sum < $(ECO_FRONTEND)/synth.v > $(ECO_FRONTEND)/views/netlist.sha256

# The registers are those of the 1.2 netlist, which the power check maps activity onto.
$(ECO_FRONTEND)/registers.tsv: $(BUILD)/ofi_frontend/registers.tsv
	@mkdir -p $(@D)
	cp $< $@

eco-ofi_frontend: $(ECO_FRONTEND)/final.gds $(ECO_FRONTEND)/synth.v $(ECO_FRONTEND)/registers.tsv

# equivalence of the ECO'd netlist with the patched RTL, run from the real folder
ECO_EQUIV := $(ECO_FRONTEND)/equiv

$(LAYOUT_STAMPS)/equiv-ofi_frontend-eco.sum: $(ECO_FRONTEND)/synth.v $(ECO_FRONTEND)/final.v FORCE
	$(call stamp,$(ECO_FRONTEND)/final.v $(ECO_FRONTEND)/synth.v $(ECO_FRONTEND)/files.f $(EQUIV_INPUTS) \
	  tools/tools.mk,$(SYNTH_VERSION) $(EQUIV_VERSION))

$(ECO_EQUIV)/pass: $(LAYOUT_STAMPS)/equiv-ofi_frontend-eco.sum
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(call equiv_ref,ofi_frontend,$(@D)/in,$(ECO_FRONTEND)/files.f,,scan_out)
	$(call equiv_netlist,scan_out,$(ECO_FRONTEND)/final.v,$(@D)/in/net.v)
	cp -r $(ECO_FRONTEND)/stages $(@D)/in/stages
	sed -e "s/@TOP@/ofi_frontend/" -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))|" \
	    -e "s/@CLOCKS@/'clk'/" $(EQUIV_TEMPLATE) > $(@D)/job.yaml
	$(call equiv,$$(realpath $(@D)))
	@tail -n 1 $(@D)/$(EQUIV_LOG)
	@touch $@

eqcheck-ofi_frontend-eco: $(ECO_EQUIV)/pass

# the engine with the ECO'd front end

# The top's DEF is that of release 1.2, saved as the start and taken as the final one.
# Its GDS is merged again with the front end's new GDS in place.
ECO_ENGINE_LEFS := $(BANK_VIEWS)/ofi_bank.lef $(ECO_FRONTEND)/views/ofi_frontend.lef
ECO_MERGE_PARTITIONS := ofi_bank=$(BUILD)/ofi_bank/final.gds ofi_frontend=$(ECO_FRONTEND)/final.gds

$(LAYOUT_STAMPS)/eco-ofi_engine-eco.sum: $(ENGINE_DIR)/final.odb $(ECO_FRONTEND)/final.gds FORCE
	$(call stamp,$(ENGINE_DIR)/final.def $(BUILD)/ofi_bank/final.gds $(ECO_FRONTEND)/final.gds \
	  $(ECO_ENGINE_LEFS) flow/merge_gds.py,$(KLAYOUT_VERSION))

$(ECO_ENGINE)/final.gds: $(LAYOUT_STAMPS)/eco-ofi_engine-eco.sum
	@mkdir -p $(@D)
	rm -f $(@D)/final.*
	cp $(ENGINE_DIR)/final.def $(@D)/start.def
	cp $(ENGINE_DIR)/final.def $(@D)/final.def
	$(KLAYOUT) -zz -rd def_file=$(@D)/final.def -rd out_file=$@ -rd tech_file=$(GDS_TECH) \
	  -rd lef_files="$(GDS_LEFS) $(ECO_ENGINE_LEFS)" -rd gds_files="$(GDS_CELLS)" \
	  -rd partitions="$(ECO_MERGE_PARTITIONS)" -r flow/merge_gds.py > $(@D)/merge.log 2>&1 \
	  || { tail -n 20 $(@D)/merge.log; exit 1; }
	@tail -n 1 $(@D)/merge.log

eco-ofi_engine: $(ECO_ENGINE)/final.gds

# pictures of the ECO'd front end: the whole partition, and lane 0's new cells
eco-pictures: doc/images/ofi_frontend-eco_routed.png doc/images/ofi_frontend-eco_lane0.png

# The whole partition is drawn by the pattern rule of the partitions' routed pictures.

# lane 0's new cells in white over M2 to M4 of the routed GDS, with a margin of 3 um
doc/images/ofi_frontend-eco_lane0.png: $(ECO_FRONTEND)/final.gds flow/eco_zoom.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -rd gds_file=$(ECO_FRONTEND)/final.gds -rd layer_properties=$(GDS_LAYER_PROPERTIES) \
	  -rd cells=$(ECO_FRONTEND)/eco_cells.txt -rd prefix=crossed_lane0_ -rd margin=3 \
	  -rd image=$(abspath $(ECO_FRONTEND)/lane0.png) -r flow/eco_zoom.py > $(ECO_FRONTEND)/zoom.log 2>&1 \
	  || { tail -n 20 $(ECO_FRONTEND)/zoom.log; exit 1; }
	@tail -n 1 $(ECO_FRONTEND)/zoom.log
	$(IMAGEMAGICK) $(ECO_FRONTEND)/lane0.png -resize '1000x1000>' -colors 64 PNG8:$@

# The routed checks of the partitions, on the ECO'd front end: slack at SS and FF, the
# router's violations and unrouted nets. The early check reads its DEF.
.PHONY: check-routed-ofi_frontend-eco
check-routed-ofi_frontend-eco: $(ECO_FRONTEND)/final_unrouted.rpt
	python3 scripts/check_routed.py --pending signoff/pending ofi_frontend-eco $(ECO_FRONTEND)

PLACED_DEF_ofi_frontend-eco := $(ECO_FRONTEND)/final.def
