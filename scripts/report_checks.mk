# Checks of our own on the final layouts: flat timing, SLVT share, idle power, layout figures

CHECK_DIR := $(BUILD)/checks
CHECK_TOP := $(filter-out $(PARTITIONS),$(LEVELS))
CHECK_TIMEOUT ?= 1800
REPORT_CHECKS := flat-timing slvt-share idle-power layout-figures

# Limits of the specification (Clocks section)
SLVT_LIMIT_PCT := 25
IDLE_POWER_LIMIT_PCT := 15

# The top is judged on its routed database and netlist. With TOP_PLACED=1 its placed ones
# stand in, with estimated parasitics and ideal clocks, and every figure that rests on
# them is marked as an estimate.
TOP_PLACED ?= 0
top_placed = $(and $(filter 1,$(TOP_PLACED)),$(filter $(CHECK_TOP),$(1)))
check_stage = $(if $(call top_placed,$(1)),3_place,final)
check_estimate = $(if $(call top_placed,$(1)),1,0)
check_db = $(call level_dir,$(1))/$(call check_stage,$(1)).odb
check_netlist = $(call level_dir,$(1))/$(call check_stage,$(1)).v
check_spef = $(CHECK_DIR)/spef/$(1)-$(call check_stage,$(1)).spef

# $(call need_files,CHECK,FILES): a plain failure for every input that is not there
define need_files
	@for file in $(2); do \
	  [ -f $$file ] || { echo "$(1): $$file is missing$(if $(filter 0,$(TOP_PLACED)), (TOP_PLACED=1 estimates an unrouted top from its placed database))" >&2; exit 1; }; \
	done
endef

# $(call newer_inputs,TARGET,INPUTS): non-empty when the target is missing or the content of
# its inputs differs from what TARGET.inputs recorded when it was written; $(call input_sum,INPUTS)
# is that record. The layout databases are not prerequisites, so that a check never starts
# their stages; it takes them as the build left them.
input_sum = sha256sum $(1) | sha256sum | cut -c1-64
newer_inputs = $$([ -f $(1) ] && [ "$$(cat $(1).inputs 2>/dev/null)" = "$$($(call input_sum,$(2)))" ] || echo $(1))

# $(call check_session,CHECK,SCRIPT,LOG): one layout session of a check, with its first error on failure
check_session = FLOW_DIR=flow timeout $(CHECK_TIMEOUT) $(PNR) $(2) > $(3) 2>&1 \
                || { echo "$(1): $$(grep -m 1 -E '^(Error|\[ERROR)' $(3) || tail -n 1 $(3)) (see $(3))" >&2; exit 1; }

.PHONY: report-checks $(REPORT_CHECKS)

# Every check runs, and the run fails if one of them failed.
report-checks:
	@failed=""; \
	for check in $(REPORT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ] || { echo "report checks failed:$$failed" >&2; exit 1; }

# parasitics of each level: extracted from the routed database, or estimated from the placed top

define level_parasitics
$(call check_spef,$(1)): FORCE
	$$(call need_files,parasitics,$(call check_db,$(1)))
	@mkdir -p $$(@D)
	@[ -z "$$(call newer_inputs,$$@,$(call check_db,$(1)) flow/checks/extract.tcl flow/common/kit.tcl)" ] || { \
	  DB=$(call check_db,$(1)) ESTIMATE=$(call check_estimate,$(1)) SPEF=$$@.partial \
	    $$(call check_session,parasitics,flow/checks/extract.tcl,$$@.log) && mv $$@.partial $$@ \
	    && $$(call input_sum,$(call check_db,$(1)) flow/checks/extract.tcl flow/common/kit.tcl) > $$@.inputs; }
endef

$(foreach level,$(LEVELS),$(eval $(call level_parasitics,$(level))))

CHECK_SPEFS = $(foreach level,$(LEVELS),$(call check_spef,$(level)))

# flat timing of the engine at each corner and mode, every level with its parasitics

FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT_DIR := $(CHECK_DIR)/flat
FLAT_RESULTS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(corner)_$(mode).txt))

# $(call flat_session,CORNER,MODE)
define flat_session
	@rm -f $(FLAT_DIR)/$(1)_$(2).txt
	@CORNER=$(1) SIGNOFF_MODE=$(2) TOP=$(CHECK_TOP) ESTIMATE=$(call check_estimate,$(CHECK_TOP)) SDC=constraints/$(CHECK_TOP).sdc \
	  PARTITION_NETLISTS="$(foreach level,$(PARTITIONS),$(call check_netlist,$(level)))" \
	  PARTITION_SPEFS="$(foreach level,$(PARTITIONS),$(level) $(call check_spef,$(level)))" \
	  TOP_NETLIST=$(call check_netlist,$(CHECK_TOP)) TOP_SPEF=$(call check_spef,$(CHECK_TOP)) \
	  REPORT=$(FLAT_DIR)/$(1)_$(2).rpt RESULT=$(FLAT_DIR)/$(1)_$(2).txt \
	  $(call check_session,flat-timing,flow/checks/flat_timing.tcl,$(FLAT_DIR)/$(1)_$(2).log)

