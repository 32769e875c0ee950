# Release layouts: a metal-only patch on each part's base
#
# With LAYOUT=release, the default, $(BUILD)/final holds the part's release layout: release 1.3.1 (PART=u16) or
# 2.0.1 (PART=u20). Its base is the final layout of release 1.3 or 2.0, which a copy of this tree with the APB slave
# as it was before its mend (eco/apb_answer/rtl.patch, taken back) builds into $(BUILD)/base with LAYOUT=flow. The base
# must have the checksums of the part's base record (eco/base.txt, eco/base_u20.txt; parts.mk), with the thread count
# that built them, before eco/apb_answer/patch.tcl changes its metal and via layers. With LAYOUT=flow, this tree's own
# flow builds every stage from its RTL into $(BUILD), up to $(BUILD)/final. make base-check checks the base of both
# parts, or of the one that PART names on the command line; it stops on a mismatch and on a missing record.
ECO_DIR := eco/apb_answer
ECO_RTL_PATCH := $(ECO_DIR)/rtl.patch
PATCH_SCRIPT := $(ECO_DIR)/patch.tcl
BASE_SOURCE := $(BUILD)/base_source
BASE_BUILD := $(BUILD)/base
BASE_RECORD ?= $(PART_BASE_RECORD)
base_field = $(shell test -f $(BASE_RECORD) && awk '$$1 == "$(1)" {print $$2}' $(BASE_RECORD))
BASE_THREADS = $(call base_field,threads)

ifeq ($(LAYOUT),release)
BASE_FINAL := $(BASE_BUILD)/final
BASE_PLACE := $(BASE_BUILD)/place
else
BASE_FINAL := $(BUILD)/final
BASE_PLACE := $(BUILD)/place
endif
BASE_GDS := $(BASE_FINAL)/$(DESIGN_TOP).gds
BASE_CHECK := $(BASE_FINAL)/base_check.txt

ifeq ($(LAYOUT),release)
# Copy the tree, take the mend back with no fuzz, and keep the files whose content did not change, so that the copy's
# stages are redone only where their inputs changed. patch fails on any hunk that does not apply exactly.
$(BASE_SOURCE)/applied.txt: $(ECO_RTL_PATCH) FORCE
	@echo "make: copy of the tree with $(ECO_RTL_PATCH) taken back, for the base of part $(PART)"
	@rm -rf $(BASE_SOURCE).new && mkdir -p $(BASE_SOURCE).new
	@rsync -a --exclude=/.git --exclude=/build --exclude=/runs --exclude=/$(firstword $(subst /, ,$(BUILD))) \
	    ./ $(BASE_SOURCE).new/
	@patch -d $(BASE_SOURCE).new -p1 -R -F0 -s --no-backup-if-mismatch -r - -i "$(CURDIR)/$(ECO_RTL_PATCH)" || \
	    { echo "make: $(ECO_RTL_PATCH) does not come off this tree"; exit 1; }
	@mkdir -p $(BASE_SOURCE)
	@rsync -a -c --delete --exclude=/applied.txt $(BASE_SOURCE).new/ $(BASE_SOURCE)/
	@rm -rf $(BASE_SOURCE).new
	@$(STAMP) $@ $(ECO_RTL_PATCH)

base-source: $(BASE_SOURCE)/applied.txt

# The base's whole flow in the copy, whose make decides by content what to redo
$(BASE_FINAL)/final.def $(BASE_FINAL)/final.odb $(BASE_GDS) &: $(BASE_SOURCE)/applied.txt FORCE
	@echo "make: base of part $(PART) in $(BASE_BUILD)"
	$(MAKE) --no-print-directory -C $(BASE_SOURCE) final LAYOUT=flow PART=$(PART) BUILD=$(abspath $(BASE_BUILD)) \
	    THREADS=$(THREADS)

base: $(BASE_GDS)
endif

$(BASE_CHECK): $(BASE_GDS) FORCE
	@test -f $(BASE_RECORD) || { echo "make: $(BASE_RECORD) not found: no base is recorded"; exit 1; }
	@test -n "$(call base_field,final_def_md5)" || { echo "make: $(BASE_RECORD) holds no final_def_md5"; exit 1; }
	@test -n "$(call base_field,gds_md5)" || { echo "make: $(BASE_RECORD) holds no gds_md5"; exit 1; }
	@def_md5=$$(md5sum < $(BASE_FINAL)/final.def | cut -d' ' -f1); \
	gds_md5=$$(md5sum < $(BASE_GDS) | cut -d' ' -f1); \
	echo "make: base final DEF $$def_md5, GDS $$gds_md5, built with THREADS=$(THREADS)"; \
	if [ "$$def_md5" != "$(call base_field,final_def_md5)" ] || [ "$$gds_md5" != "$(call base_field,gds_md5)" ]; then \
	    echo "make: the layout does not match the base in $(BASE_RECORD)" \
	        "(final DEF $(call base_field,final_def_md5), GDS $(call base_field,gds_md5), built with THREADS=$(BASE_THREADS))"; \
	    rm -f $@; exit 1; \
	fi; \
	echo "$$def_md5 $$gds_md5" > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi; \
	echo "make: the layout matches the base in $(BASE_RECORD)"

