# Synthesis script

# Take the run's settings from make
set top $::env(DESIGN_TOP)
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
puts "synthesis: $top into $out with $::env(THREADS) threads"

# Pin the thread count
set_thread_count $::env(THREADS)

# Read the slow corner, cells first because they set the units, macros last
read_liberty $::env(CELL_LIB_SLOW)
foreach macro_lib $::env(MACRO_LIBS_SLOW) {
    read_liberty $macro_lib
}

# Read the technology and the cell outlines, so that wires come from the layers and not from a wire-load model
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}

# Bar latches, which nothing in the design asks for and scan can't reach.
set_dont_use {sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}
# Bar delay cells, which belong to hold repair after the clock tree.
set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# Bar three-state drivers and the bus keeper, since every net has one driver.
set_dont_use {sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8 sg13g2_sighold}
# Bar scan flops, because the layout swaps plain flops for them after the floorplan.
set_dont_use {sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
# Bar the clock gate without a test enable, because every gate must open under scan enable.
set_dont_use {sg13g2_lgcp_1}

# Keep every register of the source under its own name, as the sign-off comparison with the RTL pairs them.
set_register_policy keep
set_keep_registers
# Store each register's own value, never its complement.
set_design_rules -same_polarity

# Name the reset ports
set_reset_inputs $::env(RESET_PORTS)

# Read the sources, with the defines of the part's design description and any parameter that make overrides
set parameters {}
if {[info exists ::env(DESIGN_DEFINES)]} {
    foreach setting $::env(DESIGN_DEFINES) {
        lappend parameters -define $setting
    }
}
foreach setting $::env(DESIGN_PARAMETERS) {
    lappend parameters -parameter $setting
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)
link_design $top

# Keep instantiated clock gates, also one whose enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"]
puts "synthesis: [llength $clock_gates] instantiated clock gates kept"
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

# Read the functional constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FUNC)

# Lengthen paths by 5% beyond the constraints' derate, because synthesis spends all slack on area and layout adds wire.
set_layout_estimate -figures {derate 0.05}

# Build at high effort, and keep the inner stages for the equivalence check
synthesize -effort high -stages $out/stages

# Write the netlist
write_netlist $out/$top.v
write_register_record $reports/registers.tsv

# Report size and timing
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_design_area > $reports/area.txt
write_cell_counts -netlist $out/$top.v -top $top $reports/counts.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 -format end > $reports/endpoints.txt
report_checks -path_count 5 > $reports/paths.txt
report_check_types -violators > $reports/electrical.txt
report_self_check > $reports/self_check.txt
puts "synthesis: netlist $out/$top.v, reports in $reports"
