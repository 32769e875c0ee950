# Power grid

# Full-load power estimate, from which the straps are sized
# At full load all 13 SRAMs read every cycle: 9 x 49.6 pJ and 4 x about 15 pJ at 133 MHz, 68 mW by their typical
# Liberty. With about 35 mW of cells the grid is sized for 120 mW, 100 mA per rail at 1.2 V. The limit is 1.6%
# (19 mV) per rail, and a resistor model of these straps and buses fed at the ten taps gave about 7 mV.

# Grid settings in microns
set rail_width 0.44
set strap_width 6.0
set strap_pitch 80.0
set strap_offset 20.0
set spread_width 2.0
set spread_rows 20
set sram_strap_width 2.0
set sram_strap_pitch 24.0
set bus_width 20.0
set bus_gap 4.0
set bus_inset 2.0
set jumper_overhang 3.0
set jumper_reach 12.0
set tap_width 20.0
set tap_gap 10.0

# Outline from the database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
proc units {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}
set die_points {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lappend die_points [list [microns [lindex $point 0]] [microns [lindex $point 1]]]
}
set die_width [tcl::mathfunc::max {*}[lmap point $die_points {lindex $point 0}]]
set die_height [tcl::mathfunc::max {*}[lmap point $die_points {lindex $point 1}]]

# Find the notch's inner corner, the one vertex of the die that lies inside its bounding box
foreach point $die_points {
    lassign $point x y
    if {$x > 0.0 && $x < $die_width && $y > 0.0 && $y < $die_height} {
        lassign $point notch_x notch_y
    }
}
if {![info exists notch_x]} {
    error "grid: the die has no notch"
}

# Take the core L from the rows, since the database keeps only the core's bounding box
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set core_x0 [tcl::mathfunc::min {*}[lmap box $row_boxes {lindex $box 0}]]
set core_y0 [tcl::mathfunc::min {*}[lmap box $row_boxes {lindex $box 1}]]
set core_x1 [tcl::mathfunc::max {*}[lmap box $row_boxes {lindex $box 2}]]
set core_y1 [tcl::mathfunc::max {*}[lmap box $row_boxes {lindex $box 3}]]
set core_corner_y [tcl::mathfunc::max {*}[lmap box $row_boxes {expr {[lindex $box 2] > $notch_x ? [lindex $box 3] : $core_y0}}]]
set core_corner_x [tcl::mathfunc::max {*}[lmap box $row_boxes {expr {[lindex $box 1] >= $core_corner_y ? [lindex $box 2] : $core_x0}}]]
set core_side [expr {$core_x1 - $core_x0}]
puts [format "grid: die %.0f x %.0f um, notch corner (%.1f, %.1f), core corner (%.1f, %.1f)" \
    $die_width $die_height $notch_x $notch_y $core_corner_x $core_corner_y]

# Join the supply pins of cells and SRAMs to the two rails
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre the Metal5 straps between rails, so that the via stacks on every rail pass beside them
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set spread_pitch [expr {$spread_rows * $row_height}]
set spread_offset [expr {($spread_rows / 2 + 0.5) * $row_height}]

# Rails on Metal1, TopMetal1 straps over the whole L with via stacks to every rail, and Metal5 straps that join them
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -spacing [expr {$strap_pitch / 2.0 - $strap_width}]
add_pdn_stripe -grid core -layer Metal5 -width $spread_width -pitch $spread_pitch -offset $spread_offset \
    -spacing [expr {$spread_pitch / 2.0 - $spread_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross each SRAM's upright Metal4 supply pins with Metal5 straps close enough that every band of VDD! gets one
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 4.0}] -spacing [expr {$sram_strap_pitch / 2.0 - $sram_strap_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Keep the straps out of the bus zones between the core L and the die edge while pdngen builds them
# pdngen lays straps over the core's bounding box, which here also covers the bus zones around the notch.
# The zones start just outside the core, so that the straps still reach the outermost rails.
set zone_clearance 2.5
set bus_zones [list \
    [list 0.0 0.0 $die_width [expr {$core_y0 - $zone_clearance}]] \
    [list 0.0 [expr {$core_y1 + $zone_clearance}] $notch_x $die_height] \
    [list [expr {$core_corner_x + $zone_clearance}] [expr {$core_corner_y + $zone_clearance}] $die_width $notch_y] \
    [list [expr {$core_corner_x + $zone_clearance}] [expr {$core_corner_y + $zone_clearance}] $notch_x $die_height]]
set zone_obstructions {}
foreach zone $bus_zones {
    foreach layer_name {Metal5 TopMetal1} {
        lassign $zone x0 y0 x1 y1
        lappend zone_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
            [units $x0] [units $y0] [units $x1] [units $y1]]
    }
}

# Build the straps and rails, with pins of its own left out
pdngen -dont_add_pins
foreach obstruction $zone_obstructions {
    odb::dbObstruction_destroy $obstruction
}

# Collect the TopMetal1 straps that pdngen laid, leaving out its short repair pieces
set straps {}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > 0.3 * [units $core_side]} {
                lappend straps [list $net_name [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
            }
        }
    }
}

