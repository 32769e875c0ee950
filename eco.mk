# Base of the next metal-only ECO
#
# Each part's base record (eco/base.txt for release 1.3, eco/base_u20.txt for the derivative; parts.mk) holds the
# final DEF and GDS checksums of the release run that a metal-only ECO of that part patches, with the thread count
# that built them. A patch must land on that layout and on no other, so base-check stops on a mismatch and on a
# missing record. make base-check checks both parts, or the one that PART names on the command line. No target of
# make or CI applies a patch: eco/release_1_2_1 is the record of release 1.2.1, whose patches apply to the tree of
# commit 79c67d3, not to this one.
BASE_RECORD ?= $(PART_BASE_RECORD)
base_field = $(shell test -f $(BASE_RECORD) && awk '$$1 == "$(1)" {print $$2}' $(BASE_RECORD))
BASE_THREADS = $(call base_field,threads)
BASE_CHECK := $(BUILD)/final/base_check.txt

$(BASE_CHECK): $(FINAL_GDS) FORCE
	@test -f $(BASE_RECORD) || { echo "make: $(BASE_RECORD) not found: no base is recorded"; exit 1; }
	@test -n "$(call base_field,final_def_md5)" || { echo "make: $(BASE_RECORD) holds no final_def_md5"; exit 1; }
	@test -n "$(call base_field,gds_md5)" || { echo "make: $(BASE_RECORD) holds no gds_md5"; exit 1; }
	@def_md5=$$(md5sum < $(BUILD)/final/final.def | cut -d' ' -f1); \
	gds_md5=$$(md5sum < $(FINAL_GDS) | cut -d' ' -f1); \
	echo "make: final DEF $$def_md5, GDS $$gds_md5, built with THREADS=$(THREADS)"; \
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
BASE_PROOF_RECORD = $(BUILD)/final/base_proof.txt
base-check-proof: $(FINAL_GDS)
	@test -f $(BASE_RECORD) || { echo "make: $(BASE_RECORD) not found: no base is recorded"; exit 1; }
	@awk '$$1 == "final_def_md5" { $$2 = (substr($$2, 1, 1) == "0" ? "1" : "0") substr($$2, 2) } { print }' \
	    $(BASE_RECORD) > $(BASE_PROOF_RECORD)
	@if $(MAKE) --no-print-directory base-check-part BASE_RECORD=$(BASE_PROOF_RECORD) > $(BASE_PROOF_RECORD).log 2>&1; then \
	    cat $(BASE_PROOF_RECORD).log; echo "make: FAILED: the base check passed on a wrong checksum"; exit 1; fi
	@grep -q "does not match the base" $(BASE_PROOF_RECORD).log || \
	    { cat $(BASE_PROOF_RECORD).log; echo "make: FAILED: the base check stopped, but not on the mismatch"; exit 1; }
	@grep "does not match the base" $(BASE_PROOF_RECORD).log
	@echo "make: the base check stops on a wrong checksum of part $(PART)"

.PHONY: base-check base-check-part base-check-proof
