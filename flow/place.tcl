# Global placement

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports

# Placement settings
# Placement is timing-driven. The kit's own flow turns that off with scan, because of its scan commands, which
# this flow doesn't use. With the swap and stitch here it runs clean, and on the first full netlist it took
# the worst slack at the slow corner from -3.6 ns to -1.1 ns and the total from -25 ns to -2.3 ns.
# The logic gathers round the notch's corner whatever the target, and a denser
# placement keeps its wires short: in trials on one netlist and floorplan, 0.80 used 4.5% less wire than 0.65 and
# overflowed on 25% fewer tracks, while 0.90 overflowed on 43% more than 0.80 (runs/route_congestion.rst).
# At 6.25 ns the timing-driven placement gathers the logic more tightly at the SRAMs' pin faces and the west arm's
# edge. With the release 1.3 clock tree, the routing stage's global route went over the kept-back share on 15,018
# tracks at 0.85, 5,854 at 0.80 and 3,784 at 0.75, the only one under the stage's bound of 4,000, with the same
# slack after repair and a mean register latency of 2.04 ns against 1.90 and 1.92 ns (release 1.3 trials D85, D80
# and D75, runs/release_1_3.rst). The target is 0.75.
set placement_density [expr {[info exists ::env(PLACE_DENSITY)] && $::env(PLACE_DENSITY) ne "" ? $::env(PLACE_DENSITY) : 0.75}]

# Place a tie cell beside each tied input first, one for each, so that the placer puts the ties where their inputs
# are; flops without a reset have their reset pin tied high. The separation keeps repair from merging the ties
# again by rules of its own: the ties are shared below, after placement, under explicit bounds.
repair_tie_fanout -separation 1.0 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 1.0 sg13g2_tielo/L_LO

# Placement buffering
# Timing-driven placement weights nets by slack, and it also buffers and sizes the netlist on its own and keeps that:
# in run signoff-4 this left 7,097 buffers, most on nets that no limit or path needed (runs/release_1_1.rst). The
# placement keeps the room that they took, which spreads the logic at the channel mouths: placed without them (trial
# T1), the logic gathered at the west arm's channel mouths and global routing went over the kept-back share by
# 7,613 tracks, against 2,919 with this flow (trial F3).
# Their buffers are taken out once the cells stand, and repair then buffers for the transition, load and fanout
# limits; setup repair after the clock tree buffers the paths that need it.
# Spread the cells for timing, wire length and routing room
global_placement -timing_driven -routability_driven -density $placement_density
puts "place: first global placement done"

# Link the scan flops into chains by where they now stand, then place again from there
source [file join [file dirname [info script]] scan_stitch.tcl]
global_placement -incremental -timing_driven -routability_driven -density $placement_density
puts "place: incremental global placement done"

# Take out the placement's own buffers, by name, as the placer names them
set placement_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^(rebuffer|split)\d+$} [$inst getName]]} {
        lappend placement_buffers [$inst getName]
    }
}
if {[llength $placement_buffers] > 0} {
    remove_buffers {*}$placement_buffers
}
puts "place: [llength $placement_buffers] buffers of the placement taken out"

