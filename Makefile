# Hodder-GTL build

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := help

# Settings
DESIGN_TOP := hodder_gtl
THREADS ?= 4
PYTHON ?= python3
STAMP := $(PYTHON) scripts/stamp.py

# The part, its description and its build folder
include parts.mk
BUILD ?= $(PART_BUILD)

# Process kit, in the views that sign-off reads: the flow platform's where it has them, else the kit's own.
# The platform's technology LEF holds the via rules that a DEF of the grid names.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CLOCK_GATE_CELL := sg13g2_slgcp_1

# Memories
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
macro_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)) $(KIT)/sg13g2_sram/$(1))
MACRO_LEFS := $(foreach macro,$(MACROS),$(call macro_view,lef/$(macro).lef))
# Liberty: the flow platform's views of the 256 x 64 SRAM give its outputs a capacitance limit of 6.4e-14 pF at every
# corner, a unit slip for the 0.064 pF of the kit's own views, which are otherwise the same; repair would buffer
# every output for it. The SRAMs' timing comes from the kit's own views at every corner.
macro_lib = $(KIT)/sg13g2_sram/lib/$(1)
MACRO_LIBS_SLOW := $(foreach macro,$(MACROS),$(call macro_lib,$(macro)_slow_1p08V_125C.lib))
MACRO_LIBS_TYP := $(foreach macro,$(MACROS),$(call macro_lib,$(macro)_typ_1p20V_25C.lib))
MACRO_LIBS_FAST := $(foreach macro,$(MACROS),$(call macro_lib,$(macro)_fast_1p32V_m55C.lib))
MACRO_MODELS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
KIT_VIEWS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(CELL_LIB_SLOW) $(CELL_LIB_TYP) $(CELL_LIB_FAST) \
             $(MACRO_LIBS_SLOW) $(MACRO_LIBS_TYP) $(MACRO_LIBS_FAST)

# Design
RTL_FILES := $(shell $(PYTHON) scripts/design_json.py files)
RESET_PORTS := core_rst_n apb_rst_n
CLOCK_PORTS := core_clk apb_clk
NUM_UNITS ?=
DESIGN_PARAMETERS := $(if $(NUM_UNITS),NUM_UNITS=$(NUM_UNITS))

# Constraints by mode
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SIGNOFF_SDC_DIR := /opt/signoff
SIGNOFF_CONFIG := $(PART_SIGNOFF_CONFIG)
# Point the configuration's files at this build, where it names its build folder as [vars] build
SIGNOFF_VARS = $(if $(shell grep -s -E '^build *=' $(SIGNOFF_CONFIG)),-D build=$(BUILD))

# Synthesized netlist
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v

include tools/tools.mk
include checks.mk
include power.mk

ifneq ($(strip $(TOOLS_MISSING)),)
$(error tools not found: $(TOOLS_MISSING))
endif

# Synthesis
LIBRARY_ARGUMENTS := --lib $(CELL_LIB_SLOW) $(addprefix --macro-lib ,$(MACRO_LIBS_SLOW))

synth: $(NETLIST)

SYNTH_INPUTS = $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
SYNTH_SETTINGS = $(SYNTH_VERSION) $(DESIGN_PARAMETERS) $(RESET_PORTS) $(KIT_VIEWS)$(if $(DESIGN_DEFINES), defines $(DESIGN_DEFINES))

$(SYNTH_DIR)/inputs.md5: FORCE
	@test -n "$(RTL_FILES)" || { echo "make: no RTL files found"; exit 1; }
	@$(STAMP) $@ $(SYNTH_INPUTS) --settings "$(SYNTH_SETTINGS)"

$(NETLIST): $(SYNTH_DIR)/inputs.md5
	@echo "make: synthesis of $(DESIGN_TOP)"
	$(SYNTH_RECIPE)
	@$(PYTHON) scripts/netlist_stats.py $@ --top $(DESIGN_TOP) $(LIBRARY_ARGUMENTS) | tee $(SYNTH_DIR)/reports/summary.txt

