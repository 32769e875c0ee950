# Base of the next metal-only ECO
#
# eco/base.txt records the final DEF and GDS checksums of the release run that a metal-only ECO patches, with the
# thread count that built them. A patch must land on that layout and on no other, so base-check stops on a mismatch
# and on a missing record. No target of make or CI applies a patch: eco/release_1_2_1 is the record of release
# 1.2.1, whose patches apply to the tree of commit 79c67d3, not to this one.
BASE_RECORD := eco/base.txt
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

base-check: $(BASE_CHECK)

.PHONY: base-check
