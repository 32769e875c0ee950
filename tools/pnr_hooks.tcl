# Steps of the layout scripts that laypnr takes its own way
# flow/ keeps to OpenROAD's commands, and reaches these procedures, which flow/setup.tcl sources from PNR_HOOKS,
# where laypnr's own options or messages come in. Another router needs a file of its own with the same procedures.

# Setup repair to a margin, with the slack beyond the margin given back for area and power
# set_opt_config -spend_slack is laypnr's; it is set for this repair alone.
proc hook_repair_setup {margin} {
    set_opt_config -spend_slack 1
    repair_timing -setup -setup_margin $margin
    set_opt_config -spend_slack 0
}

# The global router's verdict on overflow, read from the text that global_route printed
# laypnr ends a global route that leaves overflow with one GRT-9010 line: how many gcell edges exceed the capacity
# left after the kept-back share, by how many tracks, and whether all of them still have free tracks. Returns {} when
# the route left no overflow, else {edges tracks}; an edge short of tracks, or overflow without the verdict, is an error.
proc hook_global_route_overflow {text} {
    set verdicts [lsearch -all -inline [split $text "\n"] {*GRT-9010*}]
    if {[llength $verdicts] == 0} {
        if {[regexp {Overflow:\s*[1-9]} $text]} {
            error "global routing reported overflow without its verdict"
        }
        return {}
    }
    set verdict [lindex $verdicts end]
    if {![regexp {(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; all have free tracks} $verdict -> edges tracks]} {
        error "global routing left edges short of tracks: $verdict"
    }
    return [list $edges $tracks]
}
