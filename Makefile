# Reticulum-OFI engine: simulation, synthesis, layout, checks and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
comma := ,
space := $(eval) $(eval)
LEVELS := ofi_bank ofi_frontend ofi_engine
PARTITIONS := ofi_frontend ofi_bank

include tools/tools.mk

DESIGNS := designs
level_dir = $(BUILD)/$(1)

# Layout targets and the names of their results come from the layout flow.
FLOW_MK := $(wildcard flow/flow.mk)
ifneq ($(FLOW_MK),)
include $(FLOW_MK)
include flow/handoff.mk
endif

# The project's own checks of what the sign-off command does not measure.
include scripts/sim_checks.mk
include tests/tests.mk
include scripts/report_checks.mk

# lists from a design's JSON, by key path: $(call design_list,LEVEL,bench files)
design_list = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])); [value := value[key] for key in sys.argv[2:]]; print(*value)' designs/$(1).json $(2))

# Each stamp holds the SHA-256 sums of a stage's inputs and the versions it
# depends on. It is rewritten only when that content changes, so a stage is
# redone when its inputs change, not when their dates do. The new sums go to a
# file of their own first, because make calls that run side by side (make ci)
# recompute the same stamps.
# $(call stamp,FILES,VERSIONS)
define stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && { sha256sum $(1); echo '$(2)'; } > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: all tools sim model synth place early check eqcheck ci signoff clean FORCE
all: synth

# simulation

