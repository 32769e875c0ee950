# Clock trees

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports

# Tree settings
# The kit's Liberty allows a fanout of 8, which binds the clock nets too.
set trunk_cell sg13g2_buf_16
set delay_cell sg13g2_buf_2
set leaf_fanout 8
# A branch gets a delay cell while it ends more than the tolerance before the balance target. One delay cell moves a
# branch by about 0.14 ns, so a gap under 0.09 ns is nearer the target without one: at 0.06 ns the corner branch,
# 0.085 ns early, got a cell and ended 0.05 ns past the latest branch, which every other branch then followed
# (release 1.3 trial at density 0.75).
set branch_tolerance 0.09
set balance_rounds 16

# SRAM clock advance at the slow corner
# SRAM inputs need up to 1.05 ns of hold at slow, against about 0.27 ns from a register at the pin, so each
# SRAM is clocked 0.95 ns before the registers that capture its output. Address and data keep about 5 ns of setup.
set sram_advance 0.95
set sram_advance_tolerance 0.08

# Repair margins
# Hold is repaired with 0.05 ns in hand at both corners. The SRAM inputs get their 0.1 ns from the early SRAM
# clock instead, without delay cells.
# Setup is repaired to 0.6 ns, and slack beyond that is given back for area and power: sign-off's setup target is
# 0.375 ns (5% of the period), and setup read 0.25 ns worse at sign-off than here in run signoff-4.
set setup_margin 0.6
set hold_margin 0.05

# Convert between database units and microns
proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Find the output pin of an instance
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Tell whether an instance passes the clock on: a buffer, an inverter or a clock gate
proc passes_clock {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    set output [output_iterm $inst]
    return [expr {$output ne "NULL" && [[$output getMTerm] getName] in {X Y GCLK}}]
}

# Find the timer's pin of a database pin
proc timer_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Find the core L's inner corner from the rows
# The rows leave out the notch, so the corner is the east end of the highest rows that reach past the notch.
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set core_x1 [tcl::mathfunc::max {*}[lmap box $row_boxes {lindex $box 2}]]
set core_y0 [tcl::mathfunc::min {*}[lmap box $row_boxes {lindex $box 1}]]
set core_corner_y [tcl::mathfunc::max {*}[lmap box $row_boxes {expr {[lindex $box 2] >= $core_x1 ? [lindex $box 3] : $core_y0}}]]
set core_corner_x [tcl::mathfunc::max {*}[lmap box $row_boxes {expr {[lindex $box 1] >= $core_corner_y ? [lindex $box 2] : 0.0}}]]
puts [format "cts: core inner corner at (%.1f, %.1f)" $core_corner_x $core_corner_y]

# Put a buffer between every signal port and the logic behind it
# Case analysis holds scan_en and test_mode in the functional constraints, and buffer_ports leaves such ports
# alone, so it is lifted meanwhile.
set held_ports [get_ports {scan_en test_mode}]
unset_case_analysis $held_ports
buffer_ports -inputs -outputs
set_case_analysis 0 $held_ports

# Keep each signal port's net to its one buffer, since later repair otherwise hangs loads on the port again
set port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact {core_clk apb_clk} [$bterm getName]] < 0} {
        $net setDoNotTouch 1
        lappend port_nets [$net getName]
    }
}
puts "cts: [llength $port_nets] signal ports buffered and their nets kept"

