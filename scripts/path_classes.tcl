# Setup slack by class of path at the slow corner, for the run records
#
# Reads a stage's database (INPUT_DB) with the functional constraints through flow/setup.tcl, estimates parasitics
# from placement, and writes one
# line per class: its name, the worst setup slack, and how many endpoints are below the target and below 1 ns.
# A class is a set of endpoints, optionally reached only from some startpoints. A class that matches no endpoint
# is reported as such, so that a renamed register can't pass for a clean class.

# A database with its clock tree is timed with propagated clocks (CLOCK_TREE_BUILT=1), as the constraints say
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT) eq "1"} {
    set ::clock_tree_built 1
}
source [file join [file dirname [info script]] .. flow setup.tcl]
set target [expr {[info exists ::env(SLACK_TARGET)] ? $::env(SLACK_TARGET) : 0.31}]
set out $::env(CLASSES_REPORT)
estimate_parasitics -placement

# name, endpoint pins, startpoints (empty: any)
set classes {
    {"pair-mass product to mass copy" {*mass_copy_c7*/D} {*u_pair_mass*}}
    {"pair-mass stages C3 to C6" {*u_pair_mass*/D} {}}
    {"mass compare and count (C9)" {*u_unit.result*/D *u_unit.hits*/D *u_unit.count*/D} {}}
    {"register block read response" {u_regs.response_*/D} {}}
    {"table read-back" {*table_rdata*/D} {}}
    {"operand select (C2)" {*operand_*_c2*/D} {}}
    {"clock gate enables" {*_gate*/GATE *clock_gate*/GATE} {}}
    {"SRAM read to capture register" {*/D} {*u_macro*}}
    {"register to SRAM input" {*u_macro/A_*} {}}
    {"object input ports" {*/D} {obj_*}}
    {"decision output ports" {dec_*} {}}
    {"core reset" {*} {core_rst_n}}
    {"APB reset" {*} {apb_rst_n}}
    {"unit compare (C8)" {*u_unit.*_c8*/D} {}}
}

# Each channel's operand and mass copies, by cluster, so that the far channels stand apart
foreach cluster {0 1} {
    for {set index 0} {$index < 10} {incr index} {
        set copies [get_pins -quiet "u_cluster${cluster}.channels*${index}*.mass_copy_c7*/D"]
        if {[llength $copies] == 0} {
            break
        }
        lappend classes [list "cluster $cluster channel $index mass copy" \
            [list "u_cluster${cluster}.channels*${index}*.mass_copy_c7*/D"] {}]
        lappend classes [list "cluster $cluster channel $index operand copy" \
            [list "u_cluster${cluster}.channels*${index}*.pair_copy_c7*/D"] {}]
    }
}

set channel [open $out w]
puts $channel [format "%-34s %10s %8s %8s" class worst_ns "<target" "<1.0ns"]
foreach class $classes {
    lassign $class name ends starts
    set end_pins {}
    foreach pattern $ends {
        if {[string match {dec_*} $pattern]} {
            lappend end_pins {*}[get_ports -quiet $pattern]
        } else {
            lappend end_pins {*}[get_pins -quiet $pattern]
        }
    }
    if {[llength $end_pins] == 0} {
        puts $channel [format "%-34s %10s" $name "no endpoint"]
        continue
    }
    set from_args {}
    if {[llength $starts] > 0} {
        set from_objects {}
        foreach pattern $starts {
            if {[string match {*_*} $pattern] && ![string match {\**} $pattern]} {
                lappend from_objects {*}[get_ports -quiet $pattern]
            } else {
                lappend from_objects {*}[get_cells -quiet $pattern]
            }
        }
        if {[llength $from_objects] == 0} {
            puts $channel [format "%-34s %10s" $name "no startpoint"]
            continue
        }
        set from_args [list -from $from_objects]
    }
    set paths [find_timing_paths -path_delay max {*}$from_args -to $end_pins -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 1.0 -sort_by_slack]
    set worst ""
    set below_target 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq ""} {
            set worst $slack
        }
        if {$slack < $target} {
            incr below_target
        }
    }
    if {$worst eq ""} {
        set worst_path [find_timing_paths -path_delay max {*}$from_args -to $end_pins -sort_by_slack]
        set worst [expr {[llength $worst_path] ? [format %.3f [get_property [lindex $worst_path 0] slack]] : "unconstrained"}]
        puts $channel [format "%-34s %10s %8d %8d" $name $worst 0 0]
    } else {
        puts $channel [format "%-34s %10.3f %8d %8d" $name $worst $below_target [llength $paths]]
    }
}
close $channel
puts "path_classes: wrote $out"