# Layout stages in order.
# A stage runs flow/STAGE.tcl in a session of its own, with the scripts that it sources. It reads INPUT_DB,
# the database of the stage before it (empty for the floorplan, which reads NETLIST), and writes
# STAGE.odb and STAGE.def into BUILD_DIR. A stage is redone when the content of its input, its scripts,
# flow/setup.tcl, the constraints or the settings changes, not their dates.
# LAYOUT=release, the default, ends the stages at eco: the release layout in $(BUILD)/final is the metal-only patch of
# the part's base (eco.mk). LAYOUT=flow runs the final stage too, and builds the whole layout from this tree's RTL.
LAYOUT ?= release
ifeq ($(LAYOUT),flow)
STAGES := floorplan place cts route eco final
else ifeq ($(LAYOUT),release)
STAGES := floorplan place cts route eco
else
$(error LAYOUT is release or flow, not $(LAYOUT))
endif
floorplan_SCRIPTS := flow/floorplan.tcl flow/scan_swap.tcl flow/grid.tcl
place_SCRIPTS := flow/place.tcl flow/spares.tcl $(PART_SPARE_PLAN) flow/scan_stitch.tcl
cts_SCRIPTS := flow/cts.tcl
route_SCRIPTS := flow/route.tcl
eco_SCRIPTS := flow/eco.tcl
final_SCRIPTS := flow/final.tcl

# Environment of every layout session
LAYOUT_ENV = DESIGN_TOP=$(DESIGN_TOP) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
    NETLIST=$(abspath $(NETLIST)) SDC_FUNC=$(abspath $(SDC_FUNC)) SDC_SHIFT=$(abspath $(SDC_SHIFT)) \
    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
    CELL_LIB_SLOW=$(CELL_LIB_SLOW) CELL_LIB_TYP=$(CELL_LIB_TYP) CELL_LIB_FAST=$(CELL_LIB_FAST) \
    MACRO_LIBS_SLOW="$(MACRO_LIBS_SLOW)" MACRO_LIBS_TYP="$(MACRO_LIBS_TYP)" MACRO_LIBS_FAST="$(MACRO_LIBS_FAST)" \
    CTS_OPTIONS="$(PNR_CTS_OPTIONS)" MEMORY_CTS_OPTIONS="$(PNR_MEMORY_CTS_OPTIONS)" \
    SPARE_CTS_OPTIONS="$(PNR_SPARE_CTS_OPTIONS)" PNR_HOOKS=$(abspath $(PNR_HOOKS)) \
    $(if $(FLOW_PART),FLOW_PART=$(abspath $(FLOW_PART)) SPARE_PLAN=$(abspath $(PART_SPARE_PLAN)))

# Settings that reach the scripts from make's command line, such as CORE_SIDE=area, and decide a stage
LAYOUT_KNOBS := CORE_SIDE END_MARGIN UNIT_CHANNEL BACK_GAP PLACE_DENSITY GRT_ADJUSTMENTS
LAYOUT_SETTINGS = $(foreach knob,$(LAYOUT_KNOBS),$(knob)=$($(knob))) $(PNR_CTS_OPTIONS) $(PNR_MEMORY_CTS_OPTIONS) \
    $(PNR_SPARE_CTS_OPTIONS)

# One stage: $(1) stage, $(2) the database it starts from, empty for the netlist
define LAYOUT_STAGE
$(BUILD)/$(1)/inputs.md5: $(or $(2),$(NETLIST)) FORCE
	@$$(STAMP) $$@ $(or $(2),$(NETLIST)) flow/setup.tcl $$(FLOW_PART) $$(PNR_HOOKS) $$($(1)_SCRIPTS) $(SDC_FUNC) $(SDC_SHIFT) \
	    --settings "$$(PNR_VERSION) $$(KIT_VIEWS) $$(LAYOUT_SETTINGS)"