# Take the SRAM clock pins off the core clock before the tree is built
set core_clock_net [[$block findBTerm core_clk] getNet]
set sram_clock_pins {}
foreach iterm [$core_clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clock_pins $iterm
    }
}
foreach iterm $sram_clock_pins {
    $iterm disconnect
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off core_clk"

# Name the trunk's branch that an instance belongs to: a cluster's own, or the corner square's
set branches {corner cluster0 cluster1}
proc branch_of {inst} {
    foreach cluster {cluster0 cluster1} {
        if {[string match u_$cluster.* [$inst getName]]} {
            return $cluster
        }
    }
    return corner
}

# Take the spare modules' clock gates off the core clock before the tree is built
# They lie all over the die, and a register branch built to reach them too had a latency 0.45 ns longer (trial S2
# in the record of release 1.2). They get a branch of their own instead, built after the registers' trees.
set spare_clock_pins {}
foreach iterm [$core_clock_net getITerms] {
    if {[string match spare_* [[$iterm getInst] getName]]} {
        lappend spare_clock_pins $iterm
    }
}
foreach iterm $spare_clock_pins {
    $iterm disconnect
}
puts "cts: [llength $spare_clock_pins] spare clock gates taken off core_clk"

# Sort the core clock's loads into the branches
foreach branch $branches {
    set branch_loads($branch) {}
}
foreach iterm [$core_clock_net getITerms] {
    lappend branch_loads([branch_of [$iterm getInst]]) $iterm
}

# Place a trunk buffer at a point, driven from a net, with an output net named after it
# A net and a cell of one name make the netlist unreadable to some simulators, so the net gets a suffix.
proc trunk_buffer {name x y input_net} {
    global block dbu trunk_cell
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

# Find the mean place of some pins' instances
proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
}

# Build the trunk: a root at the inner corner, where core_clk enters, and one tap for each branch beside it
# Each branch's tree starts at the corner. A tap at the mean place of its loads, as in run signoff-4, sent the clock
# out to the tap and back to gates that the tree builder moves among their sinks: 0.35 ns more on the west arm.
set root [trunk_buffer clock_trunk_root [expr {$core_corner_x - 5.0}] [expr {$core_corner_y - 5.0}] $core_clock_net]
set root_net [[$root findITerm X] getNet]
foreach branch $branches {
    set x [expr {$core_corner_x - 5.0}]
    set y [expr {$core_corner_y - 5.0}]
    set tap($branch) [trunk_buffer clock_tap_$branch $x $y $root_net]
    set tap_net [[$tap($branch) findITerm X] getNet]
    foreach iterm $branch_loads($branch) {
        $iterm disconnect
        $iterm connect $tap_net
    }
    puts [format "cts: tap %s at (%.0f, %.0f) with %d loads" $branch $x $y [llength $branch_loads($branch)]]
}

# An early root beside the root, where the part asks for one, drives the taps whose trees end before the registers'
# and get delay cells: the spare tap, the memory taps and the far groups that the part places early. The root then
# keeps within the fanout limit of 8 with the branch taps and the other far groups' trunks: with every tap on the root
# it drove 12 (tree trial TT4 in the run record of release 2.0).
set early_net $root_net
if {[part_setting early_root 0]} {
    lassign [$root getLocation] x y
    set early_root [trunk_buffer clock_trunk_early_root [microns $x] [microns $y] $root_net]
    set early_net [[$early_root findITerm X] getNet]
}

# Far taps, where the part names far load groups
# A branch's tree is balanced to its farthest registers, and the tree builder reaches them through many small cells:
# on the 20-unit outline the register block and reduction lie up to 1.4 mm from the corner, and each cluster's fifth
# parameter SRAM stands in the corner square's far corner, so a cluster gate's tree spans 1.8 mm and the near
# registers wait for the far ones. Each far group named by the part gets a tap of its own at its registers' mean
# place instead, reached from the root by a trunk of trunk cells at most one step apart, and becomes a branch of its
# own, built and balanced as the others are. A tap load whose name matches a group moves to the group's tap. A clock
# gate on a tap whose own loads match a group is copied for the group: the copy takes the same enable and test
# inputs, hangs on the group's tap and clocks the matching loads, so the original gate keeps the near loads alone.
# A group is {name patterns place}: without a place its trunk starts at the root, with "early" at the early root,
# and with "beside" it gets no tap: its gates' copies stand at its registers' mean place on their gates' own taps.
set far_groups [part_setting far_groups {}]
set far_step [part_setting far_trunk_step 450.0]
set far_branches {}
proc is_clock_gate {inst} {
    return [expr {[$inst findITerm GCLK] ne "NULL"}]
}
proc name_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
# Mean place of the register clock pins below a load, through clock gates, or of the load itself
proc clock_pins_below {iterm} {
    set inst [$iterm getInst]
    if {![is_clock_gate $inst] || [[$inst findITerm GCLK] getNet] eq "NULL"} {
        return [list $iterm]
    }
    set pins {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$load isOutputSignal]} {
            lappend pins {*}[clock_pins_below $load]
        }
    }
    return $pins
}
proc load_place {iterm} {
    return [centroid [clock_pins_below $iterm]]
}
# A tap at a place, reached from a net at the root by a trunk of trunk cells at most one step apart, across and then
# along
proc far_trunk {name x y input_net} {
    global root far_step
    lassign [$root getLocation] root_x root_y
    set root_x [microns $root_x]
    set root_y [microns $root_y]
    set dx [expr {$x - $root_x}]
    set dy [expr {$y - $root_y}]
    set length [expr {abs($dx) + abs($dy)}]
    set cells [expr {max(1, int(ceil($length / $far_step)))}]
    for {set k 1} {$k <= $cells} {incr k} {
        set along [expr {$length * $k / $cells}]
        if {$along <= abs($dx)} {
            set cell_x [expr {$root_x + ($dx < 0 ? -$along : $along)}]
            set cell_y $root_y
        } else {
            set cell_x $x
            set cell_y [expr {$root_y + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
        }
        set cell [trunk_buffer [expr {$k == $cells ? $name : "${name}_trunk_$k"}] $cell_x $cell_y $input_net]
        set input_net [[$cell findITerm X] getNet]
    }
    puts [format "cts: %s %.0f um from the root in %d cells" $name $length $cells]
    return $cell
}
foreach group $far_groups {
    lassign $group group_name patterns place
    # The tap loads that match, and the clock gates on the taps with loads that match
    set moves {}
    set gate_loads [dict create]
    set places {}
    foreach branch $branches {
        set tap_net [[$tap($branch) findITerm X] getNet]
        foreach iterm [$tap_net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[name_matches [$inst getName] $patterns]} {
                lappend moves $iterm
                lappend places {*}[clock_pins_below $iterm]
            } elseif {[is_clock_gate $inst]} {
                foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
                    if {![$load isOutputSignal] && [name_matches [[$load getInst] getName] $patterns]} {
                        dict lappend gate_loads [$inst getName] $load
                        lappend places {*}[clock_pins_below $load]
                    }
                }
            }
        }
    }
    if {[llength $places] == 0} {
        error "cts: far group $group_name matches no load"
    }
    # The group's place: the mean place of its registers
    lassign [centroid $places] group_x group_y
    # The gate copies stand at the group's place
    dict for {gate_name matched} $gate_loads {
        set inst [$block findInst $gate_name]
        set copy_name "clock_copy_${group_name}_[regsub -all {[^A-Za-z0-9]+} $gate_name _]"
        set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
        $copy setLocation [expr {round($group_x * $dbu)}] [expr {round($group_y * $dbu)}]
        $copy setPlacementStatus PLACED
        foreach pin {GATE SCE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block ${copy_name}_gclk]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach load $matched {
            $load disconnect
            $load connect $copy_net
        }
        if {$place eq "beside"} {
            [$copy findITerm CLK] connect [[$inst findITerm CLK] getNet]
        } else {
            lappend moves [$copy findITerm CLK]
        }
        puts "cts: far group $group_name: gate $gate_name copied for [llength $matched] loads"
    }
    # A group placed beside its gates keeps their taps: only its gates are copied, and it needs no tap
    if {$place eq "beside"} {
        if {[llength $moves] > 0} {
            error "cts: far group $group_name is placed beside its gates, but tap loads match it"
        }
        puts [format "cts: far group %s round (%.0f, %.0f) beside its gates" $group_name $group_x $group_y]
        continue
    }
    # The trunk from the root to the group's tap at the group's place
    set cell [far_trunk clock_tap_far_$group_name $group_x $group_y [expr {$place eq "early" ? $early_net : $root_net}]]
    set tap(far_$group_name) $cell
    foreach iterm $moves {
        $iterm disconnect
        $iterm connect [[$cell findITerm X] getNet]
    }
    lappend far_branches far_$group_name
    puts [format "cts: far tap %s at (%.0f, %.0f) with %d loads" $group_name $group_x $group_y [llength $moves]]
}

