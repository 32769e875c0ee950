# Global placement

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports

# Placement settings
# Placement is timing-driven. The kit's own flow turns that off with scan, because of its scan commands, which
# this flow doesn't use. With the swap and stitch here it runs clean, and on the first full netlist it took
# the worst slack at the slow corner from -3.6 ns to -1.1 ns and the total from -25 ns to -2.3 ns.
# The target density is 0.85. The logic gathers round the notch's corner whatever the target, and a denser
# placement keeps its wires short: in trials on one netlist and floorplan, 0.80 used 4.5% less wire than 0.65 and
# overflowed on 25% fewer tracks, while 0.90 overflowed on 43% more than 0.80 (runs/route_congestion.rst).
set placement_density [expr {[info exists ::env(PLACE_DENSITY)] && $::env(PLACE_DENSITY) ne "" ? $::env(PLACE_DENSITY) : 0.85}]

# Give each tied input its own tie cell, so that no tie net runs far: flops without a reset have their reset pin
# tied high, and shared tie cells drove up to 1.7 ns of transition into them at the slow corner. The separation
# keeps repair from merging the ties again.
repair_tie_fanout -separation 1.0 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 1.0 sg13g2_tielo/L_LO

# Spread the cells for timing, wire length and routing room
global_placement -timing_driven -routability_driven -density $placement_density
puts "place: first global placement done"

# Link the scan flops into chains by where they now stand, then place again from there
source [file join [file dirname [info script]] scan_stitch.tcl]
global_placement -incremental -timing_driven -routability_driven -density $placement_density
puts "place: incremental global placement done"

# Repair slew, load and fanout to the constraints' transition limit, the static nets included, which builds the
# buffer trees of scan_en, test_mode and the resets
free_static_ports
estimate_parasitics -placement
repair_design
hold_static_ports

# Join the new buffers to the supplies, then make the placement legal
global_connect
detailed_placement
puts "place: repair and legalization done"

# Collect each check's verdict
set failures {}
proc verdict {name passed detail} {
    global failures
    if {$passed} {
        puts "place: check $name passed $detail"
    } else {
        puts "place: check $name FAILED $detail"
        lappend failures $name
    }
}

# Check that every constraint matched something when the constraints were read
set sdc_warnings [regexp -all -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $sdc_messages]
verdict constraints_matched [expr {$sdc_warnings == 0}] "($sdc_warnings warnings while reading $::env(SDC_FUNC))"

# Check that every endpoint and port is constrained and every register clocked
with_output_to_variable setup_report {
    check_setup -verbose
}
set setup_report_file [file join $reports check_setup.txt]
set channel [open $setup_report_file w]
puts -nonewline $channel $setup_report
close $channel
set setup_warnings [regexp -all -line -nocase {^\s*(\[WARNING [A-Z]+-[0-9]+\]|warning)} $setup_report]
verdict constrained [expr {$setup_warnings == 0}] "($setup_warnings warnings, $setup_report_file)"

# Check that the cells are legally placed
set placement_ok [expr {![catch {check_placement -verbose -report_file_name [file join $reports check_placement.txt]}]}]
verdict placement $placement_ok "([file join $reports check_placement.txt])"

# Find the notch's inner corner, the one vertex of the die inside its bounding box
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set notch_x $x
        set notch_y $y
    }
}

# Check that each macro is fixed, unrotated, on the manufacturing grid, inside the L and clear of the others
set grid_step [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set macro_faults {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend macro_faults "$name is not fixed"
    }
    if {[lsearch -exact {R0 MX MY R180} [$inst getOrient]] < 0} {
        lappend macro_faults "$name is turned [$inst getOrient]"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid_step != 0 || $y % $grid_step != 0} {
        lappend macro_faults "$name is off the manufacturing grid"
    }
    set in_bbox [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    set in_notch [expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y}]
    if {!$in_bbox || $in_notch} {
        lappend macro_faults "$name is outside the die's L"
    }
    foreach other $macro_boxes {
        lassign $other other_name ox0 oy0 ox1 oy1
        if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
            lappend macro_faults "$name overlaps $other_name"
        }
    }
    lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach fault $macro_faults {
    puts "place: $fault"
}
verdict macros [expr {[llength $macro_faults] == 0}] "([llength $macro_boxes] macros)"

# Check that every supply pin is on its rail and that each rail is one connected grid
set unconnected_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected_supply
        }
    }
}
set grid_ok [expr {![catch {check_power_grid -net VDD}] && ![catch {check_power_grid -net VSS}]}]
verdict supplies [expr {$unconnected_supply == 0 && $grid_ok}] "($unconnected_supply supply pins without a net)"

# Report timing at the slow corner with the constraints' 5% derates
estimate_parasitics -placement
set timing_file [file join $reports place_timing.txt]
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} \
    -format full_clock_expanded > $timing_file
report_checks -path_delay max -scenes slow -group_path_count 50 -sort_by_slack -format end >> $timing_file
foreach cluster {u_cluster0 u_cluster1} {
    set operand_pins [get_pins -quiet "${cluster}*operand*/D"]
    if {[llength $operand_pins] > 0} {
        set channel [open $timing_file a]
        puts $channel "\nOperand select into $cluster"
        close $channel
        report_checks -path_delay max -scenes slow -to $operand_pins -fields {slew capacitance fanout} >> $timing_file
    }
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area
puts "place: timing in $timing_file"

# Write the placed design, as a database for the next stage and as DEF for the picture and the floorplan check
write_db [file join $::env(BUILD_DIR) place.odb]
write_def [file join $::env(BUILD_DIR) place.def]

# Estimate congestion by a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file [file join $reports place_congestion.rpt]
puts "place: congestion in [file join $reports place_congestion.rpt]"

# Fail the stage on any missed check
if {[llength $failures] > 0} {
    error "place: checks failed: $failures"
}
puts "place: all checks passed"
