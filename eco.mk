# Metal-only ECOs on the base of release 1.2

# The base is release 1.2, which this tree's RTL and flow build with make final. Its final DEF and GDS must have the
# checksums recorded at release 1.2 (eco/base.txt) before any patch runs on them, so that a patch never lands on
# another layout. The check stops on a mismatch.
BASE_RECORD := eco/base.txt
base_field = $(shell awk '$$1 == "$(1)" {print $$2}' $(BASE_RECORD))
BASE_THREADS := $(call base_field,threads)
BASE_CHECK := $(BUILD)/final/base_check.txt

$(BASE_CHECK): $(FINAL_GDS) FORCE
	@test -n "$(call base_field,final_def_md5)" || { echo "make: $(BASE_RECORD) holds no final_def_md5"; exit 1; }
	@test -n "$(call base_field,gds_md5)" || { echo "make: $(BASE_RECORD) holds no gds_md5"; exit 1; }
	@def_md5=$$(md5sum < $(BUILD)/final/final.def | cut -d' ' -f1); \
	gds_md5=$$(md5sum < $(FINAL_GDS) | cut -d' ' -f1); \
	echo "make: base final DEF $$def_md5, GDS $$gds_md5, built with THREADS=$(THREADS)"; \
	if [ "$$def_md5" != "$(call base_field,final_def_md5)" ] || [ "$$gds_md5" != "$(call base_field,gds_md5)" ]; then \
	    echo "make: the base does not match release 1.2's checksums in $(BASE_RECORD)" \
	        "(final DEF $(call base_field,final_def_md5), GDS $(call base_field,gds_md5), built with THREADS=$(BASE_THREADS))"; \
	    rm -f $@; exit 1; \
	fi; \
	echo "$$def_md5 $$gds_md5" > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi; \
	echo "make: the base matches release 1.2"

base-check: $(BASE_CHECK)

# Release 1.2.1: its RTL, model, cases and benches as patches on a copy of this tree in the ECO's build folder, and
# its metal-only patch script on the base's final database
ECO_NAME := release_1_2_1
ECO_DIR := eco/$(ECO_NAME)
ECO_PATCHES := $(addprefix $(ECO_DIR)/,rtl.patch model.patch cases.patch bench.patch unit_bench.patch)
ECO_BUILD := $(BUILD)/$(ECO_NAME)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_CONFIG := signoff/hodder_gtl_1_2_1.toml
PATCH_SCRIPT := $(ECO_DIR)/patch.tcl
ECO_VARS = -D build=$(ECO_BUILD) -D base=$(BUILD)

# Make in the copy, with the ECO's build folder
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SOURCE) BUILD=$(abspath $(ECO_BUILD)) THREADS=$(THREADS)

# The copy's checks of the patched layout build in a folder of their own. With the ECO's build folder as BUILD, the
# patched layout's files would be the copy's own final stage, and the power check's prerequisite rebuilt the whole
# flow from the copy's RTL there.
ECO_CHECK_MAKE = $(MAKE) --no-print-directory -C $(ECO_SOURCE) BUILD=$(abspath $(ECO_BUILD))/checks THREADS=$(THREADS)

# Copy the tree, apply the patches with no fuzz, and keep the files whose content did not change
# patch fails on any hunk that does not apply exactly, so a patch that no longer fits the tree stops the build.
$(ECO_BUILD)/applied.txt: $(ECO_PATCHES) FORCE
	@echo "make: copy of the tree with the patches of $(ECO_DIR)"
	@rm -rf $(ECO_BUILD)/source.new && mkdir -p $(ECO_BUILD)/source.new
	@rsync -a --exclude=/.git --exclude=/build --exclude=/runs --exclude=/$(firstword $(subst /, ,$(BUILD))) \
	    ./ $(ECO_BUILD)/source.new/
	@for patch_file in $(ECO_PATCHES); do \
	    echo "make: applying $$patch_file"; \
	    patch -d $(ECO_BUILD)/source.new -p1 -F0 -N -s --no-backup-if-mismatch -r - -i "$(CURDIR)/$$patch_file" || \
	        { echo "make: $$patch_file does not apply to this tree"; exit 1; }; \
	done
	@mkdir -p $(ECO_SOURCE)
	@rsync -a -c --delete $(ECO_BUILD)/source.new/ $(ECO_SOURCE)/
	@rm -rf $(ECO_BUILD)/source.new
	@$(PYTHON) scripts/eco_design.py $(ECO_SOURCE) --out $(ECO_DESIGN)
	@$(STAMP) $@ $(ECO_PATCHES)

eco-source: $(ECO_BUILD)/applied.txt

# Synthesize the copy's RTL, which the equivalence check compares with the patched netlist
$(ECO_BUILD)/synth/$(DESIGN_TOP).v: $(ECO_BUILD)/applied.txt FORCE
	$(ECO_MAKE) synth

