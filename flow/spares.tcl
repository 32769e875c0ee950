# Spare-cell modules

# Sourced by the placement stage after its first global placement and before scan stitching, so that the spare
# flops join the chains. The plan (count, mix, distance bound) is in spare_plan.txt and derived in the
# specification, section Spare cells.
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# Read the plan
set spare_modules 0
set spare_distance_bound 0.0
set spare_mix {}
set spare_plan_file [file join [file dirname [info script]] spare_plan.txt]
if {[info exists ::env(SPARE_PLAN)] && $::env(SPARE_PLAN) ne ""} {
    set spare_plan_file $::env(SPARE_PLAN)
}
set channel [open $spare_plan_file]
foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    switch -- [lindex $line 0] {
        modules {set spare_modules [lindex $line 1]}
        register_distance_um {set spare_distance_bound [lindex $line 1]}
        cell {lappend spare_mix [lindex $line 1] [lindex $line 2]}
        default {error "spares: unknown plan line '$line'"}
    }
}
close $channel

# Modules given to the control logic, by the registers that place them; the rest cover the registers evenly
set control_modules {
    u_regs    {^u_regs\.} 4
    u_seq     {^u_seq\.} 3
    u_reduce  {^u_reduce\.} 3
    u_obj_in  {^u_obj_in\.} 3
    cluster0  {^u_cluster0\.(valid|start|unit_enable|mask|address|fold|cluster_enabled|cluster_active|reset_phase|[a-z]*_table_read|[a-z]*_select|parameter_read|lookup_read|table_output_enable)} 2
    cluster1  {^u_cluster1\.(valid|start|unit_enable|mask|address|fold|cluster_enabled|cluster_active|reset_phase|[a-z]*_table_read|[a-z]*_select|parameter_read|lookup_read|table_output_enable)} 2
}

# Lay out a module on two rows: the flop, its clock gate, the buffer and the ties of the reset and the gate enable
# below, the logic gates and the other ties above. The ties stand among the inputs that they hold, well inside the
# 60 um bound.
set lower_row {sg13g2_sdfrbpq_1 sg13g2_slgcp_1 sg13g2_buf_4 sg13g2_tiehi sg13g2_tielo}
set upper_row {sg13g2_tielo sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1
    sg13g2_and2_1 sg13g2_or2_1 sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_tielo sg13g2_tielo}

# Check that the layout holds exactly the plan's mix
set laid_out [dict create]
foreach master [concat $lower_row $upper_row] {
    if {![string match "*_tie*" $master]} {
        dict incr laid_out $master
    }
}
foreach {master count} $spare_mix {
    if {![dict exists $laid_out $master] || [dict get $laid_out $master] != $count} {
        error "spares: the module layout does not hold $count of $master"
    }
    dict unset laid_out $master
}
if {[dict size $laid_out] > 0} {
    error "spares: the module layout holds cells outside the plan: [dict keys $laid_out]"
}

proc row_width {masters} {
    set width 0
    foreach master $masters {
        incr width [[[ord::get_db] findMaster $master] getWidth]
    }
    return $width
}
set module_width [tcl::mathfunc::max [row_width $lower_row] [row_width $upper_row]]
set row_height [[[ord::get_db] findMaster sg13g2_inv_1] getHeight]

# Collect the rows as pieces by their lower edge
set row_pieces [dict create]
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_levels [lsort -integer [dict keys $row_pieces]]

# Collect what a module must keep clear of: placement blockages and fixed cells
set obstacles {}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$spare_block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set module_clearance [expr {round(4.8 * $spare_dbu)}]

# Keep the modules off the notch's inner corner, where the clock trunk and its taps stand
set die [$spare_block getDieArea]
foreach point [[$spare_block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set trunk_reach [expr {round(120.0 * $spare_dbu)}]
        lappend obstacles [list [expr {$x - $trunk_reach}] [expr {$y - $trunk_reach}] $x $y]
    }
}

