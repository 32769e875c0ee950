# Tool commands

# Synthesis
SYNTH := gatesyn
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
SYNTH_CMD = $(SYNTH) tools/synth.tcl

# Place and route, a new session for each script
PNR_TOOL := laypnr
PNR_VERSION := $(shell $(PNR_TOOL) --version 2>/dev/null | head -n 1)
PNR = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)
# Bound the skew that this router's tree builder would otherwise spend on timing, and build the register trees from
# cells of at most eight times the smallest drive: with the largest cells the trees that start at the corner drew
# 2.8 mW more in the clock network and took 0.23 ns more insertion delay (trials F4 and P4 in runs/release_1_1.rst),
# and with at most four times the delay rose by 0.75 ns and global routing went over its bound (trial P5)
# At 6.25 ns the tree builder made the trees wait for one another to spare hold cells (CTS-0957), up to 1.76 ns later
# than they could end, and the mean register latency came to 2.68 ns against the 2.0 ns target; without the wait
# the APB tree's own latency fell from 2.2 to 0.49 ns and the registers' from 2.68 to 2.48 ns before the branch
# balance was mended, for 46 more hold cells (release 1.3 trial, runs/release_1_3.rst). The skew bound counts the
# builder's reserve for routing, which came to 0.16 ns and so took up the bound of 0.1 ns: the trees were built
# deeper to hold it, and the mean register latency after balance was 2.28 ns. With a bound of 0.15 ns it was
# 1.92 ns and the register spread 0.20 ns against 0.22 ns, on the same placement (same record)
PNR_CTS_OPTIONS := -max_skew 0.15 -no_tree_balance -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}
# The derivative's register trees aim at a leaf slew of 0.12 ns, where laypnr's own aim from the libraries is 0.084 ns
# (LPN-0154). With the far groups' taps its trees held 2,832 clock cells for 17.16 mW of the clock network's power at
# full load (tree trial TT10 in runs/release_2_0.rst); aimed at 0.12 ns they held 2,187 for 16.14 mW, and the ECO stage
# ended with no clock pin over the 0.30 ns limit (TT11). Aimed at 0.15 ns, 73 pins came out of routing over the limit and the
# ECO stage left 4 of them (tree trial TT2 at 0.15 ns there), so the aim keeps to 40% of the limit.
ifeq ($(PART),u20)
PNR_CTS_OPTIONS += -max_slew 0.12
endif
# The memory taps' trees take every cell size, the same skew bound, and aim at a slew of 0.18 ns, 60% of the clock
# limit of 0.30 ns: aimed at the limit, a memory tree's net came out of routing at 0.44 ns (trial P8)
PNR_MEMORY_CTS_OPTIONS := -max_skew 0.1 -max_slew 0.18
# The spare tap's tree takes the memory trees' options, and sink clusters of at most 100 um: its 60 loads lie about
# 250 um apart over the die, and in clusters of eight its nets came out of routing at 0.40 ns (trial S6 in the
# record of release 1.2). At release 1.3's placement density of 0.75 three of its leaf nets still came out of routing at
# 0.31 to 0.35 ns, which the ECO stage could not mend, so its clusters span at most 70 um
PNR_SPARE_CTS_OPTIONS := $(PNR_MEMORY_CTS_OPTIONS) -sink_clustering_max_diameter 70
# Procedures for the steps that this router takes its own way: its setup repair option and its overflow verdict
PNR_HOOKS := tools/pnr_hooks.tcl

# Simulation, compiled and run at once
SIM_TOOL := poppy
SIM_VERSION := $(shell $(SIM_TOOL) --version 2>/dev/null | head -n 1)
SIM_CMD = $(SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS)

# Equivalence, from a job file
EQUIV_TOOL := eqcheck
EQUIV_VERSION := $(shell $(EQUIV_TOOL) --version 2>/dev/null | head -n 1)
EQUIV_CMD = $(EQUIV_TOOL) --config

# Stop at once where a tool is missing
ifeq ($(SYNTH_VERSION),)
TOOLS_MISSING += $(SYNTH)
endif
ifeq ($(PNR_VERSION),)
TOOLS_MISSING += $(PNR_TOOL)
endif
ifeq ($(SIM_VERSION),)
TOOLS_MISSING += $(SIM_TOOL)
endif
ifeq ($(EQUIV_VERSION),)
TOOLS_MISSING += $(EQUIV_TOOL)
endif

# Run synthesis, whose script takes its settings from the environment
define SYNTH_RECIPE
	@env DESIGN_TOP=$(DESIGN_TOP) BUILD_DIR=$(abspath $(SYNTH_DIR)) THREADS=$(THREADS) \
	    CELL_LIB_SLOW=$(CELL_LIB_SLOW) MACRO_LIBS_SLOW="$(MACRO_LIBS_SLOW)" \
	    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	    RTL_FILES="$(RTL_FILES)" DESIGN_DEFINES="$(DESIGN_DEFINES)" DESIGN_PARAMETERS="$(DESIGN_PARAMETERS)" RESET_PORTS="$(RESET_PORTS)" \
	    CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) SDC_FUNC=$(SDC_FUNC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	    $(SYNTH_CMD) 2>&1 | tee $(SYNTH_DIR)/synth.log
endef

include tools/sim.mk
include tools/equiv.mk