# Give the spare clock gates a tap of their own beside the others
# The tap's tree is first built with the registers' and then again with options of its own. Left unclocked while
# the register trees were built, the spare flops on the chains made the corner branch's tree four levels deeper and
# 0.3 ns later (trial S7 in the record of release 1.2).
set tap(spare) [trunk_buffer clock_tap_spare [expr {$core_corner_x - 5.0}] [expr {$core_corner_y - 5.0}] $early_net]
foreach iterm $spare_clock_pins {
    $iterm connect [[$tap(spare) findITerm X] getNet]
}
puts "cts: tap spare with [llength $spare_clock_pins] loads"
set register_branches [concat $branches $far_branches spare]

# Hang each branch's SRAMs on a memory tap of their own beside the branch's tap, at the corner, earlier than its
# registers
# The RTL clocks every SRAM from core_clk itself, so the SRAMs stay off every clock gate.
set memory_branches {}
foreach branch $branches {
    set memory_pins($branch) {}
}
# SRAMs of a far memory group that the part names hang on a memory tap at their mean place, reached by a trunk
set far_memory_branches {}
foreach group [part_setting far_memory_groups {}] {
    lassign $group group_name patterns place
    set memory_pins(far_$group_name) {}
    set far_memory_place(far_$group_name) $place
    lappend far_memory_branches far_$group_name
}
foreach iterm $sram_clock_pins {
    set memory_branch [branch_of [$iterm getInst]]
    foreach group [part_setting far_memory_groups {}] {
        lassign $group group_name patterns
        if {[name_matches [[$iterm getInst] getName] $patterns]} {
            set memory_branch far_$group_name
            break
        }
    }
    lappend memory_pins($memory_branch) $iterm
}
foreach branch $far_memory_branches {
    if {[llength $memory_pins($branch)] == 0} {
        error "cts: far memory group $branch matches no SRAM"
    }
    lassign [centroid $memory_pins($branch)] x y
    set memory_tap($branch) [far_trunk clock_memory_$branch $x $y [expr {$far_memory_place($branch) eq "root" ? $root_net : $early_net}]]
    set memory_net [[$memory_tap($branch) findITerm X] getNet]
    foreach iterm $memory_pins($branch) {
        $iterm connect $memory_net
    }
    lappend memory_branches $branch
    puts "cts: memory tap $branch with [llength $memory_pins($branch)] SRAMs"
}
foreach branch $branches {
    if {[llength $memory_pins($branch)] == 0} {
        continue
    }
    lassign [$tap($branch) getLocation] x y
    set memory_tap($branch) [trunk_buffer clock_memory_$branch [microns $x] [microns $y] $early_net]
    set memory_net [[$memory_tap($branch) findITerm X] getNet]
    foreach iterm $memory_pins($branch) {
        $iterm connect $memory_net
    }
    lappend memory_branches $branch
    puts "cts: memory tap $branch with [llength $memory_pins($branch)] SRAMs"
}