# Find the free stretches of two rows from a level up, as x ranges, keeping clear of obstacles and modules
proc free_stretches {level_index} {
    global row_pieces row_levels obstacles row_height module_clearance
    if {$level_index + 1 >= [llength $row_levels]} {
        return {}
    }
    set lower_y [lindex $row_levels $level_index]
    set upper_y [lindex $row_levels [expr {$level_index + 1}]]
    if {$upper_y != $lower_y + $row_height} {
        return {}
    }
    set stretches {}
    foreach lower [dict get $row_pieces $lower_y] {
        foreach upper [dict get $row_pieces $upper_y] {
            set x0 [expr {max([lindex $lower 0], [lindex $upper 0])}]
            set x1 [expr {min([lindex $lower 1], [lindex $upper 1])}]
            if {$x1 > $x0} {
                lappend stretches [list $x0 $x1]
            }
        }
    }
    set y0 $lower_y
    set y1 [expr {$upper_y + $row_height}]
    foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$oy1 + $module_clearance <= $y0 || $oy0 - $module_clearance >= $y1} {
            continue
        }
        set cut {}
        foreach stretch $stretches {
            lassign $stretch x0 x1
            set bx0 [expr {$ox0 - $module_clearance}]
            set bx1 [expr {$ox1 + $module_clearance}]
            if {$bx1 <= $x0 || $bx0 >= $x1} {
                lappend cut $stretch
                continue
            }
            if {$bx0 > $x0} {
                lappend cut [list $x0 $bx0]
            }
            if {$bx1 < $x1} {
                lappend cut [list $bx1 $x1]
            }
        }
        set stretches $cut
    }
    return $stretches
}

# Find the legal place nearest a point for a module's lower left corner, on the site grid
proc module_place {center_x center_y} {
    global row_levels module_width row_height
    set first_row [lindex [[ord::get_db_block] getRows] 0]
    set site_width [[$first_row getSite] getWidth]
    set site_origin [[$first_row getBBox] xMin]
    set best {}
    set best_cost inf
    set want_x [expr {$center_x - $module_width / 2}]
    set want_y [expr {$center_y - $row_height}]
    for {set index 0} {$index < [llength $row_levels]} {incr index} {
        set y [lindex $row_levels $index]
        set row_cost [expr {abs($y - $want_y)}]
        if {$row_cost >= $best_cost} {
            continue
        }
        foreach stretch [free_stretches $index] {
            lassign $stretch x0 x1
            set first [expr {$site_origin + (($x0 - $site_origin + $site_width - 1) / $site_width) * $site_width}]
            set last [expr {$site_origin + (($x1 - $module_width - $site_origin) / $site_width) * $site_width}]
            if {$last < $first} {
                continue
            }
            set x [expr {$site_origin + (($want_x - $site_origin) / $site_width) * $site_width}]
            set x [expr {min(max($x, $first), $last)}]
            set cost [expr {$row_cost + abs($x - $want_x)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $x $y]
            }
        }
    }
    if {$best eq {}} {
        error "spares: no free place for a module near ($center_x, $center_y)"
    }
    return $best
}

# Collect the registers where the first placement put them
set registers {}
foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "spares: [llength $registers] registers after the first placement"

# Spread a group's registers over some centres by a few rounds of k-means, seeded along x
proc group_centres {points count} {
    set sorted [lsort -integer -index 0 $points]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [lindex $sorted [expr {(2 * $index + 1) * [llength $sorted] / (2 * $count)}]]
    }
    for {set round 0} {$round < 20} {incr round} {
        set sums {}
        foreach centre $centres {
            lappend sums {0 0 0}
        }
        foreach point $points {
            lassign $point px py
            set nearest 0
            set nearest_distance inf
            set index -1
            foreach centre $centres {
                incr index
                set distance [expr {abs($px - [lindex $centre 0]) + abs($py - [lindex $centre 1])}]
                if {$distance < $nearest_distance} {
                    set nearest_distance $distance
                    set nearest $index
                }
            }
            lassign [lindex $sums $nearest] sx sy sn
            lset sums $nearest [list [expr {$sx + $px}] [expr {$sy + $py}] [expr {$sn + 1}]]
        }
        set next {}
        foreach centre $centres sum $sums {
            lassign $sum sx sy sn
            if {$sn > 0} {
                lappend next [list [expr {$sx / $sn}] [expr {$sy / $sn}]]
            } else {
                lappend next $centre
            }
        }
        set centres $next
    }
    return $centres
}

