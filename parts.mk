# Parts that the tree builds, each from its own design description, build folder, sign-off configuration and
# settings of the flow
#   PART=u16 (the default): release 1.3.1, 16 condition units, design.json, build/, signoff/hodder_gtl_160.toml;
#     the flow's scripts hold its settings, and its base, release 1.3's layout, keeps its checksums (make base-check)
#   PART=u20: the 20-unit derivative, release 2.0.1 on the base of release 2.0, designs/hodder_gtl_u20.json (which defines the unit count
#     that the top's parameter default takes), build/u20/, signoff/hodder_gtl_u20.toml, and flow/u20/ for its
#     floorplan, pins, grid, spare plan and settings
PART ?= u16

ifeq ($(PART),u16)
DESIGN_JSON := design.json
PART_UNITS := 16
PART_BUILD := build
PART_SIGNOFF_CONFIG := signoff/hodder_gtl_160.toml
FLOW_PART :=
PART_SPARE_PLAN := flow/spare_plan.txt
PART_BASE_RECORD := eco/base.txt
else ifeq ($(PART),u20)
DESIGN_JSON := designs/hodder_gtl_u20.json
PART_UNITS := 20
PART_BUILD := build/u20
PART_SIGNOFF_CONFIG := signoff/hodder_gtl_u20.toml
FLOW_PART := flow/u20/settings.tcl
PART_SPARE_PLAN := flow/u20/spare_plan.txt
PART_BASE_RECORD := eco/base_u20.txt
else
$(error PART is u16 (release 1.3) or u20 (the 20-unit derivative), not $(PART))
endif
export DESIGN_JSON

# The defines that the part's description gives, and the unit count that every own check of the part expects the
# bench or the design to report. The count is the part's own, not read from the description, so that a check given
# another part's description (DESIGN_JSON on the command line) fails on the design's report.
DESIGN_DEFINES := $(shell $(PYTHON) scripts/design_json.py defines)
DESIGN_UNITS := $(PART_UNITS)
