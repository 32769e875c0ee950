# Metal-only ECO of release 1.2.1 on the base of release 1.2

# The base is release 1.2's own commit, built from the repository's history in a folder of its own, since the base
# layers of a taped-out chip can't follow a later RTL. Its final DEF and GDS must match the checksums recorded at
# release 1.2 (eco/base.txt), so that the patch runs on the taped-out base and not on another rebuild.
BASE_RECORD := eco/base.txt
base_field = $(shell awk '$$1 == "$(1)" {print $$2}' $(BASE_RECORD))
BASE_COMMIT := $(call base_field,commit)
BASE_DIR := $(BUILD)/base
BASE_SOURCE := $(BASE_DIR)/source
BASE_BUILD := $(BASE_DIR)/build
BASE_THREADS := 8

# The ECO's own build folder: the resynthesized RTL, the base's placed DEF for the spare check, the patched layout
ECO_BUILD := $(BUILD)/release_1_2_1
ECO_CONFIG := signoff/hodder_gtl_1_2_1.toml
PATCH_SCRIPT := flow/patch_1_2_1.tcl

# Take the base's source from the history and build its layout there with its own Makefile
$(BASE_BUILD)/checked.md5: $(BASE_RECORD)
	@test -n "$(BASE_COMMIT)" || { echo "make: $(BASE_RECORD) names no commit"; exit 1; }
	@echo "make: base of the ECO, commit $(BASE_COMMIT), into $(BASE_DIR)"
	@rm -rf $(BASE_SOURCE) && mkdir -p $(BASE_SOURCE) $(BASE_BUILD)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE)
	$(MAKE) -C $(BASE_SOURCE) final THREADS=$(BASE_THREADS) BUILD=$(abspath $(BASE_BUILD)) 2>&1 | tee $(BASE_DIR)/base.log
	@def_md5=$$(md5sum < $(BASE_BUILD)/final/final.def | cut -d' ' -f1); \
	gds_md5=$$(md5sum < $(BASE_BUILD)/final/hodder_gtl.gds | cut -d' ' -f1); \
	echo "make: base final DEF $$def_md5, GDS $$gds_md5"; \
	test "$$def_md5" = "$(call base_field,final_def_md5)" || { echo "make: the base's final DEF does not match release 1.2's checksum"; exit 1; }; \
	test "$$gds_md5" = "$(call base_field,gds_md5)" || { echo "make: the base's GDS does not match release 1.2's checksum"; exit 1; }; \
	echo "$$def_md5 $$gds_md5" > $@

eco-base: $(BASE_BUILD)/checked.md5

# Resynthesize this tree's RTL, which the equivalence check compares with the patched netlist
$(ECO_BUILD)/synth/$(DESIGN_TOP).v: FORCE
	$(MAKE) synth BUILD=$(ECO_BUILD)

# Patch the base's final database, and stream the patched layout
ECO_FINAL := $(ECO_BUILD)/final
$(ECO_FINAL)/inputs.md5: $(BASE_BUILD)/checked.md5 FORCE
	@mkdir -p $(ECO_FINAL)
	@$(STAMP) $@ $(BASE_BUILD)/checked.md5 $(PATCH_SCRIPT) flow/setup.tcl $(SDC_FUNC) $(SDC_SHIFT) --settings "$(PNR_VERSION) $(KIT_VIEWS)"

$(ECO_FINAL)/final.odb $(ECO_FINAL)/final.def &: $(ECO_FINAL)/inputs.md5
	@echo "make: metal-only patch of release 1.2.1"
	@rm -f $(ECO_FINAL)/final.odb $(ECO_FINAL)/final.def
	@env $(LAYOUT_ENV) STAGE=patch BUILD_DIR=$(abspath $(ECO_FINAL)) INPUT_DB=$(abspath $(BASE_BUILD)/final/final.odb) \
	    $(PNR) $(PATCH_SCRIPT) 2>&1 | tee $(ECO_FINAL)/patch.log
	@test -s $(ECO_FINAL)/final.odb || { echo "make: $(PATCH_SCRIPT) wrote no final.odb"; exit 1; }

$(ECO_FINAL)/$(DESIGN_TOP).gds: $(ECO_FINAL)/final.def scripts/merge_gds.py
	@echo "make: GDS merge of the patched layout"
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $< --tech $(PLATFORM_DIR)/sg13g2.lyt \
	    --map $(PLATFORM_DIR)/sg13g2.map $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) \
	    $(addprefix --gds ,$(CELL_GDS) $(MACRO_GDS)) --top $(DESIGN_TOP) --out $@ 2>&1 | tee $(ECO_FINAL)/gds.log

# The base's placed DEF, which the spare check reads for the places of the spares
$(ECO_BUILD)/place/place.def: $(BASE_BUILD)/checked.md5
	@mkdir -p $(dir $@)
	cp $(BASE_BUILD)/place/place.def $@

eco-patch: $(ECO_FINAL)/final.odb $(ECO_FINAL)/$(DESIGN_TOP).gds $(ECO_BUILD)/place/place.def $(ECO_BUILD)/synth/$(DESIGN_TOP).v

# Sign-off of release 1.2.1, then the project's own checks of the patched layout, the used spares allowed, and the
# full-length run on its netlist
ECO_SIGNOFF_ARGS ?=
eco-signoff: eco-patch
	@echo "make: sign-off of release 1.2.1"
	signoff run $(ECO_CONFIG) --out $(ECO_BUILD)/signoff/full -j $(THREADS) -D build=$(ECO_BUILD) -D base=$(BASE_BUILD) \
	    $(ECO_SIGNOFF_ARGS)
	$(MAKE) final-checks FINAL_DIR=$(ECO_FINAL) PLACED_DEF=$(ECO_BUILD)/place/place.def CHECKS_DIR=$(ECO_BUILD)/checks \
	    POWER_BUILD=$(ECO_BUILD)/power SPARES_USED=1
	$(MAKE) sim-wrap NETLIST=$(ECO_FINAL)/$(DESIGN_TOP).v SIM_DIR=$(ECO_BUILD)/sim

# Hand-off views of the patched layout, checked against it and its sign-off run
# The hand-off reads the layout by its file names only, so its build folder can be the ECO's.
eco-handoff: eco-patch
	$(MAKE) handoff check-handoff BUILD=$(ECO_BUILD) SIGNOFF_RUN=$(ECO_BUILD)/signoff/full

# The masks that the patch changed: the patched GDS against the base's, layer by layer. It reads the two GDS files
# as they stand and names no flow target, so that a record is made of the run that built them.
eco-masks:
	@test -s $(BASE_BUILD)/final/$(DESIGN_TOP).gds || { echo "make: $(BASE_BUILD)/final/$(DESIGN_TOP).gds not found"; exit 1; }
	@test -s $(ECO_FINAL)/$(DESIGN_TOP).gds || { echo "make: $(ECO_FINAL)/$(DESIGN_TOP).gds not found"; exit 1; }
	@mkdir -p $(ECO_BUILD)/records
	$(KLAYOUT_PYTHON) scripts/gds_mask_diff.py $(BASE_BUILD)/final/$(DESIGN_TOP).gds $(ECO_FINAL)/$(DESIGN_TOP).gds \
	    --top $(DESIGN_TOP) --map $(PLATFORM_DIR)/sg13g2.map 2>&1 | tee $(ECO_BUILD)/records/masks.log; exit $${PIPESTATUS[0]}

.PHONY: eco-base eco-patch eco-signoff eco-handoff eco-masks
