# Constraint and layout checks

set failures 0
proc fail {text} {
    incr ::failures
    puts "check: FAIL $text"
}

# Load the slow corner
read_liberty $::env(CELL_LIB_SLOW)
foreach macro_lib $::env(MACRO_LIBS_SLOW) {
    read_liberty $macro_lib
}

# Load the database, or else the synthesized netlist
if {$::env(INPUT_DB) ne ""} {
    read_db $::env(INPUT_DB)
    set design $::env(INPUT_DB)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach macro_lef $::env(MACRO_LEFS) {
        read_lef $macro_lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_TOP)
    set design $::env(NETLIST)
}
puts "check: $design in mode $::env(MODE)"

# Note each pattern of the constraints that matches nothing.
# The queries are wrapped in both namespaces, because the constraints may run inside the timer's own.
namespace eval ::unmatched {
    variable found {}
    proc query {name arguments} {
        variable found
        set result [::sta::unwrapped_$name {*}$arguments]
        # A query with -quiet asks whether something exists, as the timer's own commands do when they sort their
        # object arguments (set_max_transition on the design tries it as a clock), so it may match nothing
        if {"-of_objects" in $arguments || "-quiet" in $arguments} {
            return $result
        }
        set skip 0
        foreach word $arguments {
            if {$skip} {
                set skip 0
                continue
            }
            if {$word eq "-filter"} {
                set skip 1
                continue
            }
            if {[string match -* $word]} {
                continue
            }
            foreach pattern $word {
                if {![llength [::sta::unwrapped_$name -quiet $pattern]]} {
                    lappend found "$name $pattern"
                }
            }
        }
        return $result
    }
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::sta::$query ::sta::unwrapped_$query
    catch {rename ::$query {}}
    proc ::sta::$query {args} "::unmatched::query $query \$args"
    proc ::$query {args} "::unmatched::query $query \$args"
}

# Read the mode's constraints
read_sdc $::env(SDC)
foreach name [lsort -unique $::unmatched::found] {
    fail "constraint names nothing: $name"
}

# Check that every input, output and endpoint is constrained
sta::with_output_to_variable setup_report {
    check_setup -verbose
}
if {[string trim $setup_report] ne ""} {
    fail "check_setup in mode $::env(MODE):"
    puts $setup_report
}

# The rest holds for the layout, whatever the mode
if {$::env(CHECK_LAYOUT)} {

    # Check that each macro is placed unrotated inside the core and clear of the others
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
            fail "macro $name is not placed"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            fail "macro $name is rotated ([$inst getOrient])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
    }
    foreach first $macros {
        foreach second $macros {
            lassign $first name_a ax0 ay0 ax1 ay1
            lassign $second name_b bx0 by0 bx1 by1
            if {[string compare $name_a $name_b] < 0 && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
                fail "macros $name_a and $name_b overlap"
            }
        }
    }
    puts "check: [llength $macros] macros looked at"

    # Check that every supply pin of every instance is on a supply net
    set open_pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open_pins
                if {$open_pins <= 10} {
                    fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
                }
            }
        }
    }
    if {$open_pins > 10} {
        fail "[expr {$open_pins - 10}] more supply pins are on no supply net"
    }

    # Check that each supply net reaches all its pins through the grid
    set supplies 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        incr supplies
        if {[catch {check_power_grid -net [$net getName]} message]} {
            fail "supply net [$net getName] is not connected: $message"
        }
    }
    if {$supplies == 0} {
        fail "the design has no supply net"
    }

    # Check the placement's legality
    if {[catch {check_placement -verbose} message]} {
        fail "placement is not legal: $message"
    }
}

# Pass only with no failure
if {$failures > 0} {
    puts "check: $failures failures in mode $::env(MODE)"
    exit 1
}
puts "check: passed in mode $::env(MODE)"