# Give apb_clk a root of its own beside the APB logic on the west side, which takes every load of the port
set apb_clock_net [[$block findBTerm apb_clk] getNet]
set apb_loads [$apb_clock_net getITerms]
lassign [centroid $apb_loads] x y
set apb_root [trunk_buffer clock_apb_root $x $y $apb_clock_net]
foreach iterm $apb_loads {
    $iterm disconnect
    $iterm connect [[$apb_root findITerm X] getNet]
}
puts [format "cts: apb_clk root at (%.0f, %.0f) with %d loads" $x $y [llength $apb_loads]]
global_connect
detailed_placement

# Build each branch, each memory tap and the APB clock as a tree of its own, balanced below its gates, by clocking
# it from its tap or root for the build, with the tree builder's own options from the tool layer
delete_clock [get_clocks {core_clk apb_clk}]
create_clock -name branch_apb -period 20.0 [sta::find_pin clock_apb_root/X]
foreach branch [concat $branches $far_branches] {
    create_clock -name branch_$branch -period 6.25 [sta::find_pin clock_tap_$branch/X]
}
create_clock -name branch_spare -period 6.25 [sta::find_pin clock_tap_spare/X]
set tree_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
clock_tree_synthesis -sink_clustering_size $leaf_fanout {*}$tree_options
report_cts -out_file [file join $reports cts.txt]

# Build the memory taps' trees after the registers', with every size of buffer and inverter and the tool layer's
# options for them: each SRAM must be clocked well before its registers, and the trees built from the register
# trees' smaller cells gave leads down to 0.81 ns against the window's lower end of 0.85 ns (trial P4)
set memory_nets {}
foreach branch $memory_branches {
    create_clock -name memory_$branch -period 6.25 [sta::find_pin clock_memory_$branch/X]
    lappend memory_nets [[$memory_tap($branch) findITerm X] getNet]
}
set memory_tree_options [expr {[info exists ::env(MEMORY_CTS_OPTIONS)] ? $::env(MEMORY_CTS_OPTIONS) : ""}]
clock_tree_synthesis -sink_clustering_size $leaf_fanout {*}$memory_tree_options -clk_nets [lmap net $memory_nets {$net getName}]
report_cts -out_file [file join $reports cts_memory.txt]

# Build the spare tap's tree again, from sink clusters of its own size and the tool layer's options for it
set spare_tree_options [expr {[info exists ::env(SPARE_CTS_OPTIONS)] ? $::env(SPARE_CTS_OPTIONS) : ""}]
clock_tree_synthesis -sink_clustering_size $leaf_fanout {*}$spare_tree_options -clk_nets [[$tap(spare) findITerm X] getNet]
report_cts -out_file [file join $reports cts_spare.txt]

