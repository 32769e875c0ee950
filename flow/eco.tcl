# ECO on the routed database
#
# Fixes what routing left at the slow and fast corners, timed on parasitics extracted from the detailed routes and
# scaled to each corner: slew, load and fanout against the constraints' limits, setup, and hold to the hold target
# of the specification's timing budget. Only new and resized cells move, only the nets whose pins changed or moved
# lose their wires, and the router routes those again. The stage reports timing before and after, and it is the
# stage that later functional or metal-only ECOs build on.

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports

# Targets of the specification's timing budget
# Hold: 0.05 ns beyond the constraints' hold uncertainty at both corners, for the extraction's difference from
# sign-off's and the fast-corner movement of the clock arrivals when the router reroutes beside the tree.
# Setup: release 1.3's target of +0.31 ns at the slow corner (5% of the 6.25 ns period beyond the uncertainty) and
# 0.02 ns for the extraction's difference from sign-off's (specification, Release 1.3 budgets at 6.25 ns).
set hold_target 0.05
set setup_target 0.33
# Repair aims 10 ps beyond each target, for the rerouting of the changed nets after it
set repair_allowance 0.01
# Slew, load and fanout are repaired with 5% of each limit in hand, for the same reason
set slew_allowance 5
set max_rounds 3

# Diodes and fill, as in routing
set diode_cell sg13g2_antennanp
set antenna_margin 20
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extract the routes and annotate each corner, with the resistances and corner capacitance of flow/setup.tcl
proc extract_corners {tag} {
    global reports
    extract_corner_parasitics $reports eco_$tag
}

# Count the pins over the transition limit, static nets included
proc slew_violations {{report_file ""}} {
    free_static_ports
    with_output_to_variable report {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    hold_static_ports
    if {$report_file ne ""} {
        set channel [open $report_file w]
        puts -nonewline $channel $report
        close $channel
    }
    # The SRAMs' Liberty gives their outputs a capacitance limit of 6.4e-14 pF, a unit slip for 0.064 pF that
    # sign-off reads in its own copy of the views; an output pin with a limit under 1 fF is left out of the count
    set count 0
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> pin limit value slack]} {
            if {$limit < 0.001 && [string match "*u_macro/*" $pin]} {
                continue
            }
            incr count
        }
    }
    return $count
}

# Worst slack of one check at one corner, in ns
proc worst_slack {scene_name check} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $scene_name] $check] * 1e9}]
}