# The placement also buffers with pairs of inverters, which buffer removal leaves. Each tree of them is undone from
# its root net: the inputs behind an even number of its inverters join the root net again, and those behind an odd
# number share one new inverter at their centre. Repair below then buffers for the limits.
set placement_inverters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(rebuffer|split)\d+$} [$inst getName]]} {
        dict set placement_inverters [$inst getName] $inst
    }
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}
proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}
# Collect a tree's inverters and its inputs with their parity; a port on the tree leaves the tree as it is
proc inverter_tree {net parity} {
    global placement_inverters
    set cells {}
    set leaves {}
    if {[llength [$net getBTerms]] > 0} {
        return -code error "port"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $placement_inverters [$inst getName]]} {
            set next [output_net $inst]
            lappend cells $inst
            if {$next ne "NULL"} {
                lassign [inverter_tree $next [expr {1 - $parity}]] more_cells more_leaves
                lappend cells {*}$more_cells
                lappend leaves {*}$more_leaves
            }
        } else {
            lappend leaves [list $iterm $parity]
        }
    }
    return [list $cells $leaves]
}
set undone_trees 0
set undone_inverters 0
set new_inverters 0
set inverter_master [[ord::get_db] findMaster sg13g2_inv_2]
foreach name [dict keys $placement_inverters] {
    if {![dict exists $placement_inverters $name]} {
        continue
    }
    set inst [dict get $placement_inverters $name]
    set input [input_iterm $inst]
    set root [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    if {$root eq "NULL"} {
        continue
    }
    set root_driver "NULL"
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            set root_driver [$iterm getInst]
        }
    }
    if {$root_driver ne "NULL" && [dict exists $placement_inverters [$root_driver getName]]} {
        continue
    }
    if {[catch {inverter_tree $root 0} tree] || [$root isDoNotTouch]} {
        continue
    }
    lassign $tree cells leaves
    set odd {}
    foreach leaf $leaves {
        lassign $leaf iterm parity
        $iterm disconnect
        if {$parity == 0} {
            $iterm connect $root
        } else {
            lappend odd $iterm
        }
    }
    if {[llength $odd] > 0} {
        set sum_x 0
        set sum_y 0
        foreach iterm $odd {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set inverter [odb::dbInst_create $block $inverter_master placement_inverter_$new_inverters]
        $inverter setLocation [expr {$sum_x / [llength $odd]}] [expr {$sum_y / [llength $odd]}]
        $inverter setPlacementStatus PLACED
        [$inverter findITerm A] connect $root
        set odd_net [odb::dbNet_create $block placement_inverter_net_$new_inverters]
        [$inverter findITerm Y] connect $odd_net
        foreach iterm $odd {
            $iterm connect $odd_net
        }
        incr new_inverters
    }
    foreach cell $cells {
        set net [output_net $cell]
        dict unset placement_inverters [$cell getName]
        odb::dbInst_destroy $cell
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
        incr undone_inverters
    }
    incr undone_trees
}
puts "place: $undone_inverters inverters of the placement in $undone_trees trees undone, $new_inverters single inverters in their place"

# Place the spare-cell modules where the registers now stand, fixed from here on, and link their flops into the
# chains
# They come after both placements, so that these stand as without spares, and after the placement's buffers are
# out, so that the chains link flop to flop. Legalization makes room for them.
source [file join [file dirname [info script]] spares.tcl]

