# Final layout

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports

# Check that the routed design is complete
check_placement -verbose -report_file_name [file join $reports check_placement.txt]
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "final: $unrouted nets have no wires"
}

# Count the cells without fill and the SRAMs
set cell_count 0
set cell_area 0.0
set fill_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master isFiller]} {
        incr fill_count
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "final: %d cells of %.0f um2, and %d fill cells" $cell_count $cell_area $fill_count]

# Write the final database, its DEF for sign-off and the GDS merge, and its netlist
write_db [file join $::env(BUILD_DIR) final.odb]
write_def [file join $::env(BUILD_DIR) final.def]
write_verilog [file join $::env(BUILD_DIR) $design_top.v]
puts "final: written to $::env(BUILD_DIR)"

# Report timing on the extracted routes at both corners
extract_corner_parasitics $reports final
set timing_file [file join $reports final_timing.txt]
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format end > $timing_file
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format end >> $timing_file
report_checks -path_delay min -scenes slow -group_path_count 20 -sort_by_slack -format end >> $timing_file
report_clock_skew >> $timing_file
foreach scene_name {slow fast} {
    set scene [sta::find_scene $scene_name]
    foreach check {max min} {
        set kind [expr {$check eq "max" ? "setup" : "hold"}]
        puts [format "final: %s at %s, worst %.3f ns, total %.3f ns" $kind $scene_name \
            [expr {[sta::worst_slack_scene $scene $check] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e9}]]
    }
}
puts "final: timing in $timing_file"
