# Project checks

# Inputs
# Gating is judged on the synthesized netlist, scan and reset on a stage's netlist and DEF.
# A NETLIST given on the command line serves every check.
CHECKS_DIR ?= $(BUILD)/checks
CHECK_STAGE ?= place
STAGE_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(BUILD)/$(CHECK_STAGE)/$(DESIGN_TOP).v)
DEF ?= $(BUILD)/$(CHECK_STAGE)/$(CHECK_STAGE).def

# Kit views
# The checks read pin directions from the slow Liberty and simulate the kit's Verilog models.
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECK_LIBRARIES = $(addprefix --lib ,$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW))
CHECK_MODELS = $(addprefix --model ,$(CELL_MODELS) $(MACRO_MODELS))

# The simulator command stands in the tool layer
CHECK_SIMULATE ?= tools/check_sim.sh
CHECK_ENV = THREADS=$(THREADS) CHECK_SIMULATE=$(CHECK_SIMULATE)

# Clock-gating coverage
check-gating:
	@mkdir -p $(CHECKS_DIR)
	@echo "make: clock-gating coverage of $(NETLIST)"
	$(PYTHON) scripts/gating_coverage.py $(NETLIST) $(CHECK_LIBRARIES) 2>&1 | tee $(CHECKS_DIR)/gating_coverage.log

# Shift simulation through every chain
check-scan:
	@mkdir -p $(CHECKS_DIR)
	@echo "make: scan shift of $(STAGE_NETLIST) with $(DEF)"
	env $(CHECK_ENV) $(PYTHON) scripts/scan_shift.py $(STAGE_NETLIST) $(DEF) $(CHECK_LIBRARIES) $(CHECK_MODELS) \
	    --build $(CHECKS_DIR)/scan 2>&1 | tee $(CHECKS_DIR)/scan_shift.log

# Reset simulation of the RTL and of a netlist, both run before the verdict
check-reset:
	@mkdir -p $(CHECKS_DIR)
	@echo "make: reset simulation of the RTL and of $(STAGE_NETLIST)"
	@status=0; \
	env $(CHECK_ENV) $(PYTHON) scripts/reset_xcheck.py rtl $(CHECK_MODELS) --units $(DESIGN_UNITS) --build $(CHECKS_DIR)/reset_rtl 2>&1 \
	    | tee $(CHECKS_DIR)/reset_xcheck_rtl.log || status=1; \
	env $(CHECK_ENV) $(PYTHON) scripts/reset_xcheck.py $(STAGE_NETLIST) $(CHECK_MODELS) --units $(DESIGN_UNITS) --build $(CHECKS_DIR)/reset_netlist 2>&1 \
	    | tee $(CHECKS_DIR)/reset_xcheck_netlist.log || status=1; \
	exit $$status

# Spare-cell modules of the placed and final layouts against the part's plan
# SPARES_USED=1 lets used spares pass, for the layout of a metal-only ECO.
SPARE_PLAN := $(PART_SPARE_PLAN)
SPARE_LEFS = $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))
SPARE_PLACED_DEF ?= $(BUILD)/place/place.def
SPARE_FINAL_DEF ?= $(BUILD)/final/final.def

check-spares:
	@mkdir -p $(CHECKS_DIR)
	@echo "make: spare cells of $(SPARE_PLACED_DEF) and $(SPARE_FINAL_DEF)"
	$(PYTHON) scripts/check_spares.py $(SPARE_PLACED_DEF) $(SPARE_FINAL_DEF) --plan $(SPARE_PLAN) \
	    $(SPARE_LEFS) $(if $(SPARES_USED),--used-allowed) 2>&1 | tee $(CHECKS_DIR)/spares.log

# SRAM clock leads of the final layout, judged against the specification's window at the slow corner
LEAD_MIN ?= 0.85
LEAD_MAX ?= 1.2
LEADS_DB ?= $(BUILD)/final/final.odb
LEADS_DEF ?= $(BUILD)/final/final.def

check-leads:
	@mkdir -p $(CHECKS_DIR)
	@echo "make: SRAM clock leads of $(LEADS_DB)"
	@rm -f $(CHECKS_DIR)/sram_leads.txt
	env $(LAYOUT_ENV) INPUT_DB=$(abspath $(LEADS_DB)) LEADS_REPORT=$(abspath $(CHECKS_DIR)/sram_leads.txt) \
	    $(PNR) scripts/sram_leads.tcl 2>&1 | tee $(CHECKS_DIR)/sram_leads_measure.log
	$(PYTHON) scripts/sram_leads.py $(CHECKS_DIR)/sram_leads.txt --def $(LEADS_DEF) \
	    $(addprefix --macro ,$(MACROS)) --min $(LEAD_MIN) --max $(LEAD_MAX) 2>&1 | tee $(CHECKS_DIR)/sram_leads.log

# Every check, with make -k to run the rest after a failure
checks: check-gating check-scan check-reset check-spares check-leads

# The checks' own tests, each of which sees its check fail and pass
test-checks:
	@echo "make: tests of the project's checks"
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_gating_coverage.py tests/test_scan_shift.py tests/test_reset_xcheck.py \
	    tests/test_check_spares.py tests/test_spare_map.py tests/test_sram_leads.py

.PHONY: check-gating check-scan check-reset check-spares check-leads checks test-checks