SIM_DIR := $(BUILD)/sim
bench_list = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])); [value := value[key] for key in sys.argv[2:]]; print(*value)' $(DESIGNS)/$(1).json $(2))
SIM_FILES = $(call bench_list,ofi_engine,files) $(wildcard tb/models/*.sv) $(call bench_list,ofi_engine,bench files)
SIM_PERIOD := $(shell python3 -c 'import json; print(json.load(open("designs/ofi_engine.json"))["clocks"][0]["period_ns"])')

# Every run of the bench in the simulator; a run passes on exit 0 with BENCH PASS as its last line.
sim:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_FILES) > $(SIM_DIR)/files.f
	@python3 -c 'import json; print(*json.load(open("$(DESIGNS)/ofi_engine.json"))["bench"]["plusargs"], sep="\n")' > $(SIM_DIR)/runs.txt
	@passed=0; failed=0; \
	while IFS= read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(SIM_DIR)/$$name.log; \
	  if $(call sim,ofi_engine_tb,$(SIM_DIR)/files.f,$$args +period_ns=$(SIM_PERIOD),$$log) \
	     && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "pass $$name"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$name (see $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done < $(SIM_DIR)/runs.txt; \
	echo "sim: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# protocol models
model:
	$(MAKE) -C model

# synthesis

BLACKBOXES_ofi_engine := $(PARTITIONS)
# The top takes a partition's slow view only when the layout flow wrote it
# from the partition's present netlist, as its views/netlist.sha256 records.
# Otherwise the partition stays a black box.
BLOCK_LIBS_ofi_engine = $(shell for level in $(PARTITIONS); do \
                          views=$(BUILD)/$$level/views; \
                          [ -f $$views/netlist.sha256 ] && [ -f $(BUILD)/$$level/synth.v ] && \
                          [ "$$(cut -d' ' -f1 $$views/netlist.sha256)" = "$$(sha256sum < $(BUILD)/$$level/synth.v | cut -d' ' -f1)" ] && \
                          echo $$views/$${level}_SS.lib; done)

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)

# The top reads the partitions' views, so their netlists come first.
$(BUILD)/stamps/synth-ofi_engine.sum: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/synth.v)

$(BUILD)/stamps/synth-%.sum: FORCE
	$(call stamp,$(call design_list,$*,files) constraints/$*.sdc designs/$*.json $(SYNTH_SCRIPT) tools/tools.mk $(BLOCK_LIBS_$*),$(SYNTH_VERSION))

$(BUILD)/%/synth.v: $(BUILD)/stamps/synth-%.sum
	@mkdir -p $(@D)
	@printf '%s\n' $(call design_list,$*,files) > $(@D)/files.f
	BLOCK_LIBS="$(BLOCK_LIBS_$*)" $(call synth,$*,$(@D),constraints/$*.sdc,$(@D)/files.f,$(BLACKBOXES_$*))
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/results.txt | sed 's/^/$*: /'

# Trial of the bank at another HORIZONS, from a copy of the package under build/.
trial-horizons-%:
	@mkdir -p $(BUILD)/trial/horizons-$*
	sed 's/localparam int HORIZONS = [0-9]*;/localparam int HORIZONS = $*;/' rtl/ofi_pkg.sv > $(BUILD)/trial/horizons-$*/ofi_pkg.sv
	@printf '%s\n' $(BUILD)/trial/horizons-$*/ofi_pkg.sv $(filter-out rtl/ofi_pkg.sv,$(call design_list,ofi_bank,files)) > $(BUILD)/trial/horizons-$*/files.f
	$(call synth,ofi_bank,$(BUILD)/trial/horizons-$*,constraints/ofi_bank.sdc,$(BUILD)/trial/horizons-$*/files.f,)
	@grep -E '^(cells|registers|area|worst slack)' $(BUILD)/trial/horizons-$*/results.txt | sed 's/^/HORIZONS=$*: /'

# layout

# The layout flow names its targets and its last database for each level.
place: synth
ifeq ($(FLOW_MK),)
	@echo "place: flow/flow.mk is missing, so no level can be placed" >&2; exit 1
else
	$(MAKE) $(PLACE_TARGETS)
endif

# The early check runs on the placed DEF where the flow made one, else on the netlist.
early_input = $(firstword $(wildcard $(PLACED_DEF_$(1))) $(BUILD)/$(1)/synth.v)

early: $(foreach level,$(LEVELS),early-$(level))

# The sign-off command takes every core unless told otherwise.
EARLY_JOBS := 4

early-%: $(BUILD)/%/synth.v
	signoff run signoff/$*.toml --early $(call early_input,$*) -j $(EARLY_JOBS) --out $(BUILD)/signoff/$*-early

# Checks of the sources at every level: mutants since the bench passed, coverage since RTL freeze.
CHECK_GROUPS ?= lock,design,bench,mutants,coverage

# The top's mutants take longest, so its run gets twice the cores of a partition's.
CHECK_JOBS := 3
CHECK_JOBS_ofi_engine := 6

check: $(foreach level,$(LEVELS),check-$(level))

check-%:
	signoff run signoff/$*.toml --only $(CHECK_GROUPS) -j $(or $(CHECK_JOBS_$*),$(CHECK_JOBS)) --out $(BUILD)/signoff/$*-check

# equivalence of the last netlist of each level with the RTL

EQUIV_CLOCKS_ofi_engine := 'clk', 'ring_clk'
EQUIV_EXTRA_ofi_engine := control_rule: off
last_netlist = $(or $(wildcard $(LAST_NETLIST_$(1))),$(BUILD)/$(1)/synth.v)

eqcheck: $(foreach level,$(LEVELS),eqcheck-$(level))

eqcheck-%: $(BUILD)/%/equiv/pass
	@true

$(BUILD)/stamps/equiv-%.sum: $(BUILD)/%/synth.v FORCE
	$(call stamp,$(call last_netlist,$*) $(call design_list,$*,files) $(EQUIV_INPUTS) tools/tools.mk,$(SYNTH_VERSION) $(EQUIV_VERSION))

# The checker refuses paths through the build link, so it runs in the real folder.
$(BUILD)/%/equiv/pass: $(BUILD)/stamps/equiv-%.sum
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(call equiv_ref,$*,$(@D)/in,$(BUILD)/$*/files.f,$(BLACKBOXES_$*),scan_out)
	$(call equiv_netlist,scan_out,$(call last_netlist,$*),$(@D)/in/net.v)
	cp -r $(BUILD)/$*/stages $(@D)/in/stages
	sed -e "s/@TOP@/$*/" -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))|" \
	    -e "s/@CLOCKS@/$(or $(EQUIV_CLOCKS_$*),'clk')/" $(EQUIV_TEMPLATE) > $(@D)/job.yaml
	@[ -z "$(EQUIV_EXTRA_$*)" ] || echo '$(EQUIV_EXTRA_$*)' >> $(@D)/job.yaml
	$(call equiv,$$(realpath $(@D)))
	@tail -n 1 $(@D)/$(EQUIV_LOG)
	@touch $@