endef

flat-timing: $(CHECK_SPEFS)
	$(call need_files,flat-timing,$(foreach level,$(LEVELS),$(call check_netlist,$(level))))
	@mkdir -p $(FLAT_DIR)
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_session,$(corner),$(mode))))
	$(call need_files,flat-timing,$(FLAT_RESULTS))
	@cat $(FLAT_RESULTS) > $(FLAT_DIR)/summary.txt
	@awk -v runs=$(words $(FLAT_RESULTS)) '{ print; label = $$0; sub(/^flat /, "", label); sub(/:.*/, "", label); \
	    setup = hold = ""; \
	    for (i = 1; i < NF; i++) { if ($$i == "setup") setup = $$(i + 1); if ($$i == "hold") hold = $$(i + 1) } \
	    if (setup !~ /^-?[0-9.]+$$/ || hold !~ /^-?[0-9.]+$$/) { unread = unread " " label; next } \
	    if (setup < 0) bad = bad (bad == "" ? "" : ", ") label " setup " setup " ps"; \
	    if (hold < 0) bad = bad (bad == "" ? "" : ", ") label " hold " hold " ps" } \
	  END { fflush(); \
	    if (NR != runs || unread != "") { print "flat-timing: unreadable results in $(FLAT_DIR)/summary.txt" > "/dev/stderr"; exit 1 } \
	    if (bad != "") { print "flat-timing: negative slack at " bad > "/dev/stderr"; exit 1 } }' \
	  $(FLAT_DIR)/summary.txt

# SLVT share of the standard cells at each level and in the whole engine