# Seed the control logic's modules among its registers
set module_places {}
proc add_module {centre_x centre_y} {
    global module_places obstacles module_width row_height
    lassign [module_place $centre_x $centre_y] x y
    lappend module_places [list $x $y]
    lappend obstacles [list $x $y [expr {$x + $module_width}] [expr {$y + 2 * $row_height}]]
}
set centres {}
set centre_patterns {}
foreach {group pattern count} $control_modules {
    set points {}
    foreach register $registers {
        if {[regexp $pattern [lindex $register 0]]} {
            lappend points [lrange $register 1 2]
        }
    }
    if {[llength $points] < $count} {
        error "spares: only [llength $points] registers of $group"
    }
    foreach centre [group_centres $points $count] {
        lappend centres $centre
        lappend centre_patterns $pattern
    }
    puts "spares: $count modules among the [llength $points] registers of $group"
}

# Seed the rest, each at the register farthest from every module so far
proc module_centre {place} {
    global module_width row_height
    lassign $place x y
    return [list [expr {$x + $module_width / 2}] [expr {$y + $row_height}]]
}
proc nearest_centres {centres} {
    global registers
    set nearest {}
    foreach register $registers {
        lassign $register name rx ry
        set best 0
        set best_distance inf
        set index 0
        foreach centre $centres {
            set distance [expr {abs($rx - [lindex $centre 0]) + abs($ry - [lindex $centre 1])}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        lappend nearest [list $best $best_distance]
    }
    return $nearest
}
while {[llength $centres] < $spare_modules} {
    set farthest 0
    set farthest_distance -1
    set index 0
    foreach entry [nearest_centres $centres] {
        if {[lindex $entry 1] > $farthest_distance} {
            set farthest_distance [lindex $entry 1]
            set farthest $index
        }
        incr index
    }
    lappend centres [lrange [lindex $registers $farthest] 1 2]
    lappend centre_patterns {}
}

# Move each module to the centre of the registers nearest it, the smallest diamond round them since distances are
# Manhattan, which brings the farthest register closer. A control module is moved by its own unit's registers only,
# so that it stays among them.
for {set round 0} {$round < 12} {incr round} {
    set bounds [dict create]
    foreach register $registers entry [nearest_centres $centres] {
        lassign $register name rx ry
        set index [lindex $entry 0]
        set pattern [lindex $centre_patterns $index]
        if {$pattern ne "" && ![regexp $pattern $name]} {
            continue
        }
        set u [expr {$rx + $ry}]
        set v [expr {$rx - $ry}]
        if {[dict exists $bounds $index]} {
            lassign [dict get $bounds $index] u0 u1 v0 v1
            dict set bounds $index [list [expr {min($u0, $u)}] [expr {max($u1, $u)}] [expr {min($v0, $v)}] [expr {max($v1, $v)}]]
        } else {
            dict set bounds $index [list $u $u $v $v]
        }
    }
    dict for {index box} $bounds {
        lassign $box u0 u1 v0 v1
        set u [expr {($u0 + $u1) / 2}]
        set v [expr {($v0 + $v1) / 2}]
        lset centres $index [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]
    }
}
set ideal_worst 0
foreach entry [nearest_centres $centres] {
    set ideal_worst [expr {max($ideal_worst, [lindex $entry 1])}]
}
puts [format "spares: the farthest register %.1f um from the nearest module centre before the modules are made legal" \
    [expr {double($ideal_worst) / $spare_dbu}]]

# Make each module legal nearest its centre, the control logic's first
foreach centre $centres {
    add_module {*}$centre
}

# Report the farthest register from its nearest module as placed
set worst_name ""
set worst_distance -1
foreach register $registers entry [nearest_centres [lmap place $module_places {module_centre $place}]] {
    if {[lindex $entry 1] > $worst_distance} {
        set worst_distance [lindex $entry 1]
        set worst_name [lindex $register 0]
    }
}
puts [format "spares: %d modules, the farthest register %s at %.1f um from its nearest module (bound %.0f um)" \
    [llength $module_places] $worst_name [expr {double($worst_distance) / $spare_dbu}] $spare_distance_bound]

# Find the nets that the spare flops and clock gates join
set core_clock_net [[$spare_block findBTerm core_clk] getNet]
set scan_enable_net [[$spare_block findBTerm scan_en] getNet]
if {$core_clock_net eq "NULL" || $scan_enable_net eq "NULL"} {
    error "spares: core_clk or scan_en has no net"
}

# Create a cell of a module at a place, in its row's orientation, fixed from here on
proc spare_cell {module master x y} {
    global spare_block row_pieces module_kinds
    set kind [regsub {^sg13g2_} $master ""]
    set kind [regsub {_[0-9]+$} $kind ""]
    set index [expr {[dict exists $module_kinds $kind] ? [dict get $module_kinds $kind] : 0}]
    dict set module_kinds $kind [expr {$index + 1}]
    set inst [odb::dbInst_create $spare_block [[ord::get_db] findMaster $master] [format "spare_%02d_%s_%d" $module $kind $index]]
    set orient [lindex [dict get $row_pieces $y] 0 2]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return $inst
}

# Create a net of a module
proc spare_net {module name} {
    global spare_block
    return [odb::dbNet_create $spare_block [format "spare_%02d_%s" $module $name]]
}

# Build each module: cells in their rows, inputs on the module's own ties, outputs open
set module 0
foreach place $module_places {
    lassign $place x0 y0
    set module_kinds [dict create]
    set cells {}
    foreach {row_masters y} [list $lower_row $y0 $upper_row [expr {$y0 + $row_height}]] {
        set x $x0
        foreach master $row_masters {
            set inst [spare_cell $module $master $x $y]
            lappend cells $inst
            incr x [[$inst getMaster] getWidth]
        }
    }

    # Tie nets: one high for the reset, the lows filled with at most eight inputs each
    set low_nets {}
    set high_nets {}
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_tielo"} {
            set net [spare_net $module "low_[llength $low_nets]"]
            [$inst findITerm L_LO] connect $net
            lappend low_nets $net
        } elseif {$master eq "sg13g2_tiehi"} {
            set net [spare_net $module "high_[llength $high_nets]"]
            [$inst findITerm L_HI] connect $net
            lappend high_nets $net
        }
    }
    set low_inputs {}
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        switch -glob -- $master {
            sg13g2_tie* {}
            sg13g2_sdfrbpq_1 {
                lappend low_inputs [$inst findITerm D]
                [$inst findITerm RESET_B] connect [lindex $high_nets 0]
                [$inst findITerm SCE] connect $scan_enable_net
                set flop $inst
            }
            sg13g2_slgcp_1 {
                [$inst findITerm SCE] connect $scan_enable_net
                [$inst findITerm CLK] connect $core_clock_net
                set clock_gate $inst
            }
            default {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend low_inputs $iterm
                    }
                }
            }
        }
    }
    if {[llength $low_inputs] > 8 * [llength $low_nets]} {
        error "spares: module $module has [llength $low_inputs] tied inputs for [llength $low_nets] tie cells"
    }
    set index 0
    foreach iterm $low_inputs {
        $iterm connect [lindex $low_nets [expr {$index / 8}]]
        incr index
    }
    foreach net [concat $low_nets $high_nets] {
        $net setDoNotTouch 1
    }

    # Clock the flop from its own gate, whose enable is the flop's own output
    # A gate enable on a tie cell is a constant to the timer, and with scan enable held low by the functional
    # constraints the flop would be unclocked there. The flop's tied-low data clears its output, and so the gate's
    # enable, at the first edge after power-up or after a shift, and the gate stays shut from then on.
    set gated_clock [spare_net $module clock]
    $gated_clock setSigType CLOCK
    [$clock_gate findITerm GCLK] connect $gated_clock
    [$flop findITerm CLK] connect $gated_clock
    set flop_output [spare_net $module output]
    [$flop findITerm Q] connect $flop_output
    [$clock_gate findITerm GATE] connect $flop_output

    # Keep repair, resizing and hold fixing off the gates and ties
    # The flop and its clock gate stay free of the mark: their scan-enable, clock and chain nets are buffered by
    # repair and the tree, which can't reconnect a marked cell. Being fixed keeps them in place, and the spare check
    # holds their cells.
    foreach inst $cells {
        if {$inst ne $flop && $inst ne $clock_gate} {
            $inst setDoNotTouch 1
        }
    }
    incr module
}
puts "spares: [llength $module_places] modules built, [expr {[llength $module_places] * ([llength $lower_row] + [llength $upper_row])}] cells with their ties"

