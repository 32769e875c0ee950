# Routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports

# Routing settings
# Global routing keeps back the kit's usual share of each layer's tracks for detailed routing and for later ECOs:
# 0.65 of Metal2, whose tracks also reach the cells' pins, 0.5 of Metal3 and 0.15 above. Detailed routing starts
# when no gcell edge wants more tracks than it has. Edges over the kept-back share but with free tracks, which
# the global router reports apart, are allowed up to a bound of 6,000 tracks, under a third of a percent of the tracks
# that global routing may use. With this floorplan and placement they came to 1,591 to 2,987 tracks as the
# netlist and the tree changed, at the corner-side mouths of the east arm's unit channels, where the channels'
# SRAM pins and the operand buses meet, and in the densest logic by the notch's corner; the floorplan of run
# signoff-3 gave 7,251 (runs/route_congestion.rst). At 6.25 ns the placement varies more with each netlist and tree
# change: 3,691 to 5,854 tracks at density 0.75 and 0.80, every edge with free tracks, and a route at 4,655 ended
# detailed routing with no violation in one pass, 20 s on 8 threads (release 1.3 trial B6, runs/release_1_3.rst).
# The bound is 6,000, which still stops a floorplan like that of run signoff-3.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
if {[info exists ::env(GRT_ADJUSTMENTS)] && $::env(GRT_ADJUSTMENTS) ne ""} {
    set layer_adjustments $::env(GRT_ADJUSTMENTS)
}
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
puts "route: global routing layer adjustments $layer_adjustments"
set kept_back_overflow_bound 6000

# Diodes and fill
set diode_cell sg13g2_antennanp
set antenna_margin 20
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Timing that global routing must reach before detailed routing
# Nets that global routing leads round the SRAMs come out longer than placement foresaw, so slew, load and setup
# are repaired on the global routes. A miss beyond the floor after that means that the layout is not converging.
set route_setup_floor -0.2
set route_hold_margin 0.03
set route_hold_floor -0.02

# Slew and load margins of the repair on global routes
# Sign-off extracts the slow corner with the kit's maximum wire values, about 11% over the nominal ones that the
# flow uses, so 15% of each limit is kept in hand.
set slew_margin 15
set cap_margin 15

# Print the worst slack and total negative slack at each corner
proc report_corner_slack {stage} {
    foreach scene_name {slow fast} {
        set scene [sta::find_scene $scene_name]
        foreach check {max min} {
            set kind [expr {$check eq "max" ? "setup" : "hold"}]
            puts [format "%s: %s at %s, worst %.3f ns, total %.3f ns" $stage $kind $scene_name \
                [expr {[sta::worst_slack_scene $scene $check] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e9}]]
        }
    }
}

# Worst slack of one check at one corner, in ns
proc worst_slack {scene_name check} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $scene_name] $check] * 1e9}]
}

# Route globally and judge the overflow that the global router reports
# It reports the gcell edges over the capacity left after the kept-back share, and whether all of them still have
# free tracks; the tool layer's hook reads that verdict. An edge short of tracks, a report that can't be read, or
# more overflow than the bound stops the stage.
proc route_globally {label args} {
    global kept_back_overflow_bound
    with_output_to_variable text {
        global_route {*}$args
    }
    puts -nonewline $text
    if {[catch {hook_global_route_overflow $text} overflow]} {
        error "route: $label: $overflow, so detailed routing is not started"
    }
    if {[llength $overflow] == 0} {
        puts "route: $label: no gcell edge over its capacity"
        return 0
    }
    lassign $overflow edges tracks
    if {$tracks > $kept_back_overflow_bound} {
        error "route: $label: $tracks tracks over the kept-back share on $edges gcell edges, above the bound of $kept_back_overflow_bound"
    }
    puts "route: $label: $tracks tracks over the kept-back share on $edges gcell edges, all with free tracks"
    return $tracks
}

set congestion_file [file join $reports congestion.rpt]
file delete -force $congestion_file
route_globally "global routing" -allow_congestion -verbose -congestion_report_file $congestion_file
write_def [file join $reports global_route.def]
if {[file exists $congestion_file]} {
    exec python3 [file join [file dirname [info script]] .. scripts congestion_map.py] $congestion_file \
        --def [file join $reports global_route.def] {*}[concat {*}[lmap lef $::env(MACRO_LEFS) {list --lef $lef}]] \
        --png [file join $reports congestion.png] > [file join $reports congestion_summary.txt]
}

# Judge timing on the global routes
estimate_parasitics -global_routing
report_corner_slack "route global"

# Repair slew, load and fanout, then setup and hold, on the global routes, and route the new cells' nets
global_route -start_incremental
set cells_before_repair [llength [$block getInsts]]
free_static_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
hold_static_ports
repair_timing -setup -setup_margin 0.0
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $route_hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
global_connect
detailed_placement
route_globally "global routing after repair" -end_incremental
estimate_parasitics -global_routing
puts "route: repair on global routes added [expr {$cells_before_hold - $cells_before_repair}] cells for setup, slew and load, $hold_buffers for hold"
report_corner_slack "route global after repair"
if {[worst_slack slow max] < $route_setup_floor} {
    error [format "route: setup at slow still misses by %.3f ns on global routes after repair" [worst_slack slow max]]
}
foreach scene_name {slow fast} {
    if {[worst_slack $scene_name min] < $route_hold_floor} {
        error [format "route: hold at %s still misses by %.3f ns after repair" $scene_name [worst_slack $scene_name min]]
    }
}

# Repair antennas with diodes on the global routes
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement -verbose -report_file_name [file join $reports check_placement.txt]

# Route in detail
set drc_file [file join $reports route_drc.rpt]
detailed_route -output_drc $drc_file -verbose 1
set channel [open $drc_file]
set drc_count [llength [regexp -all -inline -line {^\s*violation type:} [read $channel]]]
close $channel
puts "route: detailed routing left $drc_count violations ($drc_file)"

# Fill the rows with plain fill cells, then join them to the supplies
# Decap cells are left out, because they break the kit's Metal1 spacing rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name [file join $reports check_placement_filled.txt]

# Check antennas on the detailed routes
set antenna_count [check_antennas -report_file [file join $reports antennas.txt]]
puts "route: $antenna_count antenna violations"

# Write the routed design before extraction, which drops the router's patches
write_db [file join $::env(BUILD_DIR) route.odb]
write_def [file join $::env(BUILD_DIR) route.def]
puts "route: written to $::env(BUILD_DIR)"

# Report timing on the extracted routes
extract_corner_parasitics $reports route
report_corner_slack "route extracted"
set timing_file [file join $reports route_timing.txt]
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
    -format full_clock_expanded > $timing_file
report_checks -path_delay max -scenes slow -group_path_count 50 -sort_by_slack -format end >> $timing_file
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -format full_clock_expanded >> $timing_file
report_checks -path_delay min -scenes fast -group_path_count 50 -sort_by_slack -format end >> $timing_file
report_checks -path_delay min -scenes slow -group_path_count 20 -sort_by_slack -format end >> $timing_file
report_clock_skew >> $timing_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_file
report_design_area
puts "route: timing in $timing_file"

# Fail the stage on violations left by the router
if {$drc_count > 0 || $antenna_count > 0} {
    error "route: $drc_count routing and $antenna_count antenna violations left ($drc_file)"
}
