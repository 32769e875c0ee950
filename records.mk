# Figures for the run records

RECORDS_DIR ?= $(BUILD)/records
RUN_NAME ?= $(notdir $(abspath $(BUILD)))
OVERVIEW_WIDTH ?= 1000
OVERVIEW_DEF ?= $(BUILD)/final/final.def

# These targets read a finished run as it stands. They name no flow target as a prerequisite, because make would
# otherwise redo the stages whose scripts or sources changed since the run, and the figures would no longer be the run's.
define need_file
	@test -s $(1) || { echo "make: $(1) not found"; exit 1; }
endef

# Overview picture of the final layout: macros, cell density and ports by interface
overview:
	$(call need_file,$(OVERVIEW_DEF))
	@echo "make: overview picture of $(OVERVIEW_DEF)"
	@mkdir -p $(RECORDS_DIR)
	$(KLAYOUT_PYTHON) scripts/picture_overview.py $(OVERVIEW_DEF) $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) \
	    --out $(RECORDS_DIR)/overview.png --width $(OVERVIEW_WIDTH) --name $(RUN_NAME)

# Picture of the nets that a metal-only patch changed, in a window round them
PATCH_CONNECTIONS ?= $(BUILD)/final/reports/patch_connections.tsv
NETS_WINDOW ?= 540,480,800,660
nets-picture:
	$(call need_file,$(OVERVIEW_DEF))
	$(call need_file,$(PATCH_CONNECTIONS))
	@echo "make: picture of the nets changed in $(OVERVIEW_DEF)"
	@mkdir -p $(RECORDS_DIR)
	$(KLAYOUT_PYTHON) scripts/picture_nets.py $(OVERVIEW_DEF) $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) \
	    $$(tail -n +2 $(PATCH_CONNECTIONS) | cut -f3,4 | tr '\t' '\n' | grep -v -e '^none$$' -e '_low_' | sort -u | \
	    while read -r net; do grep -q -- "- $$net " $(OVERVIEW_DEF) && echo "--net $$net"; done) \
	    --window $(NETS_WINDOW) --out $(RECORDS_DIR)/patch_nets.png

# Timing figures of the whole sign-off run
timing-record:
	$(call need_file,$(BUILD)/signoff/full/report.json)
	@echo "make: timing figures of $(BUILD)/signoff/full"
	@mkdir -p $(RECORDS_DIR)
	env OPENROAD=$(OPENROAD) $(PYTHON) scripts/timing_record.py $(BUILD)/signoff/full --name $(RUN_NAME) \
	    $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) --threads $(THREADS) --rst $(RECORDS_DIR)/timing.rst

# Cells of the final layout by the step that added them
cell-breakdown:
	$(call need_file,$(BUILD)/final/final.def)
	@echo "make: cells of $(BUILD)/final/final.def"
	@mkdir -p $(RECORDS_DIR)
	$(PYTHON) scripts/cell_breakdown.py $(BUILD) --name $(RUN_NAME) --rst $(RECORDS_DIR)/cells.rst

# Buffer trees of the timing-driven placement, each with the limit or path that needs it
PLACEMENT_DB ?= $(BASE_PLACE)/place.odb
PATH_SLACK_NS ?= 0.5

placement-buffers:
	$(call need_file,$(PLACEMENT_DB))
	@echo "make: placement buffer trees of $(PLACEMENT_DB)"
	@mkdir -p $(RECORDS_DIR)
	env FLOW_HOME=$(FLOW_HOME) CELL_LIB_SLOW=$(CELL_LIB_SLOW) MACRO_LIBS_SLOW="$(MACRO_LIBS_SLOW)" \
	    SDC_FUNC=$(abspath $(SDC_FUNC)) INPUT_DB=$(abspath $(PLACEMENT_DB)) PATH_SLACK_NS=$(PATH_SLACK_NS) \
	    OUTPUT_TSV=$(abspath $(RECORDS_DIR)/placement_buffers.tsv) \
	    $(PNR) scripts/placement_buffers.tcl 2>&1 | tee $(RECORDS_DIR)/placement_buffers.txt

# Full-load power of the final layout's cells by kind, and the clock activity of each block's flops
# It reads the power check's netlist, parasitics and workload activity (make check-power) as they stand.
power-breakdown:
	$(call need_file,$(BUILD)/final/final.def)
	$(call need_file,$(POWER_BUILD)/activity/workload.vcd)
	@echo "make: full-load power of $(BUILD)/final/final.def by kind of cell"
	@mkdir -p $(RECORDS_DIR)
	$(PYTHON) scripts/power_breakdown.py $(BUILD) --power-build $(POWER_BUILD) --sdc $(SDC_FUNC) \
	    $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) --cell-liberty $(CELL_LIB_TYP) \
	    $(addprefix --macro-liberty ,$(MACRO_LIBS_TYP)) --wire-rc $(PLATFORM_DIR)/setRC.tcl --threads $(THREADS) \
	    --name $(RUN_NAME) --rst $(RECORDS_DIR)/power_breakdown.rst 2>&1 | tee $(RECORDS_DIR)/power_breakdown.txt

records: overview timing-record cell-breakdown port-slacks

.PHONY: overview nets-picture timing-record cell-breakdown placement-buffers power-breakdown records port-slacks

# Clock tree of a stage in both modes: make tree-report TREE_STAGE=cts (estimates) or a routed stage (extracted)
TREE_STAGE ?= cts
TREE_DB = $(BUILD)/$(TREE_STAGE)/$(TREE_STAGE).odb
tree-report:
	$(call need_file,$(TREE_DB))
	@mkdir -p $(RECORDS_DIR)
	@for mode in func shift; do \
	    echo "make: clock tree of $(TREE_DB), mode $$mode"; \
	    env $(LAYOUT_ENV) SDC_FUNC=$(abspath constraints/$$mode.sdc) INPUT_DB=$(abspath $(TREE_DB)) \
	        TREE_EXTRACT=$(if $(filter place cts,$(TREE_STAGE)),0,1) \
	        TREE_REPORT=$(abspath $(RECORDS_DIR))/tree_$(TREE_STAGE)_$$mode.txt \
	        $(PNR) scripts/tree_report.tcl > $(RECORDS_DIR)/tree_$(TREE_STAGE)_$$mode.log 2>&1 \
	        || { echo "make: tree report failed, see $(RECORDS_DIR)/tree_$(TREE_STAGE)_$$mode.log"; exit 1; }; \
	    cat $(RECORDS_DIR)/tree_$(TREE_STAGE)_$$mode.txt; \
	done
.PHONY: tree-report

# Worst setup and hold slack of each port group, and the resets' recovery, from the sign-off run
port-slacks:
	$(call need_file,$(SIGNOFF_RUN)/report.json)
	@mkdir -p $(RECORDS_DIR)
	$(PYTHON) scripts/port_slacks.py $(SIGNOFF_RUN) --name $(RUN_NAME) --out $(RECORDS_DIR)/ports.rst