# every view of the kit, for the class of each cell (core, tap, spacer, block)
CHECK_KIT_LEFS = $(wildcard $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/lef/*.lef)

slvt-share:
	$(call need_files,slvt-share,$(foreach level,$(LEVELS),$(call check_netlist,$(level))))
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/slvt_share.py $(addprefix --lef ,$(CHECK_KIT_LEFS)) \
	  --top $(CHECK_TOP) $(foreach level,$(LEVELS),--level $(level)=$(call check_netlist,$(level))) \
	  $(foreach level,$(LEVELS),$(if $(call top_placed,$(level)),--estimate $(level))) \
	  --limit $(SLVT_LIMIT_PCT) --out $(CHECK_DIR)/slvt_share.txt

# idle power: the bench's idle and workload runs, mapped onto each level's netlist by register
# names, and each level's standard cells at the corner and mode of its [power] section

POWER_DIR := $(CHECK_DIR)/power
POWER_RUNS := idle workload
# FIGURE name of the window that the bench prints in each run
POWER_WINDOW_idle := idle
POWER_WINDOW_workload := workload_window
POWER_BENCH := $(CHECK_TOP)_tb

POWER_INPUTS = $(SIM_FILES) $(DESIGNS)/$(CHECK_TOP).json scripts/vcd_activity.py tools/tools.mk \
               $(foreach level,$(LEVELS),$(call check_netlist,$(level)) $(call level_dir,$(level))/registers.tsv)

# The dump of a whole run is several hundred MB, so it is removed once its activity is read.
$(POWER_DIR)/%/index.tsv: FORCE
	$(call need_files,idle-power,$(POWER_INPUTS))
	@mkdir -p $(@D)
	@[ -z "$(call newer_inputs,$@,$(POWER_INPUTS))" ] || { \
	  printf '%s\n' $(SIM_FILES) > $(@D)/files.f; \
	  args=$$(python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	    print(next((run for run in runs if sys.argv[2] in run.split()), ""))' $(DESIGNS)/$(CHECK_TOP).json +test=$*); \
	  [ -n "$$args" ] || { echo "idle-power: the bench has no run with +test=$*" >&2; exit 1; }; \
	  $(call sim,$(POWER_BENCH),$(@D)/files.f,$$args +period_ns=$(SIM_PERIOD) $(call sim_vcd,$(@D)/dump.vcd),$(@D)/sim.log) \
	    && [ "$$(tail -n 1 $(@D)/sim.log)" = "BENCH PASS" ] \
	    || { rm -f $(@D)/dump.vcd; echo "idle-power: the bench's $* run failed (see $(@D)/sim.log)" >&2; exit 1; }; \
	  python3 scripts/vcd_activity.py --vcd $(@D)/dump.vcd --log $(@D)/sim.log --window $(POWER_WINDOW_$*) \
	    --period-ns $(SIM_PERIOD) --out $(@D) \
	    --top $(CHECK_TOP)=$(POWER_BENCH).dut,$(call level_dir,$(CHECK_TOP))/registers.tsv,$(call check_netlist,$(CHECK_TOP)) \
	    $(foreach level,$(PARTITIONS),--partition $(level)=$(call level_dir,$(level))/registers.tsv,$(call check_netlist,$(level))) \
	    || { rm -f $(@D)/dump.vcd $@; exit 1; }; \
	  rm -f $(@D)/dump.vcd; \
	  $(call input_sum,$(POWER_INPUTS)) > $@.inputs; \
	}

# $(call power_session,LEVEL,RUN): the activity of each instance of the level in turn
define power_session
	@rm -f $(POWER_DIR)/$(2)-$(1).txt
	@setting=$$(python3 scripts/idle_power.py corner signoff/$(1).toml) || exit 1; \
	activity=$$(awk '$$1 == "$(1)" { printf "%s=%s ", $$2, $$3 }' $(POWER_DIR)/$(2)/index.tsv); \
	[ -n "$$activity" ] || { echo "idle-power: no activity of $(1) in the $(2) run" >&2; exit 1; }; \
	LEVEL=$(1) RUN=$(2) CORNER=$${setting% *} SIGNOFF_MODE=$${setting#* } ACTIVITY="$$activity" \
	  DB=$(call check_db,$(1)) SPEF=$(call check_spef,$(1)) ESTIMATE=$(call check_estimate,$(1)) \
	  SDC=constraints/$(1).sdc RESULT=$(POWER_DIR)/$(2)-$(1).txt REPORT=$(POWER_DIR)/$(2)-$(1).rpt \
	  $(call check_session,idle-power,flow/checks/power.tcl,$(POWER_DIR)/$(2)-$(1).log)

endef

idle-power: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)/index.tsv) $(CHECK_SPEFS)
	$(call need_files,idle-power,$(foreach level,$(LEVELS),$(call check_db,$(level))))
	$(foreach level,$(LEVELS),$(foreach run,$(POWER_RUNS),$(call power_session,$(level),$(run))))
	@python3 scripts/idle_power.py table --top $(CHECK_TOP) --limit $(IDLE_POWER_LIMIT_PCT) \
	  $(foreach run,$(POWER_RUNS),$(foreach level,$(LEVELS),--result $(POWER_DIR)/$(run)-$(level).txt)) \
	  $(foreach level,$(LEVELS),$(if $(call top_placed,$(level)),--estimate $(level))) \
	  --idle idle --full workload --out $(CHECK_DIR)/idle_power.txt

# placement density, clock insertion delay and skew of each level at the slow corner

FIGURES_DIR := $(CHECK_DIR)/figures
CHECK_CONSTRAINTS := $(wildcard constraints/*.sdc)

# $(call figures_session,LEVEL)
define figures_session
	@rm -f $(FIGURES_DIR)/$(1).tsv
	@LEVEL=$(1) SIGNOFF_MODE=func SDC=constraints/$(1).sdc DB=$(call check_db,$(1)) SPEF=$(call check_spef,$(1)) \
	  ESTIMATE=$(call check_estimate,$(1)) RESULT=$(FIGURES_DIR)/$(1).tsv \
	  $(call check_session,layout-figures,flow/checks/layout_figures.tcl,$(FIGURES_DIR)/$(1).log)

endef

# No constraint limits the slew on clock paths, so the clock pins' slew needs no check of
# its own; this fails as soon as one does.
layout-figures: $(CHECK_SPEFS)
	@[ -n "$(CHECK_CONSTRAINTS)" ] || { echo "layout-figures: no constraints to read" >&2; exit 1; }; \
	grep -n -E 'set_max_transition.*-clock_path' $(CHECK_CONSTRAINTS); status=$$?; \
	[ $$status -ne 0 ] || { echo "layout-figures: a clock-path slew limit is set, so the clock pins' slew needs a check" >&2; exit 1; }; \
	[ $$status -eq 1 ] || { echo "layout-figures: the constraints could not be read" >&2; exit 1; }
	$(call need_files,layout-figures,$(foreach level,$(LEVELS),$(call check_db,$(level))))
	@mkdir -p $(FIGURES_DIR)
	$(foreach level,$(LEVELS),$(call figures_session,$(level)))
	$(call need_files,layout-figures,$(foreach level,$(LEVELS),$(FIGURES_DIR)/$(level).tsv))
	@{ printf 'level\tdatabase\tdensity_pct\tcell_area_um2\tspare_cells\tspare_area_um2\tplaceable_um2\tclock\tregisters\tarrival_min_ps\tarrival_max_ps\tarrival_mean_ps\tskew_ps\n'; \
	  cat $(foreach level,$(LEVELS),$(FIGURES_DIR)/$(level).tsv); } > $(CHECK_DIR)/layout_figures.tsv
	@column -t -s "$$(printf '\t')" $(CHECK_DIR)/layout_figures.tsv | tee $(CHECK_DIR)/layout_figures.txt