$(BUILD)/$(1)/$(1).odb $(BUILD)/$(1)/$(1).def &: $(BUILD)/$(1)/inputs.md5
	@echo "make: $(1)"
	@rm -f $(BUILD)/$(1)/$(1).odb $(BUILD)/$(1)/$(1).def
	@env $$(LAYOUT_ENV) STAGE=$(1) BUILD_DIR=$(abspath $(BUILD)/$(1)) INPUT_DB=$(if $(2),$(abspath $(2))) \
	    $$(PNR) flow/$(1).tcl 2>&1 | tee $(BUILD)/$(1)/$(1).log
	@test -s $(BUILD)/$(1)/$(1).odb || { echo "make: flow/$(1).tcl wrote no $(1).odb"; exit 1; }
	@test -s $(BUILD)/$(1)/$(1).def || { echo "make: flow/$(1).tcl wrote no $(1).def"; exit 1; }

$(BUILD)/$(1)/$(DESIGN_TOP).v: $(BUILD)/$(1)/$(1).odb scripts/write_netlist.tcl
	@echo "make: $(1) netlist"
	@env INPUT_DB=$$(abspath $$<) OUTPUT_NETLIST=$$(abspath $$@) $$(PNR) scripts/write_netlist.tcl 2>&1 | tee $(BUILD)/$(1)/netlist.log

$(1): $(BUILD)/$(1)/$(1).def $(BUILD)/$(1)/$(DESIGN_TOP).v
endef

# Chain the stages: $(1) the stages left, $(2) the database of the one before them
define chain_stages
$(if $(1),$(eval $(call LAYOUT_STAGE,$(firstword $(1)),$(2)))$(call chain_stages,$(wordlist 2,$(words $(1)),$(1)),$(BUILD)/$(firstword $(1))/$(firstword $(1)).odb))
endef
$(call chain_stages,$(STAGES),)

# GDS of the final layout, with the cells' and memories' own layouts merged in by KLayout
# The merge is redone when the content of the DEF, the script or the kit's views changes, not their dates.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MACRO_GDS := $(foreach macro,$(MACROS),$(call macro_view,gds/$(macro).gds))
FINAL_GDS := $(BUILD)/final/$(DESIGN_TOP).gds
MERGE_INPUTS = $(BUILD)/final/final.def scripts/merge_gds.py $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map \
    $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(CELL_GDS) $(MACRO_GDS)

$(BUILD)/final/gds.md5: $(BUILD)/final/final.def FORCE
	@$(STAMP) $@ $(MERGE_INPUTS)

$(FINAL_GDS): $(BUILD)/final/gds.md5
	@echo "make: GDS merge"
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(BUILD)/final/final.def --tech $(PLATFORM_DIR)/sg13g2.lyt \
	    --map $(PLATFORM_DIR)/sg13g2.map $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) \
	    $(addprefix --gds ,$(CELL_GDS) $(MACRO_GDS)) --top $(DESIGN_TOP) --out $@ 2>&1 | tee $(BUILD)/final/gds.log

final: $(FINAL_GDS)

# Constraint checks in every mode: nothing unconstrained, no name that matches nothing.
# OpenROAD reads the synthesized netlist, as sign-off does. The placed database also gets the layout checks.
CHECK_ENV = DESIGN_TOP=$(DESIGN_TOP) CELL_LIB_SLOW=$(CELL_LIB_SLOW) MACRO_LIBS_SLOW="$(MACRO_LIBS_SLOW)" \
    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)"
OPENROAD ?= openroad

