# Tool commands for the top-level Makefile

TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

# synthesis
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH_SCRIPT := tools/synth.tcl
# $(call synth,TOP,OUT,SDC,FILE_LIST,BLACKBOXES)
synth = gatesyn --run-record $(2)/run.json $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5) > $(2)/synth.log 2>&1

# equivalence reference: $(call equiv_ref,TOP,OUT,FILE_LIST,BLACKBOXES,REMOVED_PORTS)
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
             $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x256,$(ASAP7_LIB_DIR)/$(macro).lib)
equiv_ref = gatesyn ref --top $(1) --threads 4 $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(4)) \
            $(addprefix --remove-port ,$(5)) --findings $(2)/ref.findings -o $(2)/ref.v -f $(3) > $(2)/ref.log 2>&1

# equivalence check, run from the real folder with its inputs one level below
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIV_TEMPLATE := tools/eqcheck/job.yaml.in
EQUIV_INPUTS := $(EQUIV_TEMPLATE) tools/eqcheck/remove_port.py
EQUIV_LOG := eqcheck.log
equiv = cd $(1) && eqcheck --config job.yaml > $(EQUIV_LOG) 2>&1
# the netlist without the ports that the reference lacks: $(call equiv_netlist,PORTS,IN,OUT)
equiv_netlist = python3 tools/eqcheck/remove_port.py $(1) < $(2) > $(3)

# simulation in four states, with the kit's clock gate taken from its cell models
# $(call sim,TOP,FILE_LIST,PLUSARGS,LOG)
SIM_VERSION := $(shell poppy --version 2>/dev/null)
SIM_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sim = poppy sim -f $(2) -v $(SIM_CELL_MODELS) -nospecify --top $(1) --threads 2 --build-threads 2 $(3) > $(4) 2>&1

# place and route: $(PNR) SCRIPT runs one layout stage in its own session and exits
PNR_TOOL := laypnr
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
PNR := $(PNR_TOOL) -exit -no_splash

# netlist simulation in four states, with the cell models as a library and no specify blocks
# $(call gate_sim,TOP,FILE_LIST,CELL_MODELS,PLUSARGS,LOG)
gate_sim = poppy sim -v $(3) -f $(2) -nospecify --top $(1) --threads 2 --build-threads 2 $(4) > $(5) 2>&1

# Activity dump for the power check (scripts/report_checks.mk): the simulator's own VCD
# option, which goes among the plusargs of $(call sim,...): $(call sim_vcd,FILE)
sim_vcd = -vcd $(1)