# Repeat each memory tap's own net, and the spare tap's, towards its far loads
# The tree builder starts a memory tree at its tap and leaves the tap's net as it is, and that net runs from the
# corner to the far SRAMs' first tree buffers: in trial P11 one tap's net held 2 mm of wire and reached 0.37 ns at a
# buffer input after routing, against the 0.30 ns limit. A load more than the reach away gets a trunk buffer halfway.
set memory_reach 450.0
foreach repeated_tap [concat [lmap branch $memory_branches {set memory_tap($branch)}] [list $tap(spare)]] {
    set memory_net [[$repeated_tap findITerm X] getNet]
    lassign [$repeated_tap getLocation] tap_x tap_y
    set far_loads {}
    foreach iterm [$memory_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set reach [microns [expr {abs($x - $tap_x) + abs($y - $tap_y)}]]
        if {$reach > $memory_reach} {
            lappend far_loads [list $iterm $x $y $reach]
        }
    }
    foreach load $far_loads {
        lassign $load iterm x y reach
        set middle_x [microns [expr {($x + $tap_x) / 2}]]
        set middle_y [microns [expr {($y + $tap_y) / 2}]]
        insert_buffer -buffer_cell $trunk_cell -load_pins [list [timer_pin $iterm]] -location [list $middle_x $middle_y] \
            -buffer_name clock_memory_repeater -net_name clock_memory_repeater
        puts [format "cts: %s: repeater at (%.0f, %.0f) for %s, %.0f um away" [$repeated_tap getName] $middle_x $middle_y \
            [[$iterm getInst] getName] $reach]
    }
}

# The tree builder buffers long clock wires itself. A later pass of long-wire buffering with a bound of 600 um, as in
# run signoff-4, put buffers on the trees' upper nets where its own placement chose, far from the nets' loads, and
# these sent the clock back and forth: with it, the register clock spread at this stage was 0.52 ns and the mean
# latency 2.37 ns (trial C8), without it 0.12 ns and 1.98 ns (trial C15), on the same placement.
estimate_parasitics -placement
foreach clock [get_clocks {branch_* memory_*}] {
    delete_clock $clock
}

# Time the built trees from the ports, as the constraints say after the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# Arrival of the core clock's rising edge at a clock pin, the latest over the corners, which is the slow one
proc clock_arrival {iterm} {
    return [get_property [timer_pin $iterm] arrival_max_rise]
}

# Collect the register clock pins below a net, through buffers, inverters and gates
proc register_clock_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[passes_clock $inst]} {
            set output_net [[output_iterm $inst] getNet]
            if {$output_net ne "NULL"} {
                lappend found {*}[register_clock_pins $output_net]
            }
        } elseif {![[$inst getMaster] isBlock]} {
            lappend found $iterm
        }
    }
    return $found
}