# Register clock skew of core_clk at the slow corner: the spread of the registers' clock arrivals, SRAMs and clock
# gates left out, as sign-off reports it. The ECO aims within the specification's target of 0.25 ns, less 0.03 ns
# for the rerouting of changed nets.
set skew_target 0.22
set skew_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        lappend skew_pins $pin
    }
}
proc register_skew {} {
    set arrivals [lmap pin $::skew_pins {get_property $pin arrival_max_rise}]
    return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# Delay the early leaf nets of the tree on the routed parasitics
# Routing moves the clock arrivals apart: in trial F3 the spread rose from 0.11 ns on the clock-tree stage's
# estimates to 0.28 ns once extracted, with a few leaf nets well before the rest. A leaf net whose registers' mean
# arrival is more than the window before the median gets a delay cell ahead of its driver; the round then routes it.
# At 6.25 ns routing took the spread from 0.18 to 0.37 ns, with a late tail 0.17 ns after the median that no delay
# cell mends; with a window of 0.09 ns the stage ended at 0.265 ns on its own extraction, with 0.06 ns at 0.253 ns
# (release 1.3 trial V1; sign-off read 0.026 ns less than this stage in run S1). A trial that also gave the late
# leaves' drivers the next size (V2) ended at 0.368 ns.
set skew_window 0.06
set trim_cell sg13g2_buf_2
# Where the part asks for it, every round trims towards the median of the first round. Taken again in each round,
# the median rises with the leaves that the round before delayed, and the trims chase it: on the 20-unit outline
# three rounds delayed 97, 155 and 208 leaf nets towards a median that rose from 2.059 to 2.091 ns, for a register
# skew of 0.243 to 0.214 ns, and the mean register latency rose by 0.04 ns (tree trial TT5 in the run record of
# release 2.0).
set trim_fixed_median [part_setting trim_fixed_median 0]
# Where the part asks for it, early leaf nets behind clock gates are trimmed too. Each spare flop has a gate of its own,
# and without this its early leaves were never trimmed: on the 20-unit outline the spare tree spreads 0.24 ns after
# routing, and its leaves set both ends of the register skew (tree trials TT9 and TT10 in the run record of
# release 2.0).
set trim_gated_leaves [part_setting trim_gated_leaves 0]
proc trim_early_leaves {} {
    global block skew_window trim_cell trim_fixed_median trim_median trim_gated_leaves
    set groups [dict create]
    set arrivals {}
    foreach pin $::skew_pins {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set net [[$inst findITerm CLK] getNet]
        set arrival [get_property $pin arrival_max_rise]
        dict lappend groups [$net getName] $arrival
        lappend arrivals $arrival
    }
    set arrivals [lsort -real $arrivals]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    if {$trim_fixed_median} {
        if {![info exists trim_median]} {
            set trim_median $median
        }
        set median $trim_median
    }
    set delayed 0
    dict for {net_name values} $groups {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {$mean >= $median - $skew_window} {
            continue
        }
        set driver "NULL"
        foreach iterm [[$block findNet $net_name] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            continue
        }
        # A leaf net that a clock gate drives, such as a spare flop's, is delayed ahead of the gate's clock pin where
        # the part asks for it
        set input_pin A
        if {[$driver findITerm A] eq "NULL"} {
            if {!$trim_gated_leaves || [$driver findITerm GCLK] eq "NULL"} {
                continue
            }
            set input_pin CLK
        }
        lassign [$driver getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $trim_cell -load_pins [list [sta::find_pin "[$driver getName]/$input_pin"]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_eco_trim -net_name clock_eco_trim
        incr delayed
    }
    puts [format "eco: clock leaf nets more than %.2f ns before the median of %.3f ns: %d delayed" $skew_window $median $delayed]
    return $delayed
}

# Report the state that the stage judges
proc report_state {stage} {
    global reports
    set line [format "%s: setup slow %.3f, setup fast %.3f, hold slow %.3f, hold fast %.3f ns; %d pins over the transition, load or fanout limit; register skew %.3f ns" \
        $stage [worst_slack slow max] [worst_slack fast max] [worst_slack slow min] [worst_slack fast min] \
        [slew_violations [file join $reports "[string map {{ } _ : {}} $stage]_limits.txt"]] [register_skew]]
    puts $line
    return $line
}

# Before
extract_corners before
set summary [list [report_state "eco before"]]
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format end > [file join $reports eco_before.txt]
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format end >> [file join $reports eco_before.txt]

# Record every cell's master and place, and every net's pins, to find what the repair changes
proc snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
proc net_pins {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# Clock pins over the clock limit: repair leaves the clock network alone, so the buffer or inverter that drives such
# a pin is given the next larger size, which the round then routes again and whose timing the repair that follows
# takes in.
# The resize is kept even where it takes the register skew up: a pin over its limit fails the stage, while the leaves
# that the larger driver makes earlier are then taken back towards the median by the early-leaf trim, which follows
# in the same round. With a take-back instead, one driver of cluster 0's tree stayed at 0.31 ns in every round at
# release 1.3, since its resize would have taken the skew from 0.251 to 0.294 ns before any trim.
set clock_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_inverter_sizes {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
proc repair_clock_slews {} {
    global block clock_buffer_sizes clock_inverter_sizes skew_target
    with_output_to_variable report {
        report_check_types -max_slew -violators
    }
    set resized 0
    set resized_drivers [dict create]
    foreach line [split $report "\n"] {
        if {![regexp {^\s*(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> inst_name pin_name limit value slack]} {
            continue
        }
        if {$limit >= 0.5} {
            continue
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            continue
        }
        set net [[$inst findITerm $pin_name] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set sizes $clock_buffer_sizes
                if {[string match *_inv_* [[$driver getMaster] getName]]} {
                    set sizes $clock_inverter_sizes
                }
                set index [lsearch -exact $sizes [[$driver getMaster] getName]]
                if {$index >= 0 && $index < [llength $sizes] - 1} {
                    set smaller [[$driver getMaster] getName]
                    set larger [lindex $sizes [expr {$index + 1}]]
                    if {[dict exists $resized_drivers [$driver getName]]} {
                        continue
                    }
                    set skew_before [register_skew]
                    replace_cell [$driver getName] $larger
                    set skew_after [register_skew]
                    dict set resized_drivers [$driver getName] 1
                    puts [format "eco: clock pin %s/%s at %.3f ns, its driver %s made %s; register skew %.3f ns, %.3f before" \
                        $inst_name $pin_name $value [$driver getName] $larger $skew_after $skew_before]
                    incr resized
                }
            }
        }
    }
    return $resized
}

# SRAM clock leads on the routed parasitics
# The lead of an SRAM is the mean clock arrival at the registers that capture its outputs less the arrival at its
# clock pin. The clock-tree stage sets it near 0.95 ns on estimated wires, and routing moved it by up to 0.28 ns at
# release 1.3 (1.228 ns at one SRAM against the window's upper end of 1.2 ns, specification, Release 1.3 budgets at
# 6.25 ns). An SRAM whose lead is over the ceiling gets a delay cell ahead of its clock pin, which takes about
# 0.1 ns off the lead and leaves it well above the window's lower end of 0.85 ns.
set lead_ceiling 1.16
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm A_CLK]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend sram_clock_pins $iterm
        }
    }
}
proc eco_timer_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc sram_capture_pins {sram} {
    set outputs {}
    foreach iterm [$sram getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [eco_timer_pin $iterm]
        }
    }
    set pins {}
    foreach endpoint [get_fanout -from $outputs -endpoints_only] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $endpoint]]]
        if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
            lappend pins [eco_timer_pin [$inst findITerm CLK]]
        }
    }
    return [lsort -unique $pins]
}
foreach iterm $sram_clock_pins {
    set sram_capture([[$iterm getInst] getName]) [sram_capture_pins [$iterm getInst]]
    if {[llength $sram_capture([[$iterm getInst] getName])] == 0} {
        error "eco: no capture register found behind [[$iterm getInst] getName]"
    }
}
proc sram_lead {iterm} {
    set name [[$iterm getInst] getName]
    set sum 0.0
    foreach pin $::sram_capture($name) {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $::sram_capture($name)] - [get_property [eco_timer_pin $iterm] arrival_max_rise]}]
}
proc leads_over_ceiling {} {
    set over 0
    foreach iterm $::sram_clock_pins {
        if {[sram_lead $iterm] > $::lead_ceiling} {
            incr over
        }
    }
    return $over
}
proc trim_sram_leads {} {
    global block trim_cell lead_ceiling
    set delayed 0
    foreach iterm $::sram_clock_pins {
        set lead [sram_lead $iterm]
        if {$lead <= $lead_ceiling} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $trim_cell -load_pins [list [eco_timer_pin $iterm]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_eco_lead -net_name clock_eco_lead
        puts [format "eco: %s leads by %.3f ns, over %.2f ns: a delay cell ahead of its clock pin" [[$iterm getInst] getName] $lead $lead_ceiling]
        incr delayed
    }
    return $delayed
}

# Decide whether anything needs repair
proc needs_repair {} {
    global setup_target hold_target
    return [expr {[worst_slack slow max] < $setup_target || [worst_slack fast max] < $setup_target
        || [worst_slack slow min] < $hold_target || [worst_slack fast min] < $hold_target || [slew_violations] > 0
        || [register_skew] > $::skew_target || [leads_over_ceiling] > 0}]
}

# One round of repair: repair on the annotated parasitics (new nets are estimated until they are routed), let only
# new and resized cells move, take the wires off each net whose pins changed or whose cells changed or moved, and
# route those nets again
proc repair_round {round} {
    global block reports setup_target hold_target repair_allowance slew_allowance diode_cell antenna_margin fill_cells
    remove_fillers
    set cells_before [snapshot]
    set nets_before [net_pins]

    global_route -start_incremental
    repair_clock_slews
    trim_sram_leads
    if {[register_skew] > $::skew_target} {
        trim_early_leaves
    }
    free_static_ports
    repair_design -slew_margin $slew_allowance -cap_margin $slew_allowance
    hold_static_ports
    repair_timing -setup -setup_margin [expr {$setup_target + $repair_allowance}]
    repair_timing -hold -hold_margin [expr {$hold_target + $repair_allowance}]

    set changed_cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
            incr changed_cells
        } elseif {![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_connect
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }

    set cells_after [snapshot]
    set touched_cells [dict create]
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
            dict set touched_cells $name 1
        }
    }
    set nets_after [net_pins]
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                if {[dict exists $touched_cells [[$iterm getInst] getName]]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr rerouted
        }
    }
    global_route -end_incremental
    set line "eco round $round: $changed_cells new or resized cells, [dict size $touched_cells] cells changed or moved, $rerouted nets routed again"
    puts $line

    # Route the changed nets, and repair antennas once if the new routes broke a rule
    set drc_file [file join $reports eco_drc_$round.rpt]
    detailed_route -output_drc $drc_file -verbose 1
    set antenna_count [check_antennas -report_file [file join $reports eco_antennas.txt]]
    if {$antenna_count > 0} {
        puts "eco round $round: $antenna_count antenna violations, repaired with diodes"
        repair_antennas $diode_cell -ratio_margin $antenna_margin
        detailed_placement
        detailed_route -output_drc $drc_file -verbose 1
    }
    filler_placement $fill_cells
    global_connect
    return [list $line $drc_file]
}