# Supply bus positions from the die edge: VDD outside, VSS inside
# The buses stand just inside the outline, since the router's checker takes a wire on the notch's edge as a short.
set outer_near $bus_inset
set outer_far [expr {$bus_inset + $bus_width}]
set inner_near [expr {$outer_far + $bus_gap}]
set inner_far [expr {$inner_near + $bus_width}]

# Draw a TopMetal1 or Metal5 rectangle on a supply net, refusing one that would touch the other net
set top_layer [$tech findLayer TopMetal1]
set spread_layer [$tech findLayer Metal5]
proc supply_wire {net_name layer x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    set spacing [microns [$layer getSpacing]]
    foreach wire [[$block findNet $other] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer &&
                [microns [$box xMin]] < $x1 + $spacing && [microns [$box xMax]] > $x0 - $spacing &&
                [microns [$box yMin]] < $y1 + $spacing && [microns [$box yMax]] > $y0 - $spacing} {
                error [format "grid: %s on %s at (%.1f %.1f) to (%.1f %.1f) would touch %s at (%.1f %.1f) to (%.1f %.1f)" \
                    $net_name [$layer getName] $x0 $y0 $x1 $y1 $other [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
            }
        }
    }
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    odb::dbSBox_create $wire $layer [units $x0] [units $y0] [units $x1] [units $y1] STRIPE
}

# Make, or find, a TopVia1 array of so many rows and columns, with the kit's cut size, pitch and enclosures
# Each array is one via, since a wide wire needs two cuts or more in one via (MINIMUMCUT).
set cut_size 0.42
set cut_pitch 0.84
set cut_enclosure 0.42
proc top_via_array {rows columns} {
    global cut_size cut_pitch cut_enclosure
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set name "top_via_${rows}x${columns}"
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer Metal5]
    $params setCutLayer [$tech findLayer TopVia1]
    $params setTopLayer [$tech findLayer TopMetal1]
    $params setXCutSize [units $cut_size]
    $params setYCutSize [units $cut_size]
    $params setXCutSpacing [units [expr {$cut_pitch - $cut_size}]]
    $params setYCutSpacing [units [expr {$cut_pitch - $cut_size}]]
    $params setXBottomEnclosure [units 0.1]
    $params setYBottomEnclosure [units 0.1]
    $params setXTopEnclosure [units $cut_enclosure]
    $params setYTopEnclosure [units $cut_enclosure]
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
    return $via
}

# Fill a box, within which every cut must lie, with one TopVia1 array, and return its cut count
proc top_vias {net_name x0 y0 x1 y1} {
    global cut_size cut_pitch
    set columns [expr {int(floor(($x1 - $x0 - $cut_size) / $cut_pitch)) + 1}]
    set rows [expr {int(floor(($y1 - $y0 - $cut_size) / $cut_pitch)) + 1}]
    if {$columns < 1 || $rows < 1} {
        return 0
    }
    set wire [odb::dbSWire_create [[ord::get_db_block] findNet $net_name] ROUTED]
    odb::dbSBox_create $wire [top_via_array $rows $columns] [units [expr {0.5 * ($x0 + $x1)}]] \
        [units [expr {0.5 * ($y0 + $y1)}]] STRIPE
    return [expr {$rows * $columns}]
}