# Share each tie cell among the tied inputs near it
# The tie cells' Liberty views give their outputs no timing arc and no capacitance limit, so the timer takes a tie
# as an ideal source: the wire alone sets the transition at the tied inputs, and the libraries' default fanout
# limit of 8 binds each tie's net. The specification (Tie cells) derives the bounds: at most 8 inputs a tie, each
# within 60 um of it (Manhattan), which keeps a tie net's transition at the slow corner under 0.4 ns, against the
# limit of 0.75 ns. Inputs are grouped along strips of rows, at most 8 to a group and spanning at most 24 um along
# the strip and 16 um across it; each group's tie stands at its centre, so that legalizing may move it by 10 um.
# The shared nets are kept from repair, whose rule for inputs of blocks would give every tied SRAM input its own tie
# again: a tied input never switches, and the bounds above hold its transition.
set tie_fanout_bound 8
set tie_distance_bound 60.0
set tie_strip_height 16.0
set tie_group_span 24.0
proc share_ties {master_name} {
    global block tie_fanout_bound tie_strip_height tie_group_span
    set dbu [$block getDbUnitsPerMicron]
    set strip [expr {round($tie_strip_height * $dbu)}]
    set span [expr {round($tie_group_span * $dbu)}]
    # Collect the inputs of every tie of this kind, by strip
    set strips [dict create]
    set ties_before 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        incr ties_before
        set output "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            dict lappend strips [expr {$y / $strip}] [list $x $y $iterm $inst]
        }
    }
    # Group each strip's inputs in order along it, at most the fanout bound and the span to a group
    set groups {}
    dict for {key members} $strips {
        set group {}
        foreach member [lsort -integer -index 0 $members] {
            if {[llength $group] > 0 && ([llength $group] >= $tie_fanout_bound || [lindex $member 0] - [lindex $group 0 0] > $span)} {
                lappend groups $group
                set group {}
            }
            lappend group $member
        }
        if {[llength $group] > 0} {
            lappend groups $group
        }
    }
    # Keep the first input's tie for each group, at the group's centre, and join the others' inputs to it
    set kept [dict create]
    foreach group $groups {
        set keeper [lindex $group 0 3]
        set keeper_net [[lindex $group 0 2] getNet]
        set sum_x 0
        set sum_y 0
        foreach member $group {
            lassign $member x y iterm inst
            incr sum_x $x
            incr sum_y $y
            if {[$iterm getNet] ne $keeper_net} {
                $iterm disconnect
                $iterm connect $keeper_net
            }
        }
        set count [llength $group]
        set width [[$keeper getMaster] getWidth]
        set height [[$keeper getMaster] getHeight]
        $keeper setLocation [expr {$sum_x / $count - $width / 2}] [expr {$sum_y / $count - $height / 2}]
        $keeper setPlacementStatus PLACED
        $keeper_net setDoNotTouch 1
        dict set kept [$keeper getName] 1
    }
    # Remove the ties left without an input, with their nets
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name || [dict exists $kept [$inst getName]]} {
            continue
        }
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    puts "place: $master_name: $ties_before ties for [llength [concat {*}[dict values $strips]]] inputs, shared as [llength $groups] ties, $removed removed"
}
share_ties sg13g2_tiehi
share_ties sg13g2_tielo

# Repair slew, load and fanout to the constraints' transition limit, the static nets included, which builds the
# buffer trees of scan_en, test_mode and the resets
free_static_ports
estimate_parasitics -placement
repair_design
hold_static_ports

# Drive from the flop itself where repair hung a single buffer on a flop's output
# The flops are of the smallest drive, and repair buffered many of their outputs with one buffer each for the
# transition limit. The flop of the next drive has the same clock pin capacitance and takes the area of a small
# buffer, so it replaces the buffer where the output's loads stay within the fanout limit; repair then runs again and
# buffers what still needs it (trial F4: 612 flops, of which 285 got a buffer again).
set stronger_flops {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
proc single_repair_buffer {net} {
    set buffers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        set name [[$iterm getInst] getName]
        if {[regexp {^(load_slew|fanout|max_cap)\d+$} $name]} {
            lappend buffers [$iterm getInst]
        }
    }
    if {[llength $buffers] != 1} {
        return "NULL"
    }
    set buffer [lindex $buffers 0]
    set buffer_loads 0
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set buffer_loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        }
    }
    if {$loads - 1 + $buffer_loads > 8 || [[$buffer getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
        return "NULL"
    }
    return $buffer
}
set flop_buffers {}
set upsized_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $stronger_flops $master]} {
        continue
    }
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL" || [$inst isDoNotTouch] || [$inst isFixed]} {
        continue
    }
    set buffer [single_repair_buffer [$q getNet]]
    if {$buffer ne "NULL"} {
        lappend flop_buffers [$buffer getName]
        lappend upsized_flops [list $inst [dict get $stronger_flops $master]]
    }
}
if {[llength $flop_buffers] > 0} {
    remove_buffers {*}$flop_buffers
    foreach pair $upsized_flops {
        lassign $pair inst master
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
}
puts "place: [llength $upsized_flops] flops of the next drive in place of a buffer on their outputs"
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
