# Buffer trees of the timing-driven placement

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set buffer_pattern {^(rebuffer|split)[0-9]+$}
set path_slack_limit [expr {[info exists ::env(PATH_SLACK_NS)] && $::env(PATH_SLACK_NS) ne "" ? $::env(PATH_SLACK_NS) : 0.5}]

# Limits as the functional constraints set them: the transition limit on the design, and the cell that drives
# every input port
set transition_limit 0.625
set input_drive_cell sg13g2_buf_4
set input_drive_pin X

# Read the slow corner
define_corners slow
read_liberty -corner slow $::env(CELL_LIB_SLOW)
foreach library $::env(MACRO_LIBS_SLOW) {
    read_liberty -corner slow $library
}

# Read the placed design and its constraints, which also hold scan_en and test_mode low by case analysis
puts "buffers: reading $::env(INPUT_DB)"
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FUNC)

# Estimate the wires from the placement with the kit's resistance and capacitance
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Take the signal wire capacitance per micron from the same file, for the load of the nets without their buffers
set channel [open $platform_dir/setRC.tcl]
set rc_text [read $channel]
close $channel
if {![regexp -line {^\s*set_wire_rc\s+-signal\s.*-capacitance\s+([0-9.eE+-]+)} $rc_text -> wire_capacitance]} {
    error "buffers: $platform_dir/setRC.tcl sets no signal wire capacitance"
}
puts "buffers: signal wire capacitance $wire_capacitance pF/um"

# Read the output pins' load and fanout limits from the Liberty files, since the timer's properties don't give them.
# A pin without its own limit takes its library's default, and the pins of a bus take the bus's.
proc read_pin_limits {file_name} {
    global pin_limit
    set channel [open $file_name]
    set groups {}
    set cells {}
    set defaults {}
    while {[gets $channel line] >= 0} {
        set opened [regexp -all {\{} $line]
        if {$opened > 0 && [regexp {^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{} $line -> type name]} {
            lappend groups [list $type $name]
            incr opened -1
            if {$type eq "cell"} {
                lappend cells $name
            }
        }
        for {set index 0} {$index < $opened} {incr index} {
            lappend groups {group {}}
        }
        if {[regexp {^\s*(default_max_capacitance|default_max_fanout|max_capacitance|max_fanout)\s*:\s*"?([-+0-9.eE]+)"?\s*;} $line -> attribute value]} {
            set cell ""
            set pin ""
            foreach group $groups {
                lassign $group type name
                if {$type eq "cell"} {
                    set cell $name
                } elseif {$type in {pin bus}} {
                    regsub {\[.*$} $name {} pin
                }
            }
            if {[string match default_* $attribute]} {
                dict set defaults [string range $attribute 8 end] $value
            } elseif {$cell ne "" && $pin ne ""} {
                set key $cell/$pin,$attribute
                if {![info exists pin_limit($key)] || $value < $pin_limit($key)} {
                    set pin_limit($key) $value
                }
            }
        }
        set closed [regexp -all {\}} $line]
        if {$closed > 0} {
            set groups [lrange $groups 0 end-$closed]
        }
    }
    close $channel
    if {[llength $cells] == 0} {
        error "buffers: $file_name holds no cell"
    }
    foreach cell $cells {
        dict for {attribute value} $defaults {
            set pin_limit($cell,$attribute) $value
        }
    }
    puts "buffers: limits of [llength $cells] cells from $file_name"
}
foreach library [list $::env(CELL_LIB_SLOW) {*}$::env(MACRO_LIBS_SLOW)] {
    read_pin_limits $library
}

# Look up a pin's limit, or its library's default, or none
proc limit_of {cell pin attribute} {
    global pin_limit
    regsub {\[.*$} $pin {} pin
    foreach key [list $cell/$pin,$attribute $cell,$attribute] {
        if {[info exists pin_limit($key)]} {
            return $pin_limit($key)
        }
    }
    return ""
}

# Find the driver of a net, an output pin or an input port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    error "buffers: net [$net getName] has no driver"
}

# Find the buffers with their input and output pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $buffer_pattern $name]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input_iterm($name) $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output_iterm($name) $iterm
        }
    }
    if {![info exists input_iterm($name)] || ![info exists output_iterm($name)]} {
        error "buffers: $name lacks an input or an output pin"
    }
    if {[$input_iterm($name) getNet] eq "NULL" || [$output_iterm($name) getNet] eq "NULL"} {
        error "buffers: $name has an open input or output"
    }
    lappend buffers $name
}
puts "buffers: [llength $buffers] instances match $buffer_pattern"