# Rails lie on the row edges, where pdngen put its via stacks
# Cuts on a strap keep clear of the stacks' own cuts on the rails, and jumpers end halfway between rails.
set rail_ys {}
foreach box $row_boxes {
    lappend rail_ys [lindex $box 1] [lindex $box 3]
}
set rail_ys [concat -1e6 [lsort -real -unique $rail_ys] 1e6]
set rail_clearance [expr {0.5 * $cut_size + ($cut_pitch - $cut_size) + 0.1}]

# Fill the stretch of a strap between two heights with TopVia1 arrays, one between each pair of rails
proc strap_vias {net_name x0 y0 x1 y1} {
    global rail_ys rail_clearance cut_enclosure
    set count 0
    foreach lower [lrange $rail_ys 0 end-1] upper [lrange $rail_ys 1 end] {
        set band_y0 [expr {max($y0, $lower + $rail_clearance)}]
        set band_y1 [expr {min($y1, $upper - $rail_clearance)}]
        if {$band_y1 > $band_y0} {
            incr count [top_vias $net_name [expr {$x0 + $cut_enclosure}] $band_y0 [expr {$x1 - $cut_enclosure}] $band_y1]
        }
    }
    return $count
}

# Height halfway between rails nearest to a given height
proc between_rails {y} {
    global rail_ys
    set best $y
    foreach lower [lrange $rail_ys 0 end-1] upper [lrange $rail_ys 1 end] {
        set middle [expr {0.5 * ($lower + $upper)}]
        if {$best == $y || abs($middle - $y) < abs($best - $y)} {
            set best $middle
        }
    }
    return $best
}

# Lay the buses along the tapped edges
# South edge over the whole width, north edge of the west leg, and an L along both notch edges.
supply_wire VDD $top_layer $core_x0 $outer_near $core_x1 $outer_far
supply_wire VSS $top_layer $core_x0 $inner_near $core_x1 $inner_far
supply_wire VDD $top_layer $core_x0 [expr {$die_height - $outer_far}] [expr {$notch_x - $outer_near}] [expr {$die_height - $outer_near}]
supply_wire VSS $top_layer $core_x0 [expr {$die_height - $inner_far}] [expr {$notch_x - $inner_near}] [expr {$die_height - $inner_near}]
supply_wire VDD $top_layer [expr {$notch_x - $outer_far}] [expr {$notch_y - $outer_far}] [expr {$notch_x - $outer_near}] $die_height
supply_wire VDD $top_layer [expr {$notch_x - $outer_far}] [expr {$notch_y - $outer_far}] $core_x1 [expr {$notch_y - $outer_near}]
supply_wire VSS $top_layer [expr {$notch_x - $inner_far}] [expr {$notch_y - $inner_far}] [expr {$notch_x - $inner_near}] [expr {$die_height - $inner_near}]
supply_wire VSS $top_layer [expr {$notch_x - $inner_far}] [expr {$notch_y - $inner_far}] $core_x1 [expr {$notch_y - $inner_near}]