check-synth: $(NETLIST)
	@echo "make: constraint checks on $<"
	@env $(CHECK_ENV) INPUT_DB= NETLIST=$(abspath $<) MODE=func SDC=$(abspath $(SDC_FUNC)) CHECK_LAYOUT=0 \
	    $(OPENROAD) -exit -no_init scripts/check_layout.tcl 2>&1 | tee $(SYNTH_DIR)/check_func.log
	@env $(CHECK_ENV) INPUT_DB= NETLIST=$(abspath $<) MODE=shift SDC=$(abspath $(SDC_SHIFT)) CHECK_LAYOUT=0 \
	    $(OPENROAD) -exit -no_init scripts/check_layout.tcl 2>&1 | tee $(SYNTH_DIR)/check_shift.log

check-place: $(BUILD)/place/place.odb
	@echo "make: constraint and layout checks on $<"
	@env $(CHECK_ENV) INPUT_DB=$(abspath $<) MODE=func SDC=$(abspath $(SDC_FUNC)) CHECK_LAYOUT=1 \
	    $(PNR) scripts/check_layout.tcl 2>&1 | tee $(BUILD)/place/check_func.log
	@env $(CHECK_ENV) INPUT_DB=$(abspath $<) MODE=shift SDC=$(abspath $(SDC_SHIFT)) CHECK_LAYOUT=0 \
	    $(PNR) scripts/check_layout.tcl 2>&1 | tee $(BUILD)/place/check_shift.log

# Floorplan and scan targets of the placed design
check-floorplan: $(BUILD)/place/place.def
	@echo "make: floorplan and scan targets on $<"
	$(PYTHON) scripts/check_floorplan.py $< --units $(DESIGN_UNITS) 2>&1 | tee $(BUILD)/place/check_floorplan.log

# Continuous integration: synthesis through global placement, with its checks
ci-flow: synth check-synth floorplan place check-place check-floorplan

# A BUILD given on the command line is release 1.3's folder, and the derivative's is its u20 subfolder
part_build = $(if $(filter command line,$(origin BUILD)),BUILD=$(BUILD)$(if $(filter u20,$(1)),/u20))

# Continuous integration, as the README gives it, for both parts: the sign-off command's source checks, the flow
# through placement with its checks, equivalence of the placed netlist and early sign-off of each part, then the
# generated cases against their generator and the project's own script tests
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_PARTS ?= u16 u20

ci:
	@echo "make: generated test cases against their generators"
	$(PYTHON) model/make_cases.py --check
	$(PYTHON) tests/cases/make_mass_carry.py --check
	@$(foreach part,$(CI_PARTS),$(MAKE) --no-print-directory ci-part PART=$(part) $(call part_build,$(part)) &&) true
	@echo "make: tests of the project's own scripts"
	$(PYTHON) -m pytest -q tests tools

# One part's share of continuous integration
ci-part:
	@echo "make: sign-off checks $(CI_CHECKS) on the sources of $(SIGNOFF_CONFIG)"
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci -j $(THREADS) $(SIGNOFF_VARS)
	$(MAKE) ci-flow
	$(MAKE) equiv EQUIV_STAGE=place
	$(MAKE) early

# Constraints and taps before routing, judged by sign-off
early: $(BUILD)/place/place.def
	@echo "make: early sign-off on $<"
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff/early -j $(THREADS) $(SIGNOFF_VARS)

# Whole sign-off of the layouts that this tree builds, with the project's own checks of the targets that sign-off does
# not measure: both parts, release 1.3's first, or the one part that PART names on the command line. SIGNOFF_ARGS
# passes more options, such as --record, which writes the run's row of runs/signoff.csv. Each part runs to its end
# whatever the other's verdict, and make fails if either failed.
SIGNOFF_ARGS ?=
SIGNOFF_PARTS := $(if $(filter command line,$(origin PART)),$(PART),u16 u20)
signoff:
	@status=0; $(foreach part,$(SIGNOFF_PARTS),{ $(MAKE) --no-print-directory signoff-part PART=$(part) $(call part_build,$(part)) \
	    || { status=1; echo "make: sign-off of part $(part) failed"; }; };) exit $$status

