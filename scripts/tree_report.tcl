# Report of a stage's clock tree: each branch's register clock arrivals, the clock cells, and setup and hold
#
# Reads INPUT_DB with the constraints of SDC_FUNC, which make sets to either mode's file, and writes TREE_REPORT.
# A database before routing is timed on the placement's estimates, a routed one on extracted parasitics scaled to
# each corner (TREE_EXTRACT=1), as the ECO stage times it. A branch is the tree below one tap: a branch tap
# (clock_tap_*), a far group's tap or the spare tap. The arrivals are those of core_clk's rising edge at each
# register's clock pin at the slow corner, SRAMs and clock gates left out, as the ECO stage and sign-off count the
# register skew; the report gives the spread over all registers and over the registers without the spare flops.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![info exists ::env(TREE_REPORT)]} {
    error "tree_report: TREE_REPORT names no report file"
}
set extracted [expr {[info exists ::env(TREE_EXTRACT)] && $::env(TREE_EXTRACT)}]
if {$extracted} {
    set parasitics_dir [file join [file dirname $::env(TREE_REPORT)] tree_parasitics]
    file mkdir $parasitics_dir
    extract_corner_parasitics $parasitics_dir tree
} else {
    estimate_parasitics -placement
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}
proc arrival {iterm} {
    return [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Register clock pins below a net, through buffers, inverters and clock gates
proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set output [output_iterm $inst]
        if {$output ne "NULL" && [[$output getMTerm] getName] in {X Y GCLK}} {
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[registers_below [$output getNet]]
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc spread_line {label iterms} {
    set arrivals [lsort -real [lmap iterm $iterms {arrival $iterm}]]
    set count [llength $arrivals]
    if {$count == 0} {
        error "tree_report: $label has no register"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    return [format "%-28s %5d registers  earliest %.3f  mean %.3f  median %.3f  latest %.3f  spread %.3f ns" $label \
        $count [lindex $arrivals 0] $mean [lindex $arrivals [expr {$count / 2}]] [lindex $arrivals end] \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# The taps: branch taps, far taps and the spare tap, but not the trunk cells on the way to a far tap
set taps {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_tap_(.+)$} [$inst getName] -> name] && ![string match *_trunk_* $name]} {
        lappend taps [list $name $inst]
    }
}
if {[llength $taps] == 0} {
    error "tree_report: [file tail $::env(INPUT_DB)] has no clock tap"
}
set lines {}
set all {}
set core {}
foreach tap [lsort -index 0 $taps] {
    lassign $tap name inst
    set pins [registers_below [[output_iterm $inst] getNet]]
    lappend lines [spread_line "branch $name" $pins]
    lappend all {*}$pins
    if {$name ne "spare"} {
        lappend core {*}$pins
    }
}

# Clock cells: the tree builder's, the flow's trunk, tap, delay and trim cells, and the gates' copies
set clock_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {kind pattern} {
        "tree builder's buffers and inverters" {^clk(buf|inv)_}
        "trunk, tap and root cells" {^clock_(trunk|tap|memory|apb_root)}
        "delay cells ahead of taps and SRAMs" {^clock_delay_}
        "trim cells on early leaves" {^clock_(trim|eco_trim|eco_lead)}
        "copies of clock gates" {^clock_copy_}
    } {
        if {[regexp $pattern $name]} {
            dict incr clock_cells $kind
            break
        }
    }
}

set channel [open $::env(TREE_REPORT) w]
puts $channel "Clock tree of [file tail $::env(INPUT_DB)], constraints [file tail $::env(SDC_FUNC)],\
 [expr {$extracted ? {extracted parasitics} : {placement estimates}}]"
puts $channel ""
puts $channel "core_clk register clock arrivals at the slow corner"
foreach line $lines {
    puts $channel "  $line"
}
puts $channel "  [spread_line {all registers} $all]"
puts $channel "  [spread_line {without the spare flops} $core]"
puts $channel ""
puts $channel "Clock cells"
dict for {kind count} $clock_cells {
    puts $channel [format "  %-40s %5d" $kind $count]
}
puts $channel ""
puts $channel "Worst slack"
foreach scene_name {slow fast} {
    set scene [sta::find_scene $scene_name]
    foreach check {max min} {
        puts $channel [format "  %-5s at %-4s %8.3f ns" [expr {$check eq "max" ? "setup" : "hold"}] $scene_name \
            [expr {[sta::worst_slack_scene $scene $check] * 1e9}]]
    }
}
close $channel
puts "tree_report: written to $::env(TREE_REPORT)"