# Join both ends of each strap to the buses of its edge
# A VSS strap runs on into the inner bus. A VDD strap can't cross that bus on its own layer, so it stops short
# of it, and a Metal5 jumper under the VSS bus carries it to the outer VDD bus, with TopVia1 cuts at both ends.
set jumpers 0
set cuts 0
foreach strap $straps {
    lassign $strap net_name x0 y0 x1 y1
    set top_edge [expr {$x1 <= $core_corner_x ? $die_height : $notch_y}]
    foreach {strap_end edge sign} [list $y0 0.0 -1.0 $y1 $top_edge 1.0] {
        set inner_middle [expr {$edge - $sign * 0.5 * ($inner_near + $inner_far)}]
        if {$net_name eq "VSS"} {
            supply_wire VSS $top_layer $x0 [expr {min($strap_end, $inner_middle)}] $x1 [expr {max($strap_end, $inner_middle)}]
            continue
        }
        set stop [expr {$edge - $sign * ($inner_far + $bus_gap)}]
        supply_wire VDD $top_layer $x0 [expr {min($strap_end, $stop)}] $x1 [expr {max($strap_end, $stop)}]
        set inside [between_rails [expr {$stop - $sign * $jumper_reach}]]
        set outer_middle [expr {$edge - $sign * 0.5 * ($outer_near + $outer_far)}]
        set outer_inside [expr {$edge - $sign * $outer_far}]
        set jx0 [expr {$x0 - $jumper_overhang}]
        set jx1 [expr {$x1 + $jumper_overhang}]
        supply_wire VDD $spread_layer $jx0 [expr {min($inside, $outer_middle)}] $jx1 [expr {max($inside, $outer_middle)}]
        incr cuts [strap_vias VDD $x0 [expr {min($inside, $stop)}] $x1 [expr {max($inside, $stop)}]]
        incr cuts [top_vias VDD [expr {$jx0 + $cut_enclosure}] [expr {min($outer_middle, $outer_inside) + $cut_enclosure}] \
            [expr {$jx1 - $cut_enclosure}] [expr {max($outer_middle, $outer_inside) - $cut_enclosure}]]
        incr jumpers
    }
}
puts "grid: [llength $straps] TopMetal1 straps, $jumpers Metal5 jumpers with $cuts TopVia1 cuts"

# Make the block's supply pins, exactly the tap shapes where the chip's TopMetal2 straps cross the outline
# Two sit on the west leg's north edge, two on the south edge and one at the notch's inner corner. The VDD tap
# lies on the outer bus at the outline and the VSS tap beside it on the inner bus, under the chip's VSS strap.
set north_edge [part_setting north_edge [expr {$core_side / 2.0}]]
set taps [list \
    north [expr {$core_x0 + $north_edge / 4.0}] \
    north [expr {$core_x0 + 3.0 * $north_edge / 4.0}] \
    south [expr {$core_x0 + $core_side / 4.0}] \
    south [expr {$core_x0 + 3.0 * $core_side / 4.0}] \
    corner $notch_x]
proc supply_pin {net_name name layer x0 y0 x1 y1} {
    set net [[ord::get_db_block] findNet $net_name]
    set bterm [$net get1stBTerm]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        $bterm setSpecial
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [units $x0] [units $y0] [units $x1] [units $y1]
    $pin setPlacementStatus FIRM
    puts [format "grid: %s tap %s on %s at (%.1f %.1f) to (%.1f %.1f)" $net_name $name [$layer getName] $x0 $y0 $x1 $y1]
}
foreach {edge tap_x} $taps {
    set vdd_x0 [expr {$tap_x - $tap_gap / 2.0 - $tap_width}]
    set vdd_x1 [expr {$tap_x - $tap_gap / 2.0}]
    set vss_x0 [expr {$tap_x + $tap_gap / 2.0}]
    set vss_x1 [expr {$tap_x + $tap_gap / 2.0 + $tap_width}]
    if {$edge eq "south"} {
        supply_pin VDD $edge $top_layer $vdd_x0 $outer_near $vdd_x1 $outer_far
        supply_pin VSS $edge $top_layer $vss_x0 $inner_near $vss_x1 $inner_far
    } elseif {$edge eq "north"} {
        supply_pin VDD $edge $top_layer $vdd_x0 [expr {$die_height - $outer_far}] $vdd_x1 [expr {$die_height - $outer_near}]
        supply_pin VSS $edge $top_layer $vss_x0 [expr {$die_height - $inner_far}] $vss_x1 [expr {$die_height - $inner_near}]
    } else {
        supply_pin VDD $edge $top_layer [expr {$notch_x - $outer_far}] [expr {$notch_y - $outer_far}] \
            [expr {$notch_x - $outer_near}] [expr {$notch_y - $outer_near}]
        supply_pin VSS $edge $top_layer [expr {$notch_x - $inner_far}] [expr {$notch_y - $inner_far}] \
            [expr {$notch_x - $inner_near}] [expr {$notch_y - $inner_near}]
    }
}

# Check that each rail is one connected grid at the floorplan
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}
puts "grid: done"