# Mean clock arrival at a list of register clock pins
proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [clock_arrival $iterm]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# Earliest, mean and latest clock arrival at some register clock pins
proc arrival_spread {iterms} {
    set arrivals [lmap iterm $iterms {clock_arrival $iterm}]
    return [list [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}
proc report_register_spread {stage} {
    global all_register_pins
    lassign [arrival_spread $all_register_pins] earliest mean latest
    puts [format "%s: core_clk register arrival at slow %.3f / %.3f / %.3f ns, spread %.3f ns" $stage $earliest $mean $latest [expr {$latest - $earliest}]]
}

# Even out the branches by delay cells ahead of the earlier taps
# Each branch is balanced by the tree builder below its tap, but their depths differ with their gates and reach.
foreach branch $register_branches {
    set branch_pins($branch) [register_clock_pins [[$tap($branch) findITerm X] getNet]]
}
# The target is the latest branch as the tree builder left it. A target taken again in each round chased itself
# upward: the taps share the net from the clock root, each delay cell loads it, and a branch that was latest moved by
# more than the tolerance, so in the release 1.3 trial every branch gained about 0.3 ns over the latest one's start.
# A branch that has once come within the tolerance gets no more delay cells, since the delay cells of the others
# move it by a few hundredths on the shared net; at the release 1.3 trial the corner branch, within the tolerance in
# the first round, fell out of it by 0.01 ns in the next, got a cell and ended 0.05 ns past the target.
set balance_target 0.0
foreach branch $register_branches {
    set balance_target [expr {max($balance_target, [mean_arrival $branch_pins($branch)])}]
}
# Where the part asks for it, the spare tap aims that much before the target: its tree spreads its 72 flops over the
# whole core, and its latest leaves came out of routing as the latest registers of the 20-unit outline (tree trial
# TT9 in the run record of release 2.0)
set spare_balance_offset [part_setting spare_balance_offset 0.0]
set balanced_branches {}
for {set round 0} {$round < $balance_rounds} {incr round} {
    foreach branch $register_branches {
        set latency($branch) [mean_arrival $branch_pins($branch)]
    }
    puts "cts: branch latencies at slow [join [lmap branch $register_branches {format {%s %.3f} $branch $latency($branch)}] {, }] ns"
    set added 0
    foreach branch $register_branches {
        set target [expr {$branch eq "spare" ? $balance_target - $spare_balance_offset : $balance_target}]
        if {$branch in $balanced_branches || $target - $latency($branch) <= $branch_tolerance} {
            if {$branch ni $balanced_branches} {
                lappend balanced_branches $branch
            }
        } else {
            lassign [$tap($branch) getLocation] x y
            set tap_input [$tap($branch) findITerm A]
            insert_buffer -buffer_cell $delay_cell -load_pins [list [timer_pin $tap_input]] \
                -location [list [microns $x] [microns $y]] -buffer_name clock_delay_$branch -net_name clock_delay_$branch
            incr added
        }
    }
    if {$added == 0} {
        break
    }
    estimate_parasitics -placement
}
set all_register_pins [concat {*}[lmap branch $register_branches {set branch_pins($branch)}]]
report_register_spread "cts balanced"

# Trim the early tail of the register clock arrivals, leaf net by leaf net
# The tree builder balances each branch within its bound, but a leaf net, such as registers hung near a tap, can
# end well before the rest. A leaf net whose registers' mean arrival is more than the window before the median
# gets a delay cell ahead of its driver, and each round times the tree again. A late leaf net is left as it is:
# taking its driver up the tree (trials C8 and C11) sent the clock back over long wires and made the tail worse.
set skew_window 0.08
set skew_rounds 12
proc leaf_groups {} {
    global all_register_pins
    set groups [dict create]
    foreach iterm $all_register_pins {
        dict lappend groups [[$iterm getNet] getName] $iterm
    }
    return $groups
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}
proc median_arrival {iterms} {
    set arrivals [lsort -real [lmap iterm $iterms {clock_arrival $iterm}]]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}
for {set round 0} {$round < $skew_rounds} {incr round} {
    set median [median_arrival $all_register_pins]
    set delayed 0
    dict for {net_name iterms} [leaf_groups] {
        set net [$block findNet $net_name]
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_inst [$driver getInst]
        set input [$driver_inst findITerm A]
        if {$input eq "NULL"} {
            continue
        }
        set mean [mean_arrival $iterms]
        if {$mean < $median - $skew_window} {
            lassign [$driver_inst getLocation] x y
            insert_buffer -buffer_cell $delay_cell -load_pins [list [timer_pin $input]] \
                -location [list [microns $x] [microns $y]] -buffer_name clock_trim -net_name clock_trim
            incr delayed
        }
    }
    puts "cts: skew trim round $round: median [format %.3f $median] ns, $delayed leaf nets delayed"
    if {$delayed == 0} {
        break
    }
    estimate_parasitics -placement
    report_register_spread "cts trim round $round"
}
set register_latency [mean_arrival [concat {*}[lmap branch $register_branches {set branch_pins($branch)}]]]
puts [format "cts: mean register latency at slow %.3f ns" $register_latency]

# Find the registers that capture an SRAM's output, at the first register behind each output pin
proc capture_clock_pins {sram} {
    set outputs {}
    foreach iterm [$sram getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [timer_pin $iterm]
        }
    }
    set clock_pins {}
    foreach endpoint [get_fanout -from $outputs -endpoints_only] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $endpoint]]]
        if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
            lappend clock_pins [$inst findITerm CLK]
        }
    }
    return [lsort -unique $clock_pins]
}

# Lead of an SRAM's clock over the mean clock of its capture registers
proc sram_lead {iterm} {
    global capture_pins
    return [expr {[mean_arrival $capture_pins($iterm)] - [clock_arrival $iterm]}]
}
foreach iterm $sram_clock_pins {
    set capture_pins($iterm) [capture_clock_pins [$iterm getInst]]
    if {[llength $capture_pins($iterm)] == 0} {
        error "cts: no capture register found behind [[$iterm getInst] getName]"
    }
}