signoff-part: $(FINAL_GDS) $(BUILD)/final/$(DESIGN_TOP).v $(NETLIST)
	@echo "make: sign-off of $(BUILD)/final, part $(PART)"
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full -j $(THREADS) $(SIGNOFF_VARS) $(SIGNOFF_ARGS)
	$(MAKE) final-checks

# The project's own checks of a finished layout, the flow's final one unless FINAL_DIR names another
# The layout's files are passed by name, so that no check's prerequisite names a target of the flow's stages.
# Every check runs whatever the others' verdicts, and the target fails at the end, naming those that failed.
# The spare check reads the places of the spares from the placement of the layout's base, and lets used spares pass on
# a release layout, which a metal-only patch made.
FINAL_DIR ?= $(BUILD)/final
PLACED_DEF ?= $(BASE_PLACE)/place.def
final-checks:
	@echo "make: floorplan and scan targets of $(FINAL_DIR)/final.def"
	@failed=""; \
	{ $(PYTHON) scripts/check_floorplan.py $(FINAL_DIR)/final.def --units $(DESIGN_UNITS) 2>&1 | tee $(FINAL_DIR)/check_floorplan.log; } \
	    || failed="$$failed floorplan"; \
	$(MAKE) check-gating NETLIST=$(FINAL_DIR)/$(DESIGN_TOP).v || failed="$$failed gating"; \
	$(MAKE) check-scan NETLIST=$(FINAL_DIR)/$(DESIGN_TOP).v DEF=$(FINAL_DIR)/final.def || failed="$$failed scan"; \
	$(MAKE) check-reset NETLIST=$(FINAL_DIR)/$(DESIGN_TOP).v DEF=$(FINAL_DIR)/final.def || failed="$$failed reset"; \
	$(MAKE) check-spares SPARE_PLACED_DEF=$(PLACED_DEF) SPARE_FINAL_DEF=$(FINAL_DIR)/final.def \
	    $(if $(filter release,$(LAYOUT)),SPARES_USED=1) || failed="$$failed spares"; \
	$(MAKE) check-leads LEADS_DB=$(FINAL_DIR)/final.odb LEADS_DEF=$(FINAL_DIR)/final.def || failed="$$failed leads"; \
	$(MAKE) check-power POWER_DEF=$(FINAL_DIR)/final.def || failed="$$failed power"; \
	$(MAKE) check-ir POWER_DEF=$(FINAL_DIR)/final.def || failed="$$failed ir"; \
	$(MAKE) sim-gates || failed="$$failed gates"; \
	if [ -n "$$failed" ]; then echo "make: own checks failed:$$failed"; exit 1; fi; \
	echo "make: every own check passed"

include handoff.mk
include records.mk
include eco.mk

# Congestion of the clock-tree database at a layer adjustment, routed globally alone and drawn over the floorplan
# GRT_ADJUSTMENTS="Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15" sets the adjustment; the default is the routing stage's.
CONGESTION_DIR = $(BUILD)/congestion$(if $(GRT_ADJUSTMENTS),_$(subst $(space),_,$(strip $(GRT_ADJUSTMENTS))))

congestion: $(BUILD)/cts/cts.odb
	@echo "make: congestion of $<"
	@mkdir -p $(CONGESTION_DIR)
	@env $(LAYOUT_ENV) STAGE=congestion BUILD_DIR=$(abspath $(CONGESTION_DIR)) INPUT_DB=$(abspath $<) \
	    GRT_ADJUSTMENTS="$(GRT_ADJUSTMENTS)" $(PNR) flow/congestion.tcl > $(CONGESTION_DIR)/congestion.log 2>&1
	$(PYTHON) scripts/congestion_map.py $(CONGESTION_DIR)/congestion.rpt --def $(BUILD)/cts/cts.def \
	    $(addprefix --lef ,$(MACRO_LEFS)) --png $(CONGESTION_DIR)/congestion.png | tee $(CONGESTION_DIR)/summary.txt