# Repair in rounds until nothing is left, at most three
for {set round 1} {$round <= $max_rounds && [needs_repair]} {incr round} {
    lassign [repair_round $round] line
    lappend summary $line
    extract_corners round$round
    lappend summary [report_state "eco after round $round"]
}
if {$round == 1} {
    puts "eco: nothing to repair"
    lappend summary "eco: nothing to repair"
}
set antenna_count [check_antennas -report_file [file join $reports eco_antennas.txt]]
check_placement -verbose -report_file_name [file join $reports check_placement.txt]

# Count the router's markers of every round
set drc_count 0
for {set done 1} {$done < $round} {incr done} {
    set drc_file [file join $reports eco_drc_$done.rpt]
    if {![file exists $drc_file]} {
        error "eco: the router wrote no report of round $done"
    }
    set channel [open $drc_file]
    incr drc_count [llength [regexp -all -inline -line {^\s*violation type:} [read $channel]]]
    close $channel
}

# Write the database
write_db [file join $::env(BUILD_DIR) eco.odb]
write_def [file join $::env(BUILD_DIR) eco.def]

# After: the parasitics of the last round, or of the routed database when nothing needed repair
lappend summary [report_state "eco after"]
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format end > [file join $reports eco_after.txt]
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format end >> [file join $reports eco_after.txt]
lappend summary "eco: $drc_count routing and $antenna_count antenna violations"
set channel [open [file join $reports eco_summary.txt] w]
puts $channel [join $summary \n]
close $channel

# Fail the stage on what it could not mend
set failures {}
foreach scene_name {slow fast} {
    if {[worst_slack $scene_name max] < 0.0} {
        lappend failures "setup at $scene_name [format %.3f [worst_slack $scene_name max]] ns"
    }
    if {[worst_slack $scene_name min] < $hold_target} {
        lappend failures "hold at $scene_name [format %.3f [worst_slack $scene_name min]] ns, under the target of $hold_target ns"
    }
}
if {[slew_violations] > 0} {
    lappend failures "[slew_violations] pins over the transition, load or fanout limit"
}
if {$drc_count > 0 || $antenna_count > 0} {
    lappend failures "$drc_count routing and $antenna_count antenna violations"
}
if {[llength $failures] > 0} {
    error "eco: [join $failures {; }]"
}
puts "eco: written to $::env(BUILD_DIR)"