base-check:
	@status=0; $(foreach part,$(SIGNOFF_PARTS),{ $(MAKE) --no-print-directory base-check-part PART=$(part) \
	    $(call part_build,$(part)) || { status=1; echo "make: base check of part $(part) failed"; }; };) exit $$status

base-check-part: $(BASE_CHECK)

# The base check must stop on a checksum that differs from the layout's: base-check-proof runs it against a copy of
# the part's record with one digit of the final DEF's checksum changed, and passes only where it fails on the mismatch
BASE_PROOF_RECORD = $(BASE_FINAL)/base_proof.txt
base-check-proof: $(BASE_GDS)
	@test -f $(BASE_RECORD) || { echo "make: $(BASE_RECORD) not found: no base is recorded"; exit 1; }
	@awk '$$1 == "final_def_md5" { $$2 = (substr($$2, 1, 1) == "0" ? "1" : "0") substr($$2, 2) } { print }' \
	    $(BASE_RECORD) > $(BASE_PROOF_RECORD)
	@if $(MAKE) --no-print-directory base-check-part BASE_RECORD=$(BASE_PROOF_RECORD) > $(BASE_PROOF_RECORD).log 2>&1; then \
	    cat $(BASE_PROOF_RECORD).log; echo "make: FAILED: the base check passed on a wrong checksum"; exit 1; fi
	@grep -q "does not match the base" $(BASE_PROOF_RECORD).log || \
	    { cat $(BASE_PROOF_RECORD).log; echo "make: FAILED: the base check stopped, but not on the mismatch"; exit 1; }
	@grep "does not match the base" $(BASE_PROOF_RECORD).log
	@echo "make: the base check stops on a wrong checksum of part $(PART)"

ifeq ($(LAYOUT),release)
# The metal-only patch of the checked base, into $(BUILD)/final, redone when the content of the base, the script,
# the constraints or the tools changes
PATCH_DIR := $(BUILD)/final
$(PATCH_DIR)/inputs.md5: $(BASE_CHECK) FORCE
	@mkdir -p $(PATCH_DIR)
	@$(STAMP) $@ $(BASE_CHECK) $(PATCH_SCRIPT) flow/setup.tcl $(PNR_HOOKS) $(SDC_FUNC) $(SDC_SHIFT) \
	    --settings "$(PNR_VERSION) $(KIT_VIEWS) part $(PART)"

$(PATCH_DIR)/final.odb $(PATCH_DIR)/final.def &: $(PATCH_DIR)/inputs.md5
	@echo "make: metal-only patch of part $(PART) on its base"
	@rm -f $(PATCH_DIR)/final.odb $(PATCH_DIR)/final.def
	@env $(LAYOUT_ENV) STAGE=patch ECO_PART=$(PART) BUILD_DIR=$(abspath $(PATCH_DIR)) \
	    INPUT_DB=$(abspath $(BASE_FINAL)/final.odb) $(PNR) $(PATCH_SCRIPT) 2>&1 | tee $(PATCH_DIR)/patch.log
	@test -s $(PATCH_DIR)/final.odb || { echo "make: $(PATCH_SCRIPT) wrote no final.odb"; exit 1; }
	@test -s $(PATCH_DIR)/final.def || { echo "make: $(PATCH_SCRIPT) wrote no final.def"; exit 1; }

$(PATCH_DIR)/$(DESIGN_TOP).v: $(PATCH_DIR)/final.odb scripts/write_netlist.tcl
	@echo "make: netlist of the patched layout"
	@env INPUT_DB=$(abspath $<) OUTPUT_NETLIST=$(abspath $@) $(PNR) scripts/write_netlist.tcl 2>&1 | tee $(PATCH_DIR)/netlist.log

final: $(PATCH_DIR)/$(DESIGN_TOP).v

# The masks that the patch changed: the release layout's GDS against its base's, layer by layer
patch-masks: $(FINAL_GDS) $(BASE_CHECK)
	@mkdir -p $(BUILD)/records
	$(KLAYOUT_PYTHON) scripts/gds_mask_diff.py $(BASE_GDS) $(FINAL_GDS) --top $(DESIGN_TOP) \
	    --map $(PLATFORM_DIR)/sg13g2.map 2>&1 | tee $(BUILD)/records/masks.log; exit $${PIPESTATUS[0]}
endif

.PHONY: base base-source base-check base-check-part base-check-proof patch-masks