# Hold every SRAM's lead at the lower end of its window at least: the lower end comes from hold at the SRAM inputs
# (specification, Clock tree). Where the farthest SRAMs' trees cannot be made earlier, the registers are made later
# all alike, by a delay cell ahead of each branch's tap, which keeps their skew. Where the part asks for it, only the
# branches that hold the capture registers of the SRAMs below the floor are made later: on the 20-unit outline that was
# the far pair's branch, whose SRAMs lie farthest from the root, and delaying every branch for it raised the mean
# register latency by 0.1 ns (tree trial TT2 in the run record of release 2.0).
set sram_lead_floor 0.85
set lead_floor_by_capture [part_setting lead_floor_by_capture 0]
for {set round 0} {$round < $balance_rounds} {incr round} {
    set leads [lsort -real -index 0 [lmap iterm $sram_clock_pins {list [sram_lead $iterm] [[$iterm getInst] getName] $iterm}]]
    lassign [lindex $leads 0] least_lead least_sram
    puts [format "cts: least SRAM lead %.3f ns at slow, %s" $least_lead $least_sram]
    if {$least_lead >= $sram_lead_floor + 0.02} {
        break
    }
    set late_branches $register_branches
    if {$lead_floor_by_capture} {
        set late_branches {}
        foreach lead $leads {
            lassign $lead value name iterm
            if {$value >= $sram_lead_floor + 0.02} {
                continue
            }
            foreach branch $register_branches {
                foreach pin $capture_pins($iterm) {
                    if {$pin in $branch_pins($branch) && $branch ni $late_branches} {
                        lappend late_branches $branch
                    }
                }
            }
        }
        puts "cts: branches made later for the SRAM leads: $late_branches"
    }
    foreach branch $late_branches {
        lassign [$tap($branch) getLocation] x y
        insert_buffer -buffer_cell $delay_cell -load_pins [list [timer_pin [$tap($branch) findITerm A]]] \
            -location [list [microns $x] [microns $y]] -buffer_name clock_delay_$branch -net_name clock_delay_$branch
    }
    estimate_parasitics -placement
}

# Bring each memory tap's SRAMs to the advance by delay cells ahead of the tap, then trim each SRAM at its pin
# A memory tap whose SRAMs lead by less than the advance keeps that lead, which the report shows.
foreach branch $memory_branches {
    for {set round 0} {$round < $balance_rounds} {incr round} {
        set leads [lmap iterm $memory_pins($branch) {sram_lead $iterm}]
        set mean_lead [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
        puts [format "cts: memory tap %s leads its registers by %.3f ns at slow" $branch $mean_lead]
        if {$mean_lead - $sram_advance < $sram_advance_tolerance} {
            break
        }
        lassign [$memory_tap($branch) getLocation] x y
        insert_buffer -buffer_cell $delay_cell -load_pins [list [timer_pin [$memory_tap($branch) findITerm A]]] \
            -location [list [microns $x] [microns $y]] -buffer_name clock_delay_memory_$branch -net_name clock_delay_memory_$branch
        estimate_parasitics -placement
    }
}
foreach iterm $sram_clock_pins {
    set base [regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]
    set pin_box [$iterm getBBox]
    set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set delays 0
    while {[sram_lead $iterm] - $sram_advance > $sram_advance_tolerance && $delays < $balance_rounds} {
        insert_buffer -buffer_cell $delay_cell -load_pins [list [timer_pin $iterm]] -location [list $pin_x $pin_y] \
            -buffer_name clock_delay_$base -net_name clock_delay_$base
        estimate_parasitics -placement
        incr delays
    }
    puts [format "cts: %-55s leads by %.3f ns after %d delay cells, %d capture registers" \
        [[$iterm getInst] getName] [sram_lead $iterm] $delays [llength $capture_pins($iterm)]]
}
global_connect
report_register_spread "cts trimmed"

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
report_corner_slack "cts before repair"

# Keep repair off the spare flops' outputs, where the part asks for it
# A spare flop's output drives its own gate's enable, which holds the gate shut, and the next flop of its scan chain.
# Repair that buffers the net for the chain hop takes the enable behind its buffer too, and the spare check then
# counts the flop as used (spare_69 in the first full pass of release 2.0, run u20-signoff-1). The chain hop gets a buffer of its own
# beside the spare flop instead, whose output net repair may take, and the spare flop's output net is kept.
if {[part_setting spare_chain_buffers 0]} {
    set chain_buffers 0
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d{2})_sdfrbpq_\d+$} [$inst getName] -> module]} {
            continue
        }
        set output_net [[$inst findITerm Q] getNet]
        set hop_pins {}
        foreach iterm [$output_net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "spare_${module}_slgcp_0"} {
                lappend hop_pins [timer_pin $iterm]
            }
        }
        if {[llength $hop_pins] > 0} {
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $hop_pins -location [list [microns $x] [microns $y]] \
                -buffer_name chain_hop_buffer -net_name chain_hop
            incr chain_buffers
        }
        $output_net setDoNotTouch 1
    }
    puts "cts: $chain_buffers spare flops' chain hops buffered, their output nets kept"
}