# Walk up from each buffer through the others to the first driver that is not one, whose net is the tree's root
set roots {}
foreach name $buffers {
    set top $name
    set net [$input_iterm($top) getNet]
    set steps 0
    while 1 {
        lassign [net_driver $net] kind driver
        if {$kind ne "pin" || ![regexp $buffer_pattern [[$driver getInst] getName]]} {
            break
        }
        set top [[$driver getInst] getName]
        set net [$input_iterm($top) getNet]
        if {[incr steps] > [llength $buffers]} {
            error "buffers: the buffers above $name form a loop"
        }
    }
    if {![dict exists $roots [$net getName]]} {
        dict set roots [$net getName] [list $net $top]
    }
}
puts "buffers: [dict size $roots] trees"

# Find where a pin or port stands, in microns
proc location {kind object} {
    if {$kind eq "pin"} {
        lassign [$object getAvgXY] found x y
    } else {
        lassign [$object getFirstPinLocation] found x y
    }
    if {!$found} {
        error "buffers: [$object getName] has no location"
    }
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Follow each tree down from its root net. The leaves are every load that is not a tree buffer, those on the root
# net included, since they would all share one net without the tree.
set rows {}
set counted 0
dict for {net_name entry} $roots {
    lassign $entry root_net top_buffer
    lassign [net_driver $root_net] driver_kind driver
    lassign [location $driver_kind $driver] x_min y_min
    set x_max $x_min
    set y_max $y_min
    set tree {}
    set leaves 0
    set nets [list $root_net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load_name [[$iterm getInst] getName]
            if {[regexp $buffer_pattern $load_name]} {
                lappend tree $load_name
                lappend nets [$output_iterm($load_name) getNet]
                continue
            }
            incr leaves
            lassign [location pin $iterm] x y
            set x_min [expr {min($x_min, $x)}]
            set x_max [expr {max($x_max, $x)}]
            set y_min [expr {min($y_min, $y)}]
            set y_max [expr {max($y_max, $y)}]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr leaves
                lassign [location port $bterm] x y
                set x_min [expr {min($x_min, $x)}]
                set x_max [expr {max($x_max, $x)}]
                set y_min [expr {min($y_min, $y)}]
                set y_max [expr {max($y_max, $y)}]
            }
        }
    }
    incr counted [llength $tree]

    # Sum the pin capacitance of the tree's nets, less the tree's own buffer inputs, which leaves that of the
    # leaves, the ports' loads included. Take the worst setup slack at the buffers' outputs.
    set root_sta_net [get_nets -of_objects [get_pins $top_buffer/[[$input_iterm($top_buffer) getMTerm] getName]]]
    set root_name [get_property $root_sta_net full_name]
    set leaf_capacitance [get_property $root_sta_net pin_capacitance]
    set worst_slack INF
    foreach name $tree {
        set input_pin [get_pins $name/[[$input_iterm($name) getMTerm] getName]]
        set output_pin [get_pins $name/[[$output_iterm($name) getMTerm] getName]]
        set input_capacitance [get_property [get_property $input_pin liberty_port] capacitance]
        set output_net [get_nets -of_objects $output_pin]
        set leaf_capacitance [expr {$leaf_capacitance - $input_capacitance + [get_property $output_net pin_capacitance]}]
        set slack [get_property $output_pin slack_max]
        if {![string is double -strict $slack]} {
            error "buffers: slack_max of $name is $slack"
        }
        # A pin on no constrained path, such as those behind the held scan_en, has an infinite slack
        if {[string toupper $slack] ne "INF" && ($worst_slack eq "INF" || $slack < $worst_slack)} {
            set worst_slack $slack
        }
    }

    # Take the driver's limits: its Liberty pin's, or for an input port those of the cell that drives it
    if {$driver_kind eq "pin"} {
        set driver_sta_pin [get_pins -of_objects $root_sta_net -filter "direction == output"]
        set driver_name [get_property $driver_sta_pin full_name]
        set driver_cell [[[$driver getInst] getMaster] getName]
        set driver_pin [[$driver getMTerm] getName]
        set driver_port [get_property $driver_sta_pin liberty_port]
    } else {
        set driver_name [$driver getName]
        set driver_cell $input_drive_cell
        set driver_pin $input_drive_pin
        set driver_port [get_lib_pins */$input_drive_cell/$input_drive_pin]
    }
    if {[llength $driver_port] != 1} {
        error "buffers: no Liberty pin for the driver $driver_name of $root_name"
    }
    set max_capacitance [limit_of $driver_cell $driver_pin max_capacitance]
    set max_fanout [limit_of $driver_cell $driver_pin max_fanout]

    # Estimate the load of one net from the driver to every leaf: the leaves' pins and a wire of the bounding box's
    # half perimeter. The half perimeter understates the wire to many leaves, so the largest trees come out light,
    # but the fanout rule takes those first. The transition limit allows a load of transition_limit /
    # drive_resistance, where the drive resistance is the timer's, the output transition at the largest load of the
    # cell's tables divided by that load, which keeps within a few percent of the tables near 0.75 ns.
    set half_perimeter [expr {$x_max - $x_min + $y_max - $y_min}]
    set unbuffered_load [expr {$leaf_capacitance + $half_perimeter * $wire_capacitance}]
    set drive_resistance [get_property $driver_port drive_resistance]
    set transition_load [expr {$drive_resistance > 0 ? $transition_limit / $drive_resistance : ""}]

    # Classify the tree by the first rule that holds: leaves over the driver's max_fanout; load over its
    # max_capacitance or over the transition limit's load; worst slack under the path threshold
    if {$max_fanout ne "" && $leaves > $max_fanout} {
        set class fanout
    } elseif {($max_capacitance ne "" && $unbuffered_load > $max_capacitance) ||
              ($transition_load ne "" && $unbuffered_load > $transition_load)} {
        set class load
    } elseif {$worst_slack ne "INF" && $worst_slack < $path_slack_limit} {
        set class path
    } else {
        set class neither
    }
    lappend rows [list $root_name $driver_name $driver_cell [llength $tree] $leaves $max_fanout $max_capacitance \
        $transition_load $leaf_capacitance $half_perimeter $unbuffered_load $worst_slack $class]
}

