# Equivalence with the RTL

# Stage whose netlist is proved, synth or a layout stage
EQUIV_STAGE ?= place
EQUIV_WALL_S ?= 3600
EQUIV_DIR := $(BUILD)/equiv/$(EQUIV_STAGE)

# Chains are stitched after the first global placement
SCAN_STAGES := place cts route final
EQUIV_SCAN := $(filter $(EQUIV_STAGE),$(SCAN_STAGES))
EQUIV_LAYOUT := $(filter-out synth,$(EQUIV_STAGE))
EQUIV_NETLIST := $(if $(EQUIV_LAYOUT),$(BUILD)/$(EQUIV_STAGE)/$(DESIGN_TOP).v,$(NETLIST))
EQUIV_LIBS := $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)

# Write the reference from the RTL, copy the netlist and the synthesis stages one folder below the job,
# then prove it there. The checker refuses inputs in its own folder and paths through links.
equiv: $(EQUIV_NETLIST) $(NETLIST)
	@echo "make: equivalence of the $(EQUIV_STAGE) netlist with the RTL"
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@$(SYNTH) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix -D ,$(DESIGN_DEFINES)) $(addprefix -G ,$(DESIGN_PARAMETERS)) \
	    $(if $(EQUIV_SCAN),--remove-port scan_out) --findings $(EQUIV_DIR)/in/findings.txt \
	    -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) 2>&1 | tee $(EQUIV_DIR)/reference.log
	@$(STAMP) --check $(SYNTH_DIR)/inputs.md5 $(SYNTH_INPUTS) --settings "$(SYNTH_SETTINGS)"
	@$(if $(EQUIV_SCAN),$(PYTHON) scripts/remove_port.py $(EQUIV_NETLIST) scan_out $(EQUIV_DIR)/in/net.v,cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v)
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@$(PYTHON) tools/equiv_job.py --top $(DESIGN_TOP) $(addprefix --clock ,$(CLOCK_PORTS)) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --findings $(EQUIV_DIR)/in/findings.txt --hints in/stages $(if $(EQUIV_SCAN),--scan) $(if $(EQUIV_LAYOUT),--layout) \
	    --wall $(EQUIV_WALL_S) --threads $(THREADS) > $(EQUIV_DIR)/job.yaml
	@echo "make: proving $(EQUIV_NETLIST) in $(EQUIV_DIR)"
	@cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_CMD) job.yaml 2>&1 | tee run.log
