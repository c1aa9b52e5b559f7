# Gate-level checks of the last netlist of each level: scan shift and a four-state reset run

SIM_CHECKS := $(BUILD)/sim-checks
SIM_CHECK_TIMEOUT ?= 600
GATE_CELLS := $(SIM_CHECKS)/cells/cells.v
GATE_MACROS := $(wildcard tb/models/*.sv)

# The routed netlist where the back end ran, else the placed one.
gate_netlist = $(firstword $(wildcard $(call level_dir,$(1))/final.v) $(or $(LAST_NETLIST_$(1)),$(BUILD)/$(1)/3_place.v))

# The top runs with the partitions' own netlists linked in.
GATE_PARTITIONS_ofi_engine := $(PARTITIONS)
gate_netlists = $(call gate_netlist,$(1)) $(foreach partition,$(GATE_PARTITIONS_$(1)),$(call gate_netlist,$(partition)))

# $(call gate_netlists_present,CHECK,LEVEL)
define gate_netlists_present
	@for netlist in $(call gate_netlists,$(2)); do \
	  [ -s $$netlist ] \
	    || { echo "$(1) $(2): FAIL, no netlist $$netlist" | tee $(SIM_CHECKS)/$(1)/$(2)/summary.txt; exit 1; }; \
	done
endef

# The kit has RVT models only. Every threshold gets a copy, and the flops a small output delay.
$(GATE_CELLS): scripts/cell_models.py
	python3 scripts/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --output $@

.PHONY: scan-shift xprop-netlist

# scan shift

SCAN_SEED ?= 1

scan-shift:
	@status=0; for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-$$level || status=1; \
	done; \
	cat $(foreach level,$(LEVELS),$(SIM_CHECKS)/scan-shift/$(level)/summary.txt) \
	  > $(SIM_CHECKS)/scan-shift.txt || status=1; \
	exit $$status

scan-shift-%: $(GATE_CELLS) FORCE
	@rm -rf $(SIM_CHECKS)/scan-shift/$* && mkdir -p $(SIM_CHECKS)/scan-shift/$*
	$(call gate_netlists_present,scan-shift,$*)
	@run=$(SIM_CHECKS)/scan-shift/$*; \
	python3 scripts/scan_chains.py trace --netlist $(call gate_netlist,$*) --top $* \
	  $(foreach partition,$(GATE_PARTITIONS_$*),--partition $(partition)=$(call gate_netlist,$(partition))) \
	  $(addprefix --models ,$(GATE_CELLS) $(GATE_MACROS)) --out $$run > $$run/trace.log 2>&1 \
	  || { echo "scan-shift $*: FAIL, no trace: $$(tail -n 1 $$run/trace.log)" | tee $$run/summary.txt; exit 1; }; \
	printf '%s\n' $$run/scan_chains_pkg.sv $(GATE_MACROS) $(call gate_netlists,$*) $$run/scan_dut.sv \
	  tb/scan/scan_shift_tb.sv > $$run/files.f; \
	timeout $(SIM_CHECK_TIMEOUT) $(call gate_sim,scan_shift_tb,$$run/files.f,$(GATE_CELLS),+seed=$(SCAN_SEED),$$run/sim.log); \
	status=$$?; \
	python3 scripts/scan_chains.py summary --level $* --chains $$run/chains.json --log $$run/sim.log \
	  --status $$status > $$run/summary.txt; \
	status=$$?; cat $$run/summary.txt; exit $$status

# four-state run through the resets

# Control outputs are those that the interface defines in every cycle: ready, valid, the
# acknowledges, sweep_done and the ring outputs. Data outputs may be unknown while their valid
# is 0, and are watched only while it is 1. The bench pulses the strobes once, after the sweep,
# when every ready is 1.
XPROP_PORTS_ofi_bank := --core-reset rst --ring-reset cfg_rst \
  --control out_valid --control sweep_done --control dcy_ack --strobe in_valid --record out_valid \
  --qualified out_valid=out_data
XPROP_PORTS_ofi_frontend := --core-reset rst --ring-reset cfg_rst --control cfg_ack \
  $(foreach lane,0 1 2 3,--control in$(lane)_ready --control ev$(lane)_valid --strobe in$(lane)_valid \
    --ready in$(lane)_ready --record ev$(lane)_valid --high ev$(lane)_advance \
    --qualified ev$(lane)_valid=ev$(lane)_data --qualified ev$(lane)_valid=ev$(lane)_level_error)
XPROP_PORTS_ofi_engine := --ring-clock ring_clk --core-reset rst_n:low --ring-reset ring_rst_n:low \
  --ring-control ring_out_valid --ring-control ring_out_data \
  $(foreach lane,0 1 2 3,--control in$(lane)_ready --control out$(lane)_valid --strobe in$(lane)_valid \
    --ready in$(lane)_ready --record out$(lane)_valid --qualified out$(lane)_valid=out$(lane)_data)

xprop-netlist:
	@status=0; for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xprop-netlist-$$level || status=1; \
	done; \
	cat $(foreach level,$(LEVELS),$(SIM_CHECKS)/xprop-netlist/$(level)/summary.txt) \
	  > $(SIM_CHECKS)/xprop-netlist.txt || status=1; \
	exit $$status

xprop-netlist-%: $(GATE_CELLS) FORCE
	@rm -rf $(SIM_CHECKS)/xprop-netlist/$* && mkdir -p $(SIM_CHECKS)/xprop-netlist/$*
	$(call gate_netlists_present,xprop-netlist,$*)
	@run=$(SIM_CHECKS)/xprop-netlist/$*; \
	python3 scripts/xprop_dut.py wrapper --netlist $(call gate_netlist,$*) --top $* $(XPROP_PORTS_$*) \
	  --out $$run > $$run/wrapper.log 2>&1 \
	  || { echo "xprop-netlist $*: FAIL, no wrapper: $$(tail -n 1 $$run/wrapper.log)" | tee $$run/summary.txt; exit 1; }; \
	printf '%s\n' $$run/xprop_ports_pkg.sv $(GATE_MACROS) $(call gate_netlists,$*) $$run/xprop_dut.sv \
	  tb/xprop/xprop_tb.sv > $$run/files.f; \
	timeout $(SIM_CHECK_TIMEOUT) $(call gate_sim,xprop_tb,$$run/files.f,$(GATE_CELLS),+period_ns=$(SIM_PERIOD),$$run/sim.log); \
	status=$$?; \
	python3 scripts/xprop_dut.py summary --level $* --ports $$run/ports.json --log $$run/sim.log \
	  --status $$status --period-ns $(SIM_PERIOD) > $$run/summary.txt; \
	status=$$?; cat $$run/summary.txt; exit $$status