# Every buffer must sit in exactly one tree
if {$counted != [llength $buffers]} {
    error "buffers: the trees hold $counted buffers, not [llength $buffers]"
}

# Write one row per tree, the largest trees first
proc number {value format} {
    if {$value eq ""} {
        return none
    }
    if {[string toupper $value] eq "INF"} {
        return INF
    }
    return [format $format $value]
}
set rows [lsort -index 0 $rows]
set rows [lsort -integer -decreasing -index 3 $rows]
set channel [open $::env(OUTPUT_TSV) w]
puts $channel [join {root_net driver driver_cell buffers leaf_loads max_fanout max_capacitance_pf transition_load_pf \
    leaf_capacitance_pf half_perimeter_um unbuffered_load_pf worst_slack_ns class} "\t"]
foreach row $rows {
    lassign $row root_name driver_name driver_cell size leaves max_fanout max_capacitance transition_load \
        leaf_capacitance half_perimeter unbuffered_load worst_slack class
    puts $channel [join [list $root_name $driver_name $driver_cell $size $leaves [number $max_fanout %g] \
        [number $max_capacitance %g] [number $transition_load %.4f] [number $leaf_capacitance %.4f] \
        [number $half_perimeter %.1f] [number $unbuffered_load %.4f] [number $worst_slack %.3f] $class] "\t"]
}
close $channel
puts "buffers: wrote $::env(OUTPUT_TSV)"

# Summarize by class
puts ""
puts "Buffer trees of $::env(INPUT_DB)"
puts "Classes: fanout over the driver's limit, load over its capacitance or transition limit ($transition_limit ns),"
puts "path with setup slack under $path_slack_limit ns at the slow corner, else neither"
puts ""
puts [format "%-8s %7s %8s" class trees buffers]
set total_trees 0
set total_buffers 0
foreach class {fanout load path neither} {
    set trees 0
    set size 0
    foreach row $rows {
        if {[lindex $row 12] eq $class} {
            incr trees
            incr size [lindex $row 3]
        }
    }
    puts [format "%-8s %7d %8d" $class $trees $size]
    incr total_trees $trees
    incr total_buffers $size
}
puts [format "%-8s %7d %8d" total $total_trees $total_buffers]

# Count the trees in ranges of one column, from the lowest value it can take
proc distribution {title column low bounds} {
    puts ""
    puts [format "%-10s %7s" $title trees]
    set counted 0
    foreach high [concat $bounds inf] {
        set trees 0
        foreach row $::rows {
            set value [lindex $row $column]
            if {$value >= $low && ($high eq "inf" || $value <= $high)} {
                incr trees
            }
        }
        set range [expr {$high eq "inf" ? "$low+" : ($low == $high ? $low : "$low-$high")}]
        puts [format "%-10s %7d" $range $trees]
        incr counted $trees
        if {$high ne "inf"} {
            set low [expr {$high + 1}]
        }
    }
    if {$counted != [llength $::rows]} {
        error "buffers: the $title ranges hold $counted trees, not [llength $::rows]"
    }
}
distribution buffers 3 1 {1 2 4 8 16 32 64}
distribution "leaf loads" 4 0 {0 1 2 4 8 16 32 64 128}

# List the largest trees
puts ""
puts [format "%-8s %6s %-8s %-48s %-20s" buffers leaves class "root net" "driver cell"]
foreach row [lrange $rows 0 9] {
    lassign $row root_name driver_name driver_cell size leaves
    puts [format "%-8d %6d %-8s %-48s %-20s" $size $leaves [lindex $row 12] $root_name $driver_cell]
}