# Run the copy's bench, the register block's unit bench and the full-length wrap run, on its RTL
eco-sim: $(ECO_BUILD)/applied.txt
	$(ECO_MAKE) sim-all
	$(ECO_MAKE) sim-unit
	$(ECO_MAKE) sim-wrap

# Patch the base's final database, and stream the patched layout
ECO_FINAL := $(ECO_BUILD)/final
$(ECO_FINAL)/inputs.md5: $(BASE_CHECK) FORCE
	@mkdir -p $(ECO_FINAL)
	@$(STAMP) $@ $(BASE_CHECK) $(PATCH_SCRIPT) flow/setup.tcl $(PNR_HOOKS) $(SDC_FUNC) $(SDC_SHIFT) \
	    --settings "$(PNR_VERSION) $(KIT_VIEWS)"

$(ECO_FINAL)/final.odb $(ECO_FINAL)/final.def &: $(ECO_FINAL)/inputs.md5
	@echo "make: metal-only patch of $(ECO_NAME)"
	@rm -f $(ECO_FINAL)/final.odb $(ECO_FINAL)/final.def
	@env $(LAYOUT_ENV) STAGE=patch BUILD_DIR=$(abspath $(ECO_FINAL)) INPUT_DB=$(abspath $(BUILD)/final/final.odb) \
	    $(PNR) $(PATCH_SCRIPT) 2>&1 | tee $(ECO_FINAL)/patch.log
	@test -s $(ECO_FINAL)/final.odb || { echo "make: $(PATCH_SCRIPT) wrote no final.odb"; exit 1; }

$(ECO_FINAL)/$(DESIGN_TOP).gds: $(ECO_FINAL)/final.def scripts/merge_gds.py
	@echo "make: GDS merge of the patched layout"
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $< --tech $(PLATFORM_DIR)/sg13g2.lyt \
	    --map $(PLATFORM_DIR)/sg13g2.map $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) \
	    $(addprefix --gds ,$(CELL_GDS) $(MACRO_GDS)) --top $(DESIGN_TOP) --out $@ 2>&1 | tee $(ECO_FINAL)/gds.log

# The base's placed DEF, which the spare check reads for the places of the spares
$(ECO_BUILD)/place/place.def: $(BASE_CHECK)
	@mkdir -p $(dir $@)
	cp $(BUILD)/place/place.def $@

eco-patch: $(ECO_FINAL)/final.odb $(ECO_FINAL)/$(DESIGN_TOP).gds $(ECO_BUILD)/place/place.def \
    $(ECO_BUILD)/synth/$(DESIGN_TOP).v

# Sign-off of the patched layout, then the copy's own checks of it, the used spares allowed, its bench, unit bench
# and full-length run on the RTL, and the full-length run on the patched netlist
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
eco-signoff: eco-patch
	@echo "make: sign-off of $(ECO_NAME)"
	signoff run $(ECO_CONFIG) --out $(ECO_BUILD)/signoff/full -j $(THREADS) $(ECO_VARS) $(ECO_SIGNOFF_ARGS)
	$(ECO_CHECK_MAKE) final-checks FINAL_DIR=$(abspath $(ECO_FINAL)) PLACED_DEF=$(abspath $(ECO_BUILD)/place/place.def) \
	    SPARES_USED=1
	$(MAKE) eco-sim
	$(ECO_CHECK_MAKE) sim-wrap NETLIST=$(abspath $(ECO_FINAL)/$(DESIGN_TOP).v)

# Hand-off views of the patched layout, checked against it and its sign-off run
# The hand-off reads the layout by its file names only, so its build folder can be the ECO's.
eco-handoff: eco-patch
	$(MAKE) handoff check-handoff BUILD=$(ECO_BUILD) SIGNOFF_RUN=$(ECO_BUILD)/signoff/full

# The masks that the patch changed: the patched GDS against the base's, layer by layer. It reads the two GDS files
# as they stand and names no flow target, so that a record is made of the run that built them.
eco-masks:
	@test -s $(FINAL_GDS) || { echo "make: $(FINAL_GDS) not found"; exit 1; }
	@test -s $(ECO_FINAL)/$(DESIGN_TOP).gds || { echo "make: $(ECO_FINAL)/$(DESIGN_TOP).gds not found"; exit 1; }
	@mkdir -p $(ECO_BUILD)/records
	$(KLAYOUT_PYTHON) scripts/gds_mask_diff.py $(FINAL_GDS) $(ECO_FINAL)/$(DESIGN_TOP).gds \
	    --top $(DESIGN_TOP) --map $(PLATFORM_DIR)/sg13g2.map 2>&1 | tee $(ECO_BUILD)/records/masks.log; exit $${PIPESTATUS[0]}

.PHONY: base-check eco-source eco-sim eco-patch eco-signoff eco-handoff eco-masks
