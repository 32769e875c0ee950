# Hand-off views

# Views for chip integration, written from the final database as it stands
# The hand-off never rebuilds the layout: it stops where the final database, DEF or GDS is missing.
# Each corner's timing model is written in a session of its own, since a timing model written with several
# corners loaded takes the slow corner's clock-to-output. The first session extracts the routes once and
# writes the views that do not depend on the corner. The step is redone when its inputs' content changes.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := typ slow fast
FINAL_DB := $(BUILD)/final/final.odb
FINAL_DEF := $(BUILD)/final/final.def
HANDOFF_VIEW := $(HANDOFF_DIR)/$(DESIGN_TOP)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW)_$(corner).lib)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_VIEW),.gds .lef .v .spef _func.sdc _shift.sdc) $(HANDOFF_LIBS)
HANDOFF_INPUTS = $(FINAL_DB) $(FINAL_DEF) $(FINAL_GDS) flow/handoff.tcl $(SDC_FUNC) $(SDC_SHIFT)

$(HANDOFF_DIR)/inputs.md5: FORCE
	@for file in $(FINAL_DB) $(FINAL_DEF) $(FINAL_GDS); do \
	    test -s $$file || { echo "make: $$file is missing; the hand-off is written from a finished layout (make final)"; exit 1; }; \
	done
	@$(STAMP) $@ $(HANDOFF_INPUTS) --settings "$(PNR_VERSION) $(KIT_VIEWS) $(HANDOFF_CORNERS)"

$(HANDOFF_VIEWS) &: $(HANDOFF_DIR)/inputs.md5
	@echo "make: hand-off views"
	@rm -f $(HANDOFF_VIEWS)
	@for corner in $(HANDOFF_CORNERS); do \
	    shared=$$(test $$corner = $(firstword $(HANDOFF_CORNERS)) && echo 1 || echo 0); \
	    env $(LAYOUT_ENV) STAGE=handoff HANDOFF_CORNER=$$corner HANDOFF_SHARED=$$shared BUILD_DIR=$(abspath $(HANDOFF_DIR)) \
	        INPUT_DB=$(abspath $(FINAL_DB)) $(PNR) flow/handoff.tcl 2>&1 | tee $(HANDOFF_DIR)/handoff_$$corner.log; \
	done
	cp $(FINAL_GDS) $(HANDOFF_VIEW).gds
	@for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "make: hand-off view $$view is missing"; exit 1; }; done

# Spare-cell map: each spare and tie of the final layout with its place, module, chain and state
SPARE_MAP := $(HANDOFF_VIEW)_spares.csv
$(SPARE_MAP): $(HANDOFF_DIR)/inputs.md5 scripts/spare_map.py scripts/check_spares.py
	@echo "make: spare-cell map"
	$(PYTHON) scripts/spare_map.py write $(FINAL_DEF) --out $@ $(SPARE_LEFS)

handoff: $(HANDOFF_VIEWS) $(SPARE_MAP)

# Checks of the hand-off views against the layout and the sign-off run of the same layout
# SIGNOFF_RUN is the whole sign-off run of this final database. Each check writes its log into checks/.
SIGNOFF_RUN ?= $(BUILD)/signoff/full
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
STA ?= sta

# Each view's check, run in turn; every check runs even after one fails, and any failure fails the target
check-handoff: $(HANDOFF_VIEWS) $(SPARE_MAP)
	@mkdir -p $(HANDOFF_CHECKS)
	@echo "make: checks of the hand-off views in $(HANDOFF_DIR)"
	@status=0; \
	$(KLAYOUT_PYTHON) scripts/check_handoff_gds.py $(HANDOFF_VIEW).gds --signed $(FINAL_GDS) \
	    --signoff-report $(SIGNOFF_RUN)/report.json --top $(DESIGN_TOP) 2>&1 | tee $(HANDOFF_CHECKS)/gds.log || status=1; \
	$(KLAYOUT_PYTHON) scripts/check_handoff_lef.py $(HANDOFF_VIEW).lef --def $(FINAL_DEF) --gds $(HANDOFF_VIEW).gds \
	    --map $(PLATFORM_DIR)/sg13g2.map --tech-lef $(TECH_LEF) 2>&1 | tee $(HANDOFF_CHECKS)/lef.log || status=1; \
	for corner in $(HANDOFF_CORNERS); do \
	    case $$corner in slow) cell_lib=$(CELL_LIB_SLOW); signoff_corner=$(SIGNOFF_CORNER_slow);; \
	        typ) cell_lib=$(CELL_LIB_TYP); signoff_corner=$(SIGNOFF_CORNER_typ);; \
	        fast) cell_lib=$(CELL_LIB_FAST); signoff_corner=$(SIGNOFF_CORNER_fast);; esac; \
	    $(PYTHON) scripts/check_handoff_liberty.py $(HANDOFF_VIEW)_$$corner.lib --cell-lib $$cell_lib \
	        --signoff-timing $(SIGNOFF_RUN)/timing/func/$$signoff_corner --sta $(STA) \
	        --work $(HANDOFF_CHECKS)/liberty_$$corner 2>&1 | tee $(HANDOFF_CHECKS)/liberty_$$corner.log || status=1; \
	done; \
	$(PYTHON) scripts/check_handoff_spef.py $(HANDOFF_VIEW).spef --def $(FINAL_DEF) 2>&1 | tee $(HANDOFF_CHECKS)/spef.log || status=1; \
	$(PYTHON) scripts/check_handoff_netlist.py $(HANDOFF_VIEW).v --def $(FINAL_DEF) --top $(DESIGN_TOP) \
	    $(addprefix --macro ,$(MACROS)) 2>&1 | tee $(HANDOFF_CHECKS)/netlist.log || status=1; \
	$(PYTHON) scripts/spare_map.py check $(SPARE_MAP) --def $(FINAL_DEF) $(SPARE_LEFS) \
	    2>&1 | tee $(HANDOFF_CHECKS)/spares.log || status=1; \
	for mode in func shift; do \
	    case $$mode in func) constraints=$(SDC_FUNC);; shift) constraints=$(SDC_SHIFT);; esac; \
	    $(PYTHON) scripts/check_handoff_sdc.py $(HANDOFF_VIEW)_$$mode.sdc --netlist $(HANDOFF_VIEW).v --top $(DESIGN_TOP) \
	        $(addprefix --lib ,$(CELL_LIB_TYP) $(MACRO_LIBS_TYP)) --sta $(STA) \
	        --constraints $$constraints --bounded-port core_rst_n --bounded-port apb_rst_n \
	        --work $(HANDOFF_CHECKS)/sdc_$$mode 2>&1 | tee $(HANDOFF_CHECKS)/sdc_$$mode.log || status=1; \
	done; \
	test $$status = 0 && echo "make: every hand-off view passed its check" || echo "make: a hand-off view failed its check"; \
	exit $$status

.PHONY: handoff check-handoff