# continuous integration

# Every command that the steps below call must be installed.
tools:
	@for command in $(TOOL_COMMANDS) signoff openroad verilator yosys python3 sha256sum; do \
	  command -v $$command > /dev/null || { echo "missing: $$command"; exit 1; }; \
	done
	@[ -d "$(FLOW_HOME)/platforms/asap7" ] || { echo "missing: the ASAP7 platform under FLOW_HOME"; exit 1; }

# Each step is one make call with its own log in build/ci. The steps run in four lanes
# side by side, each lane in its own order, so that at most four run at once. A failed
# step whose key (ci.STEP) stands in signoff/pending is counted as open; any other
# failure fails the run.
CI_DIR := $(BUILD)/ci
CI_TIMEOUT := 150m

# The front end is placed against the bank's routed views, and the top against both
# partitions' routed views, as make signoff leaves them. No later step then finds a
# stage out of date, and none redoes one beside another lane. The source checks of the
# three levels start at once in lanes 2 to 4, and the early, equivalence and layout
# checks of the partitions follow them, since the layout lane has routed both by then.
CI_LANE_1 := tools synth place-ofi_bank finish-ofi_bank place-ofi_frontend finish-ofi_frontend \
             place-ofi_engine route-ofi_engine check-routed-ofi_engine eqcheck-ofi_engine
CI_LANE_2 := check-ofi_engine
CI_LANE_3 := check-ofi_frontend early-ofi_bank check-placed-ofi_bank eqcheck-ofi_bank check-routed-ofi_bank \
             early-ofi_engine check-placed-ofi_engine check-floorplan
CI_LANE_4 := check-ofi_bank sim-gates early-ofi_frontend check-placed-ofi_frontend eqcheck-ofi_frontend \
             check-routed-ofi_frontend
CI_LANES := 1 2 3 4
CI_STEPS := $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))

# make targets of the steps not named after one
CI_TARGETS_place-ofi_bank := place-ofi_bank views-ofi_bank
CI_TARGETS_place-ofi_frontend := place-ofi_frontend views-ofi_frontend

# Nine cores let the sign-off command start a level's three bench builds together. It
# charges each build up to four cores, and each build spends about eleven minutes on the
# bench's crossed-book sequence alone, so with three cores they ran one after the other.
CI_CHECK_JOBS := 9
CI_TARGETS_check-ofi_bank := check-ofi_bank CHECK_JOBS=$(CI_CHECK_JOBS)
CI_TARGETS_check-ofi_frontend := check-ofi_frontend CHECK_JOBS=$(CI_CHECK_JOBS)
CI_TARGETS_check-ofi_engine := check-ofi_engine CHECK_JOBS_ofi_engine=$(CI_CHECK_JOBS)

# Steps whose results a step reads. A step runs only when these passed, because its
# make call would otherwise redo their stages while other lanes read them.
CI_NEEDS_place-ofi_bank := synth
CI_NEEDS_finish-ofi_bank := place-ofi_bank
CI_NEEDS_place-ofi_frontend := finish-ofi_bank
CI_NEEDS_finish-ofi_frontend := place-ofi_frontend
CI_NEEDS_place-ofi_engine := finish-ofi_frontend
CI_NEEDS_route-ofi_engine := place-ofi_engine
CI_NEEDS_early-ofi_bank := place-ofi_bank
CI_NEEDS_check-placed-ofi_bank := place-ofi_bank
CI_NEEDS_eqcheck-ofi_bank := finish-ofi_bank
CI_NEEDS_check-routed-ofi_bank := finish-ofi_bank
CI_NEEDS_early-ofi_frontend := place-ofi_frontend
CI_NEEDS_check-placed-ofi_frontend := place-ofi_frontend
CI_NEEDS_eqcheck-ofi_frontend := finish-ofi_frontend
CI_NEEDS_check-routed-ofi_frontend := finish-ofi_frontend
CI_NEEDS_early-ofi_engine := place-ofi_engine
CI_NEEDS_check-placed-ofi_engine := place-ofi_engine
CI_NEEDS_check-floorplan := place-ofi_engine
CI_NEEDS_check-routed-ofi_engine := route-ofi_engine
CI_NEEDS_eqcheck-ofi_engine := route-ofi_engine

