# Bench runs with the clock-gate checks, on top of the Makefile's sim variables

GATE_CHECKS := tb/gates/ofi_gate_checks.sv

.PHONY: sim-gates sim-long

# Every run of make sim with the clock-gate checks bound into the RTL. The sign-off command's
# bench may not reach inside the design, so these checks stay out of the design's bench files.
sim-gates:
	$(MAKE) --no-print-directory sim SIM_DIR=$(BUILD)/sim-gates SIM_FILES="$(SIM_FILES) $(GATE_CHECKS)"

# 2^25 level errors on lane 0 (+test=long), for bit 25 of its counter. It takes about a quarter
# of an hour, so it is not among the design's runs, and CI does not run it.
LONG_LOG = $(SIM_DIR)/test=long.log

sim-long:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_FILES) $(GATE_CHECKS) > $(SIM_DIR)/files-long.f
	@start=$$SECONDS; \
	$(call sim,ofi_engine_tb,$(SIM_DIR)/files-long.f,+test=long +period_ns=$(SIM_PERIOD),$(LONG_LOG)); \
	status=$$?; \
	echo "sim-long: $$((SECONDS - start)) s"; \
	grep -E '^(long:|FIGURE)' $(LONG_LOG); \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(LONG_LOG))" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(LONG_LOG)
