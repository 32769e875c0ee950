# Bench runs

# One run: make sim TEST=workload, or PLUSARGS for a run of several words
TEST ?= workload
PLUSARGS ?= +test=$(TEST)
SEED ?= 1
SIMULATOR ?= poppy
SIM_DIR := $(BUILD)/sim
RUN_NAME ?= $(subst +,,$(subst $(space),_,$(strip $(PLUSARGS))))
space := $(subst ,, )

# The bench gets the core clock's period last, as sign-off runs it
BENCH_PERIOD_NS := 6.25
BENCH_TOP = $(shell $(PYTHON) scripts/design_json.py bench-top)
BENCH_FILES = $(shell $(PYTHON) scripts/design_json.py bench-files)
# The part's defines, such as its unit count, go into every file list
SIM_DEFINES = $(addprefix +define+,$(DESIGN_DEFINES))
# Every run of the main bench must report the part's unit count, read from INFO
BENCH_VERDICT = $(PYTHON) scripts/bench_verdict.py --units $(DESIGN_UNITS)
SIM_MODEL_FILES = $(filter-out $(BENCH_FILES),$(sort $(wildcard tb/models/*.v tb/models/*.sv))) $(MACRO_MODELS)

# Write the file list: macro models in their functional form, the part's defines, cell models, RTL, bench
$(SIM_DIR)/files.f: FORCE
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' +define+FUNCTIONAL $(SIM_DEFINES) $(SIM_MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Build the bench under Verilator once for all runs
VERILATOR_DIR := $(SIM_DIR)/verilator
VERILATOR_BENCH := $(VERILATOR_DIR)/bench
.SECONDEXPANSION:
$(VERILATOR_BENCH): $(SIM_DIR)/files.f $$(RTL_FILES) $$(BENCH_FILES) $$(SIM_MODEL_FILES)
	@echo "make: bench build under Verilator"
	verilator --binary --timing -Wno-fatal --top-module $(BENCH_TOP) -j $(THREADS) \
	    -Mdir $(VERILATOR_DIR) -o bench -f $(SIM_DIR)/files.f 2>&1 | tee $(SIM_DIR)/verilator_build.log

# Run one bench run and judge its log
ifeq ($(SIMULATOR),verilator)
sim: $(VERILATOR_BENCH)
	@echo "make: bench run $(PLUSARGS) under Verilator"
	$(VERILATOR_BENCH) $(PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) 2>&1 | tee $(SIM_DIR)/$(RUN_NAME).log
	$(BENCH_VERDICT) $(SIM_DIR)/$(RUN_NAME).log
else
sim: $(SIM_DIR)/files.f
	@echo "make: bench run $(PLUSARGS) under the simulator"
	$(SIM_CMD) -f $(SIM_DIR)/files.f --top $(BENCH_TOP) --seed $(SEED) \
	    $(PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) 2>&1 | tee $(SIM_DIR)/$(RUN_NAME).log
	$(BENCH_VERDICT) $(SIM_DIR)/$(RUN_NAME).log
endif

# Run every bench run that design.json lists, and count them
sim-all:
	@$(PYTHON) scripts/design_json.py plusargs > /dev/null
	@passed=0; failed=0; \
	while read -r run; do \
	    if $(MAKE) --no-print-directory sim PLUSARGS="$$run"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "make: FAILED $$run"; fi; \
	done < <($(PYTHON) scripts/design_json.py plusargs); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The verdict must fail on a design of the other part: make sim-units-proof
# One run builds the other part's description, whose unit count differs, and is judged against this part's count.
# It passes here only when the bench itself passed and the verdict failed for the unit count alone.
UNITS_PROOF_PART := $(if $(filter u20,$(PART)),u16,u20)
UNITS_PROOF_RUN := +test=idle
UNITS_PROOF_BUILD := $(SIM_DIR)/units_proof
UNITS_PROOF_LOG := $(UNITS_PROOF_BUILD)/sim/$(subst +,,$(UNITS_PROOF_RUN)).log

sim-units-proof:
	@echo "make: bench run $(UNITS_PROOF_RUN) of part $(UNITS_PROOF_PART) judged against $(DESIGN_UNITS) units"
	@mkdir -p $(UNITS_PROOF_BUILD)
	@if $(MAKE) --no-print-directory sim PART=$(UNITS_PROOF_PART) BUILD=$(UNITS_PROOF_BUILD) DESIGN_UNITS=$(DESIGN_UNITS) \
	    PLUSARGS="$(UNITS_PROOF_RUN)" SIMULATOR=$(SIMULATOR) > $(UNITS_PROOF_BUILD)/make.log 2>&1; then \
	    echo "make: FAILED, the verdict passed a design of part $(UNITS_PROOF_PART), see $(UNITS_PROOF_BUILD)/make.log"; exit 1; fi
	@grep -q '^BENCH PASS$$' $(UNITS_PROOF_LOG) || \
	    { echo "make: FAILED, the run failed for another reason, see $(UNITS_PROOF_BUILD)/make.log"; exit 1; }
	@grep -m 1 '^bench: NUM_UNITS' $(UNITS_PROOF_LOG)
	@grep 'FAILED: the design reports NUM_UNITS [0-9]*, expected $(DESIGN_UNITS)$$' $(UNITS_PROOF_BUILD)/make.log || \
	    { echo "make: FAILED, the verdict failed without the unit count's reason, see $(UNITS_PROOF_BUILD)/make.log"; exit 1; }
	@echo "make: units proof passed, the verdict failed a design of $(UNITS_PROOF_PART) for its unit count"

.PHONY: sim-units-proof

# Every bench run again with the clock gate enable checker bound into each cluster
# The checker reaches inside the design, so it stays out of the bench that sign-off also runs on the netlists.
GATE_CHECK_FILES := tb/gate_enable_check.sv
$(SIM_DIR)/files_gates.f: $(SIM_DIR)/files.f
	@cat $< > $@
	@printf '%s\n' $(GATE_CHECK_FILES) >> $@

sim-gates: $(SIM_DIR)/files_gates.f
	@passed=0; failed=0; \
	while read -r run; do \
	    name=gates_$$(echo "$$run" | tr -d '+' | tr ' ' '_'); \
	    if $(SIM_CMD) -f $(SIM_DIR)/files_gates.f --top $(BENCH_TOP) --seed $(SEED) $$run +period_ns=$(BENCH_PERIOD_NS) \
	        > $(SIM_DIR)/$$name.log 2>&1 && $(BENCH_VERDICT) $(SIM_DIR)/$$name.log; then \
	        passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "make: FAILED $$run with the gate checker"; fi; \
	done < <($(PYTHON) scripts/design_json.py plusargs); \
	echo "gate checker: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: sim-gates

# Register loads of each cluster in the full-load workload, with the load monitor bound into each cluster:
# make sim-loads PART=u20. The monitor reaches inside the design, as the gate checker does. The run must pass, and
# the report fails where the monitor's lines are missing or don't parse.
LOAD_MONITOR_FILES := tb/load_monitor.sv
LOAD_RUN := +test=workload
LOAD_LOG := $(SIM_DIR)/loads_workload.log
LOAD_TABLE := $(SIM_DIR)/loads_workload.rst

$(SIM_DIR)/files_loads.f: $(SIM_DIR)/files.f
	@cat $< > $@
	@printf '%s\n' $(LOAD_MONITOR_FILES) >> $@

sim-loads: $(SIM_DIR)/files_loads.f
	@echo "make: bench run $(LOAD_RUN) with the load monitor"
	$(SIM_CMD) -f $(SIM_DIR)/files_loads.f --top $(BENCH_TOP) --seed $(SEED) $(LOAD_RUN) +period_ns=$(BENCH_PERIOD_NS) \
	    > $(LOAD_LOG) 2>&1 || { tail -n 20 $(LOAD_LOG); echo "make: the run failed, see $(LOAD_LOG)"; exit 1; }
	$(BENCH_VERDICT) $(LOAD_LOG)
	$(PYTHON) scripts/load_report.py $(LOAD_LOG) --units $(DESIGN_UNITS) --out $(LOAD_TABLE)

.PHONY: sim-loads

# The checker must fail on a wrong expectation and on the unit gate mutant: make sim-gates-proof
# The first run shifts the expected unit window by one cycle. The second runs the RTL with every unit gate enable
# stuck at 1, a change that no port shows. Each passes here only when the simulator reports the checker's error.
GATE_PROOF_RUN := +test=partial
GATE_MUTANT_DIR := $(SIM_DIR)/gate_mutant
GATE_MUTANT_FROM := (enabled | fold | restart | involved_c8 | reset_phase)
GATE_MUTANT_TO := (1'b1)

$(GATE_MUTANT_DIR)/files.f: $(SIM_DIR)/files_gates.f rtl/cond_unit.sv
	@mkdir -p $(GATE_MUTANT_DIR)
	@test "$$(grep -cF "$(GATE_MUTANT_FROM)" rtl/cond_unit.sv)" = 1 || { echo "make: the unit gate enable is not once in rtl/cond_unit.sv"; exit 1; }
	@sed "s/$(GATE_MUTANT_FROM)/$(GATE_MUTANT_TO)/" rtl/cond_unit.sv > $(GATE_MUTANT_DIR)/cond_unit.sv
	@! cmp -s rtl/cond_unit.sv $(GATE_MUTANT_DIR)/cond_unit.sv || { echo "make: the mutant is the same as the RTL"; exit 1; }
	@sed 's|^rtl/cond_unit.sv$$|$(GATE_MUTANT_DIR)/cond_unit.sv|' $< > $@

sim-gates-proof: $(SIM_DIR)/files_gates.f $(GATE_MUTANT_DIR)/files.f
	@echo "make: gate checker with the unit window shifted by one cycle, $(GATE_PROOF_RUN)"
	@if $(SIM_CMD) -f $(SIM_DIR)/files_gates.f --top $(BENCH_TOP) --seed $(SEED) $(GATE_PROOF_RUN) +gate_check_unit_shift=1 \
	    +period_ns=$(BENCH_PERIOD_NS) > $(SIM_DIR)/gates_shifted.log 2>&1; then \
	    echo "make: FAILED, the checker passed a shifted unit window"; exit 1; fi
	@grep -q 'gate enable check in .*unit gate enables' $(SIM_DIR)/gates_shifted.log || \
	    { echo "make: FAILED, the run failed without the checker's unit report, see $(SIM_DIR)/gates_shifted.log"; exit 1; }
	@grep -m 1 'gate enable check in .*unit gate enables' $(SIM_DIR)/gates_shifted.log
	@echo "make: gate checker with the unit gate mutant, $(GATE_PROOF_RUN)"
	@if $(SIM_CMD) -f $(GATE_MUTANT_DIR)/files.f --top $(BENCH_TOP) --seed $(SEED) $(GATE_PROOF_RUN) \
	    +period_ns=$(BENCH_PERIOD_NS) > $(SIM_DIR)/gates_mutant.log 2>&1; then \
	    echo "make: FAILED, the checker passed the unit gate mutant"; exit 1; fi
	@grep -q 'gate enable check in .*unit gate enables' $(SIM_DIR)/gates_mutant.log || \
	    { echo "make: FAILED, the run failed without the checker's unit report, see $(SIM_DIR)/gates_mutant.log"; exit 1; }
	@grep -m 1 'gate enable check in .*unit gate enables' $(SIM_DIR)/gates_mutant.log
	@echo "make: gate checker proof passed, both wrong designs caught"

.PHONY: sim-gates-proof

# Full-length run past the wrap of EVENT_COUNT, outside the regular set: make sim-wrap, or with NETLIST=FILE
# A netlist given on the command line runs in place of the RTL, with the kit's cell and SRAM models and no timing.
WRAP_PLUSARGS := +test=event_wrap
WRAP_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST))
WRAP_NAME = event_wrap$(if $(WRAP_NETLIST),_$(basename $(notdir $(WRAP_NETLIST))))
WRAP_BENCH_FILES = $(filter-out tb/models/%,$(BENCH_FILES))

# Write the netlist's file list: the part's defines, kit models, netlist, bench
$(SIM_DIR)/files_wrap_netlist.f: FORCE
	@mkdir -p $(SIM_DIR)
	@test -s "$(WRAP_NETLIST)" || { echo "make: netlist $(WRAP_NETLIST) not found"; exit 1; }
	@printf '%s\n' +define+FUNCTIONAL $(SIM_DEFINES) $(CELL_MODELS) $(MACRO_MODELS) $(abspath $(WRAP_NETLIST)) $(WRAP_BENCH_FILES) > $@

# Run it, print its run time, and judge its log
sim-wrap: $(if $(WRAP_NETLIST),$(SIM_DIR)/files_wrap_netlist.f,$(SIM_DIR)/files.f)
	@echo "make: full-length run $(WRAP_PLUSARGS) of $(or $(WRAP_NETLIST),the RTL) under the simulator"
	@start=$$(date +%s); status=0; \
	{ $(SIM_CMD) -f $< --top $(BENCH_TOP) --seed $(SEED) $(if $(WRAP_NETLIST),-nospecify) $(WRAP_PLUSARGS) \
	    +period_ns=$(BENCH_PERIOD_NS) 2>&1 | tee $(SIM_DIR)/$(WRAP_NAME).log; } || status=$$?; \
	echo "make: $(WRAP_NAME) took $$(( $$(date +%s) - start )) s, log $(SIM_DIR)/$(WRAP_NAME).log"; \
	test $$status -eq 0 || { echo "make: the simulator exited with $$status"; exit 1; }
	$(BENCH_VERDICT) $(SIM_DIR)/$(WRAP_NAME).log

.PHONY: sim-wrap

# Unit bench of the register block: make sim-unit
UNIT_TOP := regs_tb
UNIT_BENCH := tb/regs_tb.sv
UNIT_PLUSARGS := +test=counters
UNIT_MODEL_FILES = $(sort $(wildcard tb/models/*.v tb/models/*.sv)) $(MACRO_MODELS)

$(SIM_DIR)/files_unit.f: FORCE
	@mkdir -p $(SIM_DIR)
	@test -f $(UNIT_BENCH) || { echo "make: $(UNIT_BENCH) not found; this tree has no unit bench"; exit 1; }
	@printf '%s\n' +define+FUNCTIONAL $(SIM_DEFINES) $(UNIT_MODEL_FILES) $(RTL_FILES) $(UNIT_BENCH) > $@

# Run it and judge its log
sim-unit: $(SIM_DIR)/files_unit.f
	@echo "make: unit bench $(UNIT_TOP) $(UNIT_PLUSARGS) under the simulator"
	$(SIM_CMD) -f $< --top $(UNIT_TOP) --seed $(SEED) $(UNIT_PLUSARGS) 2>&1 | tee $(SIM_DIR)/$(UNIT_TOP).log
	$(PYTHON) scripts/bench_verdict.py $(SIM_DIR)/$(UNIT_TOP).log

.PHONY: sim-unit

# Unit bench of the pair-mass block: make sim-pair-mass, and make sim-pair-mass-proof
# The bench drives rtl/pair_mass.sv alone and compares each mass with the specification's formula.
PAIR_MASS_TOP := pair_mass_tb
PAIR_MASS_BENCH := tb/pair_mass_tb.sv
PAIR_MASS_PLUSARGS := +ops=20000
# The proof run flips bit 12 of every expected mass and must fail with the bench's mass error
PAIR_MASS_PROOF_PLUSARGS := $(PAIR_MASS_PLUSARGS) +reference_flip=12

$(SIM_DIR)/files_pair_mass.f: FORCE
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_DEFINES) rtl/pair_mass.sv $(PAIR_MASS_BENCH) > $@

sim-pair-mass: $(SIM_DIR)/files_pair_mass.f
	@echo "make: unit bench $(PAIR_MASS_TOP) $(PAIR_MASS_PLUSARGS) under the simulator"
	$(SIM_CMD) -f $< --top $(PAIR_MASS_TOP) --seed $(SEED) $(PAIR_MASS_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) \
	    2>&1 | tee $(SIM_DIR)/$(PAIR_MASS_TOP).log
	$(PYTHON) scripts/bench_verdict.py $(SIM_DIR)/$(PAIR_MASS_TOP).log

sim-pair-mass-proof: $(SIM_DIR)/files_pair_mass.f
	@echo "make: unit bench $(PAIR_MASS_TOP) with a wrong reference, $(PAIR_MASS_PROOF_PLUSARGS)"
	@if $(SIM_CMD) -f $< --top $(PAIR_MASS_TOP) --seed $(SEED) $(PAIR_MASS_PROOF_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) \
	    > $(SIM_DIR)/$(PAIR_MASS_TOP)_proof.log 2>&1; then \
	    echo "make: FAILED, the bench passed a wrong reference"; exit 1; fi
	@grep -q 'mass of pT .* expected' $(SIM_DIR)/$(PAIR_MASS_TOP)_proof.log || \
	    { echo "make: FAILED, the run failed without the bench's mass error, see $(SIM_DIR)/$(PAIR_MASS_TOP)_proof.log"; exit 1; }
	@grep -m 1 'mass of pT .* expected' $(SIM_DIR)/$(PAIR_MASS_TOP)_proof.log
	@! $(PYTHON) scripts/bench_verdict.py $(SIM_DIR)/$(PAIR_MASS_TOP)_proof.log > /dev/null || \
	    { echo "make: FAILED, the verdict script passed the run with a wrong reference"; exit 1; }
	@echo "make: pair-mass bench proof passed, the wrong reference was caught"

.PHONY: sim-pair-mass sim-pair-mass-proof

# Unit bench of the register block at 20 units: make sim-regs-u20, and make sim-regs-u20-proof
# The register block's own unit bench stays at 16 units. This one checks INFO, the parameter words of units 16 to
# 19 and the refusal of every unit from 20 on, the cluster split and the 20-bit REDUCE masks.
REGS_U20_TOP := regs_u20_tb
REGS_U20_BENCH := tb/regs_u20_tb.sv
REGS_U20_PLUSARGS := +seed=1
# The proof run flips bit 5 of the expected value of unit 19's first parameter word and must fail with the read-back
REGS_U20_PROOF_PLUSARGS := $(REGS_U20_PLUSARGS) +reference_flip=5

$(SIM_DIR)/files_regs_u20.f: FORCE
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' +define+FUNCTIONAL $(SIM_DEFINES) $(UNIT_MODEL_FILES) $(RTL_FILES) $(REGS_U20_BENCH) > $@

sim-regs-u20: $(SIM_DIR)/files_regs_u20.f
	@echo "make: unit bench $(REGS_U20_TOP) under the simulator"
	$(SIM_CMD) -f $< --top $(REGS_U20_TOP) --seed $(SEED) $(REGS_U20_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) \
	    2>&1 | tee $(SIM_DIR)/$(REGS_U20_TOP).log
	$(PYTHON) scripts/bench_verdict.py $(SIM_DIR)/$(REGS_U20_TOP).log

sim-regs-u20-proof: $(SIM_DIR)/files_regs_u20.f
	@echo "make: unit bench $(REGS_U20_TOP) with a wrong reference, $(strip $(REGS_U20_PROOF_PLUSARGS))"
	@if $(SIM_CMD) -f $< --top $(REGS_U20_TOP) --seed $(SEED) $(REGS_U20_PROOF_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) \
	    > $(SIM_DIR)/$(REGS_U20_TOP)_proof.log 2>&1; then \
	    echo "make: FAILED, the bench passed a wrong reference"; exit 1; fi
	@grep -q 'parameter word 00 of unit 19 at .* expected' $(SIM_DIR)/$(REGS_U20_TOP)_proof.log || \
	    { echo "make: FAILED, the run failed without the bench's read-back error, see $(SIM_DIR)/$(REGS_U20_TOP)_proof.log"; exit 1; }
	@grep -m 1 'parameter word 00 of unit 19 at .* expected' $(SIM_DIR)/$(REGS_U20_TOP)_proof.log
	@! $(PYTHON) scripts/bench_verdict.py $(SIM_DIR)/$(REGS_U20_TOP)_proof.log > /dev/null || \
	    { echo "make: FAILED, the verdict script passed the run with a wrong reference"; exit 1; }
	@echo "make: register bench proof passed, the wrong reference was caught"

.PHONY: sim-regs-u20 sim-regs-u20-proof

# Bench of the top against APB resets that drop an access: make sim-apb-reset, or with NETLIST=FILE
# A read is dropped at a short APB reset at each spacing from its setup phase, and the reads that follow it must end as
# the interface gives. Sign-off runs the same bench as an extra bench of both parts.
APB_RESET_TOP := apb_reset_tb
APB_RESET_BENCH := tb/apb_reset_tb.sv
APB_RESET_PLUSARGS := +last_spacing=10
APB_RESET_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST))
APB_RESET_NAME = $(APB_RESET_TOP)$(if $(APB_RESET_NETLIST),_$(basename $(notdir $(APB_RESET_NETLIST))))

$(SIM_DIR)/files_apb_reset.f: FORCE
	@mkdir -p $(SIM_DIR)
	@if [ -n "$(APB_RESET_NETLIST)" ]; then \
	    test -s "$(APB_RESET_NETLIST)" || { echo "make: netlist $(APB_RESET_NETLIST) not found"; exit 1; }; \
	    printf '%s\n' +define+FUNCTIONAL $(SIM_DEFINES) $(CELL_MODELS) $(MACRO_MODELS) $(abspath $(APB_RESET_NETLIST)) \
	        $(APB_RESET_BENCH) > $@; \
	else \
	    printf '%s\n' +define+FUNCTIONAL $(SIM_DEFINES) $(UNIT_MODEL_FILES) $(RTL_FILES) $(APB_RESET_BENCH) > $@; \
	fi

sim-apb-reset: $(SIM_DIR)/files_apb_reset.f
	@echo "make: bench $(APB_RESET_TOP) of $(or $(APB_RESET_NETLIST),the RTL) under the simulator"
	$(SIM_CMD) -f $< --top $(APB_RESET_TOP) --seed $(SEED) $(if $(APB_RESET_NETLIST),-nospecify) $(APB_RESET_PLUSARGS) \
	    +period_ns=$(BENCH_PERIOD_NS) 2>&1 | tee $(SIM_DIR)/$(APB_RESET_NAME).log
	$(PYTHON) scripts/bench_verdict.py $(SIM_DIR)/$(APB_RESET_NAME).log

.PHONY: sim-apb-reset