# Repair setup at the slow corner first, then hold at both corners
estimate_parasitics -placement
hook_repair_setup $setup_margin
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
puts "cts: hold repair added $hold_buffers cells"

# Join the new cells to the supplies and make the placement legal
global_connect
detailed_placement

# Keep each shared tie within the specification's bound of its inputs (Tie cells: 60 um)
# Repair and legalizing move cells: at release 1.3 a flop moved so far that a tie net, 43 um across after placement,
# reached 76 um here. A tie whose pin is more than 55 um from an input's pin is moved to the middle of its inputs' span, which is
# where its farthest input is nearest, and the cells are made legal again. With a reach of 40 um, 299 ties moved, and
# the placement that legalizing made of them changed routing and the tree's skew as much as a new placement would.
set tie_reach 55.0
set ties_moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
        continue
    }
    set net [[output_iterm $inst] getNet]
    if {$net eq "NULL"} {
        continue
    }
    lassign [[output_iterm $inst] getAvgXY] found tie_x tie_y
    set xs {}
    set ys {}
    set farthest 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
        set farthest [expr {max($farthest, [microns [expr {abs($x - $tie_x) + abs($y - $tie_y)}]])}]
    }
    if {[llength $xs] > 0 && $farthest > $tie_reach} {
        # The middle of the inputs' pins, less the tie's own pin offset, is where the tie's pin lands
        lassign [$inst getLocation] origin_x origin_y
        set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - ($tie_x - $origin_x)}]
        set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - ($tie_y - $origin_y)}]
        $inst setLocation $middle_x $middle_y
        $inst setPlacementStatus PLACED
        incr ties_moved
    }
}
puts "cts: $ties_moved ties moved to the middle of their inputs"
if {$ties_moved > 0} {
    detailed_placement
}
check_placement -verbose -report_file_name [file join $reports check_placement.txt]
estimate_parasitics -placement
report_corner_slack "cts after repair"
report_register_spread "cts after repair"

# Report the trees: skew, latency, and the lead of each SRAM over its capture registers
set timing_file [file join $reports cts_timing.txt]
set channel [open $timing_file w]
puts $channel "SRAM clock lead over the capture registers at the slow corner"
foreach iterm $sram_clock_pins {
    puts $channel [format "  %-55s %.3f ns, clock slew %.3f ns" [[$iterm getInst] getName] [sram_lead $iterm] \
        [get_property [timer_pin $iterm] slew_max]]
}
puts $channel [format "Hold cells added: %d" $hold_buffers]
close $channel
report_clock_skew >> $timing_file
report_clock_latency -scenes slow >> $timing_file
report_clock_latency -scenes fast >> $timing_file

# Report the worst paths at each corner, and hold into the SRAMs
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
    -format full_clock_expanded >> $timing_file
report_checks -path_delay max -scenes slow -group_path_count 50 -sort_by_slack -format end >> $timing_file
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -format full_clock_expanded >> $timing_file
report_checks -path_delay min -scenes fast -group_path_count 50 -sort_by_slack -format end >> $timing_file
report_checks -path_delay min -scenes slow -group_path_count 20 -sort_by_slack -format end >> $timing_file
set sram_inputs {}
foreach iterm $sram_clock_pins {
    foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] ne "A_CLK"} {
            lappend sram_inputs [timer_pin $pin]
        }
    }
}
foreach scene_name {slow fast} {
    set channel [open $timing_file a]
    puts $channel "\nHold into the SRAMs at $scene_name"
    close $channel
    report_checks -path_delay min -scenes $scene_name -to $sram_inputs -format full_clock_expanded >> $timing_file
}
report_design_area
puts "cts: [llength [$block getInsts]] instances"
puts "cts: timing in $timing_file"

# Write the database with its trees
write_db [file join $::env(BUILD_DIR) cts.odb]
write_def [file join $::env(BUILD_DIR) cts.def]
puts "cts: written to $::env(BUILD_DIR)"
