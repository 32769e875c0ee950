# Power and IR checks

# Layout that both checks read, the final one unless a stage or a DEF is named
# A placed layout gives estimates only, since its parasitics are estimated.
POWER_STAGE ?= final
POWER_DEF ?= $(BUILD)/$(POWER_STAGE)/$(POWER_STAGE).def
POWER_NETLIST ?=
POWER_SPEF ?=
POWER_BUILD ?= $(BUILD)/power
POWER_ACTIVITY := $(POWER_BUILD)/activity/workload.vcd

# Limits of the specification
IDLE_MAX_PCT ?= 15
PARTIAL_MAX_PCT ?= 55
IR_SCALE ?= 1.25
IR_LIMIT_PCT ?= 2

# Layout, views at the typical corner and parasitics, the same for both checks
POWER_VIEWS = --def $(POWER_DEF) --sdc $(SDC_FUNC) \
    $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) \
    --cell-liberty $(CELL_LIB_TYP) $(addprefix --macro-liberty ,$(MACRO_LIBS_TYP)) \
    --rcx-rules $(PLATFORM_DIR)/rcx_patterns.rules --wire-rc $(PLATFORM_DIR)/setRC.tcl \
    $(if $(POWER_SPEF),--spef $(POWER_SPEF)) --threads $(THREADS)

# Bench and models of the gate-level runs
POWER_BENCH_FILES := $(shell $(PYTHON) scripts/design_json.py bench-files)
POWER_CASES := $(wildcard tests/cases/*/workload.* tests/cases/*/idle.* tests/cases/*/partial.*)
POWER_RATIOS = $(PYTHON) scripts/power_ratios.py $(POWER_VIEWS) \
    $(if $(POWER_NETLIST),--netlist $(POWER_NETLIST)) $(addprefix --model ,$(MACRO_MODELS)) --define FUNCTIONAL \
    $(addprefix --bench ,$(POWER_BENCH_FILES)) --units $(DESIGN_UNITS)
IR_MAP = $(PYTHON) scripts/ir_map.py $(POWER_VIEWS) --activity $(POWER_ACTIVITY) --scale $(IR_SCALE)

# Run the three workloads on the layout's netlist and judge idle and partial against full load
check-power: $(POWER_DEF)
	@mkdir -p $(POWER_BUILD)
	@echo "make: power ratios on $<"
	$(POWER_RATIOS) --build $(POWER_BUILD) --idle-max-pct $(IDLE_MAX_PCT) --partial-max-pct $(PARTIAL_MAX_PCT) 2>&1 \
	    | tee $(POWER_BUILD)/power_ratios.log

# Keep the workloads' activity for the IR map, from the same runs as the power check
$(POWER_ACTIVITY): $(POWER_DEF) $(POWER_BENCH_FILES) $(POWER_CASES) scripts/power_dump.sv tools/power_sim.sh
	@mkdir -p $(POWER_BUILD)
	@echo "make: workload activity on $<"
	$(POWER_RATIOS) --build $(POWER_BUILD) --activity-only 2>&1 | tee $(POWER_BUILD)/activity.log

# Map the static drop of each rail, fed at the taps, at the scaled full-load power
check-ir: $(POWER_ACTIVITY)
	@mkdir -p $(POWER_BUILD)/ir
	@echo "make: IR map on $(POWER_DEF)"
	$(IR_MAP) --build $(POWER_BUILD)/ir --limit-pct $(IR_LIMIT_PCT) 2>&1 | tee $(POWER_BUILD)/ir_map.log

# Show that the power check fails on a bound that no design meets and on missing activity
# Each case must end with exit code 1 (a miss) or 2 (cannot run), and any other outcome fails here.
check-power-negative: $(POWER_ACTIVITY)
	@echo "make: power check on an idle bound of 0.1%, which must miss"
	@status=0; $(POWER_RATIOS) --reuse-activity --build $(POWER_BUILD)/negative --activity-dir $(dir $(POWER_ACTIVITY)) \
	    --idle-max-pct 0.1 > $(POWER_BUILD)/negative_bound.log 2>&1 || status=$$?; \
	    tail -n 2 $(POWER_BUILD)/negative_bound.log; \
	    test $$status -eq 1 || { echo "make: expected exit code 1, got $$status"; exit 1; }
	@echo "make: power check on a folder without activity, which must not run"
	@status=0; $(POWER_RATIOS) --reuse-activity --build $(POWER_BUILD)/negative --activity-dir $(POWER_BUILD)/no_activity \
	    > $(POWER_BUILD)/negative_activity.log 2>&1 || status=$$?; \
	    tail -n 1 $(POWER_BUILD)/negative_activity.log; \
	    test $$status -eq 2 || { echo "make: expected exit code 2, got $$status"; exit 1; }
	@echo "make: the power check failed on both bad inputs, as it must"

# Show that the IR check fails with sources on one tap only and on a limit that no grid meets
check-ir-negative: $(POWER_ACTIVITY)
	@echo "make: IR map fed at the notch tap alone, which must miss"
	@status=0; $(IR_MAP) --build $(POWER_BUILD)/ir_one_tap --limit-pct $(IR_LIMIT_PCT) --taps 4 \
	    > $(POWER_BUILD)/negative_one_tap.log 2>&1 || status=$$?; \
	    grep -E '^ir: (VDD|VSS) ' $(POWER_BUILD)/negative_one_tap.log; \
	    test $$status -eq 1 || { echo "make: expected exit code 1, got $$status"; exit 1; }
	@echo "make: IR map against a limit of 0.1%, which must miss"
	@status=0; $(IR_MAP) --build $(POWER_BUILD)/ir_tight --limit-pct 0.1 \
	    > $(POWER_BUILD)/negative_limit.log 2>&1 || status=$$?; \
	    grep -E '^ir: (VDD|VSS) ' $(POWER_BUILD)/negative_limit.log; \
	    test $$status -eq 1 || { echo "make: expected exit code 1, got $$status"; exit 1; }
	@echo "make: the IR check failed on both bad inputs, as it must"

.PHONY: check-power check-ir check-power-negative check-ir-negative