# each step after the one before it in its lane: $(call ci_lane,STEPS)
ci_lane = $(if $(word 2,$(1)),$(eval ci-step-$(word 2,$(1)): ci-step-$(firstword $(1)))$(call ci_lane,$(wordlist 2,$(words $(1)),$(1))))
$(foreach lane,$(CI_LANES),$(call ci_lane,$(CI_LANE_$(lane))))
$(foreach step,$(CI_STEPS),$(eval ci-step-$(step): $(addprefix ci-step-,$(CI_NEEDS_$(step)))))

ci_listed = grep -q "^ci\.$(1)[[:space:]]" signoff/pending 2>/dev/null

.PHONY: ci-steps $(addprefix ci-step-,$(CI_STEPS))
ci-steps: $(addprefix ci-step-,$(CI_STEPS))

# A step ends with a word in results/STEP (pass or fail) and a line on the console.
$(addprefix ci-step-,$(CI_STEPS)): ci-step-%:
	@start=$$SECONDS; unmet=""; \
	for step in $(CI_NEEDS_$*); do \
	  grep -q '^pass' $(CI_DIR)/results/$$step 2> /dev/null || unmet="$$unmet $$step"; \
	done; \
	if [ -n "$$unmet" ]; then \
	  echo "not run, because$$unmet did not pass" > $(CI_DIR)/$*.log; result=fail; \
	elif $(MAKE) --no-print-directory $(or $(CI_TARGETS_$*),$*) > $(CI_DIR)/$*.log 2>&1; then \
	  result=pass; \
	else \
	  result=fail; \
	fi; \
	seconds=$$((SECONDS - start)); \
	echo "$$result $$seconds" > $(CI_DIR)/results/$*; \
	if [ $$result = pass ]; then \
	  echo "pass  $* ($$seconds s)"; \
	elif $(call ci_listed,$*); then \
	  echo "open  $*, listed in signoff/pending ($$seconds s)"; \
	else \
	  echo "FAIL  $* ($$seconds s)"; \
	fi

# A step that left no result, because the run was stopped at CI_TIMEOUT, fails too.
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)/results
	@start=$$SECONDS; \
	timeout $(CI_TIMEOUT) $(MAKE) --no-print-directory -j $(words $(CI_LANES)) ci-steps; \
	passed=0; failed=0; open=0; \
	for step in $(CI_STEPS); do \
	  result=$$(cut -d' ' -f1 $(CI_DIR)/results/$$step 2> /dev/null); \
	  if [ "$$result" = pass ]; then \
	    passed=$$((passed + 1)); \
	  elif $(call ci_listed,$$step); then \
	    open=$$((open + 1)); \
	  else \
	    [ -n "$$result" ] && note="" || note=", unfinished after $(CI_TIMEOUT)"; \
	    echo "FAIL  $$step$$note, from $(CI_DIR)/$$step.log:"; \
	    tail -n 25 $(CI_DIR)/$$step.log 2> /dev/null | sed 's/^/      /'; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "ci: $$((SECONDS - start)) s"; \
	echo "$$passed passed, $$failed failed, $$open skipped" > $(CI_DIR)/summary.txt; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Full rebuild of every level from the sources to GDS, then sign-off of each level one at
# a time, each run's figures written to runs/signoff.csv, then the project's own checks.
# Every step runs, and any failure fails the target.
OWN_CHECKS := scan-shift xprop-netlist report-checks
SIGNOFF_CONFIGS := ofi_bank ofi_frontend ofi_engine

signoff:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/stamps
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) $(SIGNOFF_BUILD_TARGETS)
	$(MAKE) eqcheck
	status=0; for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml --record --out $(BUILD)/signoff/$$config || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/stamps $(BUILD)/sim $(BUILD)/trial $(BUILD)/signoff \
	  $(BUILD)/sim-checks $(BUILD)/checks

.SECONDARY:

FORCE:
