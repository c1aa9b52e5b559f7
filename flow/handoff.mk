# Hand-off package for chip integration: every level's views, taken from the signed-off build

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_PACKAGE = $(HANDOFF_DIR)/package
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_TEXT := doc/handoff
HANDOFF_TOP := $(filter-out $(PARTITIONS),$(LEVELS))
HANDOFF_LEVELS := $(filter $(PARTITIONS),$(LEVELS)) $(HANDOFF_TOP)
HANDOFF_CORNERS := SS TT FF
HANDOFF_BOUNDARY_CORNERS := SS FF
HANDOFF_BLACK_BOXES := fakeram.*
HANDOFF_TIMEOUT ?= 1800
PYTHON_EXE ?= python3

# One sign-off configuration a level, signoff/CONFIG.toml, whose level is CONFIG up to its
# first '-'. Its run is read from $(BUILD)/signoff/CONFIG, as make signoff names it, or from
# $(BUILD)/signoff/RUN for an entry CONFIG:RUN.
HANDOFF_CONFIGS ?= ofi_bank ofi_frontend ofi_engine

handoff_level_dir = $(HANDOFF_PACKAGE)/$(1)
handoff_lefs = $(foreach level,$(1),$(HANDOFF_PACKAGE)/$(level)/$(level).lef)
handoff_libs = $(foreach level,$(1),$(HANDOFF_PACKAGE)/$(level)/$(level)_$(2).lib)
HANDOFF_TECH_LEF = $(firstword $(GDS_LEFS))

# $(call handoff_session,SCRIPT,LOG): one layout session, failing on its exit code or an error in its log
handoff_session = FLOW_DIR=flow timeout $(HANDOFF_TIMEOUT) $(PNR) $(1) > $(2) 2>&1 && ! grep -q -E '^(Error|\[ERROR)' $(2) \
                  || { echo "handoff: $$(grep -m 1 -E '^(Error|\[ERROR)' $(2) || tail -n 1 $(2)) (see $(2))" >&2; exit 1; }

.PHONY: handoff handoff-collect handoff-views handoff-budgets handoff-pins handoff-note handoff-manifest \
        handoff-check handoff-texts

# The package is made afresh each time, because the build under it may have changed. The
# committed texts in doc/handoff are replaced only once the package has been read back.
handoff:
	rm -rf $(HANDOFF_DIR)
	$(MAKE) --no-print-directory handoff-collect
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-budgets
	$(MAKE) --no-print-directory handoff-pins
	$(MAKE) --no-print-directory handoff-note
	$(MAKE) --no-print-directory handoff-manifest
	$(MAKE) --no-print-directory handoff-check
	$(MAKE) --no-print-directory handoff-texts

# GDS, partition views, parasitics and constraints, each held to the sum that its run recorded
handoff-collect:
	python3 scripts/handoff_collect.py --signoff $(BUILD)/signoff --configs $(HANDOFF_CONFIGS) \
	  --stamps $(LAYOUT_STAMPS) --levels $(HANDOFF_LEVELS) --out $(HANDOFF_PACKAGE) --work $(HANDOFF_WORK)

# Netlists of every level, and the top's LEF and Liberty, written like the partitions' views
# from the judged DEF, one corner a session.
handoff-views:
	@mkdir -p $(HANDOFF_WORK)/logs
	@for level in $(filter $(PARTITIONS),$(HANDOFF_LEVELS)); do \
	  DESIGN=$$level CORNER=SS OUT_DIR=$(HANDOFF_PACKAGE)/$$level DEF=$(HANDOFF_WORK)/$$level.def \
	    BLOCK_LEFS= BLOCK_LIBS= NETLIST=1 VIEWS=0 \
	    $(call handoff_session,flow/handoff/export.tcl,$(HANDOFF_WORK)/logs/export_$$level.log); \
	  grep -h '^export:' $(HANDOFF_WORK)/logs/export_$$level.log | sed "s/^/$$level /"; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  DESIGN=$(HANDOFF_TOP) CORNER=$$corner OUT_DIR=$(HANDOFF_PACKAGE)/$(HANDOFF_TOP) DEF=$(HANDOFF_WORK)/$(HANDOFF_TOP).def \
	    BLOCK_LEFS="$(call handoff_lefs,$(PARTITIONS))" BLOCK_LIBS="$(call handoff_libs,$(PARTITIONS),$$corner)" \
	    SDC=$(HANDOFF_PACKAGE)/$(HANDOFF_TOP)/sdc/source/$(HANDOFF_TOP).sdc SIGNOFF_MODE=func \
	    NETLIST=$$([ $$corner = SS ] && echo 1 || echo 0) VIEWS=1 \
	    $(call handoff_session,flow/handoff/export.tcl,$(HANDOFF_WORK)/logs/export_$(HANDOFF_TOP)_$$corner.log); \
	  grep -h '^export:' $(HANDOFF_WORK)/logs/export_$(HANDOFF_TOP)_$$corner.log | sed "s/^/$(HANDOFF_TOP) /"; \
	done

# Partition budgets against the windows at the partition pins of the routed top
handoff-budgets:
	@mkdir -p $(HANDOFF_WORK)/logs
	@for corner in $(HANDOFF_BOUNDARY_CORNERS); do \
	  CORNER=$$corner PARTITIONS="$(PARTITIONS)" DEF=$(HANDOFF_WORK)/$(HANDOFF_TOP).def \
	    BLOCK_LEFS="$(call handoff_lefs,$(PARTITIONS))" BLOCK_LIBS="$(call handoff_libs,$(PARTITIONS),$$corner)" \
	    SPEF=$(HANDOFF_PACKAGE)/$(HANDOFF_TOP)/$(HANDOFF_TOP)_$$corner.spef \
	    SDC=$(HANDOFF_PACKAGE)/$(HANDOFF_TOP)/sdc/source/$(HANDOFF_TOP).sdc OUT=$(HANDOFF_WORK)/boundary_$$corner.tsv \
	    $(call handoff_session,flow/handoff/boundary.tcl,$(HANDOFF_WORK)/logs/boundary_$$corner.log); \
	  grep -h '^boundary' $(HANDOFF_WORK)/logs/boundary_$$corner.log; \
	done
	python3 scripts/handoff_budgets.py --provenance $(HANDOFF_WORK)/provenance.json --package $(HANDOFF_PACKAGE) \
	  --top $(HANDOFF_TOP) --boundary $(foreach corner,$(HANDOFF_BOUNDARY_CORNERS),$(corner)=$(HANDOFF_WORK)/boundary_$(corner).tsv) \
	  --out $(HANDOFF_PACKAGE)/$(HANDOFF_TEXT)/budgets.txt

handoff-pins:
	python3 scripts/handoff_pins.py --provenance $(HANDOFF_WORK)/provenance.json \
	  --def $(foreach level,$(HANDOFF_LEVELS),$(level)=$(HANDOFF_WORK)/$(level).def) \
	  --out $(HANDOFF_PACKAGE)/$(HANDOFF_TEXT)/pin_order.txt

# The floorplan note and the figures that it includes
handoff-note:
	python3 scripts/handoff_figures.py --provenance $(HANDOFF_WORK)/provenance.json \
	  --def $(foreach level,$(HANDOFF_LEVELS),$(level)=$(HANDOFF_WORK)/$(level).def) \
	  --lef $(call handoff_lefs,$(PARTITIONS)) $(filter %/fakeram_256x128.lef %/fakeram_256x64.lef %/fakeram7_256x256.lef,$(GDS_LEFS)) \
	  --boundary $(foreach corner,$(HANDOFF_BOUNDARY_CORNERS),$(corner)=$(HANDOFF_WORK)/boundary_$(corner).tsv) \
	  --out $(HANDOFF_PACKAGE)/$(HANDOFF_TEXT)/figures.rst
	cp doc/floorplan_note.rst $(HANDOFF_PACKAGE)/doc/floorplan_note.rst

HANDOFF_WRITTEN = $(foreach level,$(HANDOFF_LEVELS),$(level)/$(level).v=flow/handoff/export.tcl) \
                  $(HANDOFF_TOP)/$(HANDOFF_TOP).lef=flow/handoff/export.tcl \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/$(HANDOFF_TOP)_$(corner).lib=flow/handoff/export.tcl) \
                  $(HANDOFF_TEXT)/budgets.txt=scripts/handoff_budgets.py $(HANDOFF_TEXT)/pin_order.txt=scripts/handoff_pins.py \
                  $(HANDOFF_TEXT)/figures.rst=scripts/handoff_figures.py doc/floorplan_note.rst=doc/floorplan_note.rst

handoff-manifest:
	python3 scripts/handoff_manifest.py --provenance $(HANDOFF_WORK)/provenance.json --package $(HANDOFF_PACKAGE) \
	  --written $(HANDOFF_WRITTEN)

# The package read back in fresh sessions: abstracts with each corner's Liberty, each netlist
# with its parasitics and the constraints of every mode and corner, and the GDS against the
# abstracts. Any error fails the check.
handoff-check:
	@mkdir -p $(HANDOFF_WORK)/check
	@for corner in $(HANDOFF_CORNERS); do \
	  CORNER=$$corner DESIGNS="$(HANDOFF_LEVELS)" TECH_LEF=$(HANDOFF_TECH_LEF) WORK_DIR=$(HANDOFF_WORK)/check \
	    LEFS="$(call handoff_lefs,$(HANDOFF_LEVELS))" LIBS="$(call handoff_libs,$(HANDOFF_LEVELS),$$corner)" \
	    $(call handoff_session,flow/handoff/load_views.tcl,$(HANDOFF_WORK)/check/views_$$corner.log); \
	  grep -h '^load' $(HANDOFF_WORK)/check/views_$$corner.log; \
	done
	@for level in $(HANDOFF_LEVELS); do \
	  blocks="$$([ $$level = $(HANDOFF_TOP) ] && echo '$(PARTITIONS)')"; \
	  for corner in $(HANDOFF_CORNERS); do \
	    for sdc in $(HANDOFF_PACKAGE)/$$level/sdc/$${level}_*_$$corner.sdc; do \
	      mode=$$(basename $$sdc _$$corner.sdc); mode=$${mode#$${level}_}; \
	      DESIGN=$$level CORNER=$$corner MODE=$$mode NETLIST=$(HANDOFF_PACKAGE)/$$level/$$level.v \
	        SPEF=$(HANDOFF_PACKAGE)/$$level/$${level}_$$corner.spef SDC=$$sdc \
	        BLOCK_LEFS="$$(for block in $$blocks; do echo $(HANDOFF_PACKAGE)/$$block/$$block.lef; done)" \
	        BLOCK_LIBS="$$(for block in $$blocks; do echo $(HANDOFF_PACKAGE)/$$block/$${block}_$$corner.lib; done)" \
	        $(call handoff_session,flow/handoff/load_timing.tcl,$(HANDOFF_WORK)/check/timing_$${level}_$${corner}_$$mode.log); \
	      grep -h '^load' $(HANDOFF_WORK)/check/timing_$${level}_$${corner}_$$mode.log; \
	    done; \
	  done; \
	done
	$(PYTHON_EXE) flow/handoff/load_gds.py --technology $(GDS_TECH) --black-box '$(HANDOFF_BLACK_BOXES)' \
	  --level $(foreach level,$(HANDOFF_LEVELS),$(level)=$(HANDOFF_PACKAGE)/$(level)/$(level).gds,$(HANDOFF_PACKAGE)/$(level)/$(level).lef)

handoff-texts:
	@mkdir -p $(HANDOFF_TEXT)
	cp $(foreach file,budgets.txt pin_order.txt figures.rst,$(HANDOFF_PACKAGE)/$(HANDOFF_TEXT)/$(file)) $(HANDOFF_TEXT)/
	cp $(HANDOFF_PACKAGE)/manifest.txt $(HANDOFF_TEXT)/manifest.txt