# Picture of a stage's layout for the documents
PICTURE_STAGE ?= place
PICTURE_WIDTH ?= 800

picture: $(BUILD)/$(PICTURE_STAGE)/$(PICTURE_STAGE).def
	@echo "make: picture of the $(PICTURE_STAGE) layout"
	env $(CHECK_ENV) QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) PICTURE_DEF=$(abspath $<) \
	    PICTURE_PNG=$(abspath $(BUILD)/$(PICTURE_STAGE)/layout.png) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    $(OPENROAD) -exit -no_init flow/picture.tcl 2>&1 | tee $(BUILD)/$(PICTURE_STAGE)/picture.log

# Test cases from the reference model
cases:
	@echo "make: test cases from the reference model"
	$(PYTHON) model/make_cases.py
	$(PYTHON) tests/cases/make_mass_carry.py

# Remove this build's stages
clean:
	rm -rf $(SYNTH_DIR) $(addprefix $(BUILD)/,$(STAGES) final base base_source equiv sim signoff handoff)

help:
	@echo "make synth        synthesis into $(SYNTH_DIR)"
	@echo "make floorplan    floorplan, scan swap and power grid into $(BUILD)/floorplan"
	@echo "make place        global placement and scan stitching into $(BUILD)/place"
	@echo "make cts          clock tree into $(BUILD)/cts"
	@echo "make route        routing into $(BUILD)/route"
	@echo "make eco          ECO on the routed database into $(BUILD)/eco: transition, setup and the hold target"
	@echo "make final        the release layout, netlist and GDS into $(BUILD)/final: the metal-only patch of the"
	@echo "                  part's base, which a copy of the tree builds into $(BUILD)/base; LAYOUT=flow runs this tree's own final stage"
	@echo "make base         the part's base, the final layout of release 1.3 or 2.0, into $(BUILD)/base"
	@echo "make check-synth  constraint checks on the synthesized netlist"
	@echo "make check-place  constraint and layout checks on the placed design"
	@echo "make check-floorplan  floorplan and scan targets of the placed design"
	@echo "make ci           what continuous integration runs"
	@echo "make ci-flow      synthesis through placement, with both checks"
	@echo "make early        early sign-off of the placed design"
	@echo "make signoff      whole sign-off of the final layout, with the own checks"
	@echo "make base-check   each part's base against its record ($(BASE_RECORD) for $(PART))"
	@echo "make patch-masks  the masks in which the release layout's GDS differs from its base's"
	@echo "make base-check-proof  the base check run against a wrong checksum, which must stop it"
	@echo "make handoff      hand-off views into $(HANDOFF_DIR): GDS, LEF, netlist, SPEF, Liberty by corner and SDC by mode"
	@echo "make check-handoff  each hand-off view checked against the layout or the sign-off run"
	@echo "make records      overview picture, timing figures and cells by kind of a finished run"
	@echo "make sim-gates    every bench run with the clock gate enable checker"
	@echo "make sim-loads    the clusters' register loads in the full-load workload against the loads that a later stage reads"
	@echo "make tree-report  the clock tree of a stage (TREE_STAGE=$(TREE_STAGE)) by branch, in both modes"
	@echo "make picture      picture of the $(PICTURE_STAGE) layout"
	@echo "make congestion   global routing alone of the clock-tree database, drawn over the floorplan"
	@echo "make equiv        equivalence of a stage's netlist with the RTL (EQUIV_STAGE=$(EQUIV_STAGE))"
	@echo "make sim          one bench run (TEST=$(TEST), SIMULATOR=$(SIMULATOR))"
	@echo "make sim-all      every bench run of design.json"
	@echo "make cases        test cases from the reference model"
	@echo "BUILD=$(BUILD) THREADS=$(THREADS)"

FORCE:

.PHONY: congestion ci ci-part signoff-part synth $(STAGES) check-synth check-place check-floorplan ci-flow early signoff final-checks handoff picture cases clean help FORCE equiv sim sim-all