# Link each spare flop into a core chain
# The chains were stitched before the spares stood, so each spare flop goes between the two neighbours of a chain
# that it lengthens least, on a chain that is still short of its length, which keeps the chains within one flop of
# each other. No flop goes after a chain's last one, which has a reset so that the scan output is known after reset.
# Find the next flop's scan input behind a chain net, through the buffers and inverters that the placement left
proc scan_load {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 20 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return $iterm
                }
                set inst [$iterm getInst]
                if {[regexp {_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return "NULL"
}
proc chain_flops {index} {
    global spare_block
    set flops {}
    set net [[$spare_block findBTerm "scan_in\[$index\]"] getNet]
    while {[set load [scan_load $net]] ne "NULL"} {
        set flop [$load getInst]
        lappend flops $flop
        set net [[$flop findITerm Q] getNet]
    }
    return $flops
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set core_chain_count 8
set chains {}
set total 0
for {set index 0} {$index < $core_chain_count} {incr index} {
    set flops [chain_flops $index]
    lappend chains [lmap flop $flops {list $flop {*}[centre $flop]}]
    incr total [llength $flops]
}
set spare_flops {}
foreach inst [$spare_block getInsts] {
    if {[regexp {^spare_[0-9]+_sdfrbpq_} [$inst getName]]} {
        lappend spare_flops $inst
    }
}
incr total [llength $spare_flops]
set lengths [lmap chain $chains {llength $chain}]
set quotas {}
set longer [expr {$total % $core_chain_count}]
foreach length $lengths index [lsearch -all $lengths *] {
    set target [expr {$total / $core_chain_count + ($index < $longer ? 1 : 0)}]
    lappend quotas [expr {$target - $length}]
}
if {[tcl::mathfunc::min {*}$quotas] < 0} {
    error "spares: the core chains ($lengths) can't take [llength $spare_flops] spare flops evenly"
}
foreach spare $spare_flops {
    lassign [centre $spare] sx sy
    set best_cost inf
    set best {}
    for {set index 0} {$index < $core_chain_count} {incr index} {
        if {[lindex $quotas $index] == 0} {
            continue
        }
        set chain [lindex $chains $index]
        for {set position 0} {$position < [llength $chain] - 1} {incr position} {
            lassign [lindex $chain $position] - ax ay
            lassign [lindex $chain [expr {$position + 1}]] - bx by
            set cost [expr {abs($ax - $sx) + abs($ay - $sy) + abs($bx - $sx) + abs($by - $sy) - abs($ax - $bx) - abs($ay - $by)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $index $position]
            }
        }
    }
    lassign $best index position
    set chain [lindex $chains $index]
    set before [lindex $chain $position 0]
    set after [lindex $chain [expr {$position + 1}] 0]
    set after_scan [$after findITerm SCD]
    set link [$after_scan getNet]
    $after_scan disconnect
    [$spare findITerm SCD] connect $link
    $after_scan connect [[$spare findITerm Q] getNet]
    lset chains $index [linsert $chain [expr {$position + 1}] [list $spare $sx $sy]]
    lset quotas $index [expr {[lindex $quotas $index] - 1}]
}
puts "spares: [llength $spare_flops] spare flops linked into the core chains, now [join [lmap chain $chains {llength $chain}] {, }] flops long"
