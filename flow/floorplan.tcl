# L-shaped floorplan

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline settings in microns
# The first cut is a 2,080 um core. CORE_SIDE=area takes the side from the netlist instead, and a number sets it.
set core_side 2080.0
set target_utilization 0.50
set edge_margin 10.0
set bus_zone 56.0

# Measure the macros, and the cells as they will be after the scan swap
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[dict exists $scan_flop_map $master_name]} {
        set master [[ord::get_db] findMaster [dict get $scan_flop_map $master_name]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Derive the side at which macros and cells fill half of the L, which is three quarters of the square
set derived_side [expr {10.0 * ceil(sqrt(($macro_area + $cell_area) / $target_utilization / 0.75) / 10.0)}]
if {[info exists ::env(CORE_SIDE)] && $::env(CORE_SIDE) eq "area"} {
    set core_side $derived_side
} elseif {[info exists ::env(CORE_SIDE)] && $::env(CORE_SIDE) ne ""} {
    set core_side $::env(CORE_SIDE)
}
set arm [expr {$core_side / 2.0}]
puts [format "floorplan: macros %.0f um2, cells after scan %.0f um2, derived side %.0f um, side used %.0f um" \
    $macro_area $cell_area $derived_side $core_side]

# A part may give the L's bounding box apart from its notch, whose side is release 1.3's arm
# The derivative's box follows from its macro stacks and the corner zone (specification, Outline of release 2.0).
set notch_side [part_setting notch_side $arm]
set core_width [part_setting core_width $core_side]
set core_height [part_setting core_height $core_side]
set l_area [expr {$core_width * $core_height - $notch_side * $notch_side}]
if {[info exists ::part(core_width)]} {
    set square_side [expr {sqrt(($macro_area + $cell_area) / $target_utilization + $notch_side * $notch_side)}]
    puts [format "floorplan: box %.0f x %.0f um round a %.0f um notch, where a square at the target would be %.0f um" \
        $core_width $core_height $notch_side $square_side]
}
puts [format "floorplan: L core %.0f um2, utilization now %.1f%%" $l_area [expr {100.0 * ($macro_area + $cell_area) / $l_area}]]

# Place the core L inside the die, with room for the supply buses on the tapped edges
# The south edge, the west leg's north edge and both notch edges carry taps, the west and east edges none.
set core_x0 $edge_margin
set core_y0 $bus_zone
set die_width [expr {$core_width + 2.0 * $edge_margin}]
set die_height [expr {$core_height + 2.0 * $bus_zone}]
set core_corner_x [expr {$core_x0 + $core_width - $notch_side}]
set core_corner_y [expr {$core_y0 + $core_height - $notch_side}]
set notch_x [expr {$core_corner_x + $bus_zone}]
set notch_y [expr {$core_corner_y + $bus_zone}]
set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set core_polygon [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $core_corner_y \
    $core_corner_x $core_corner_y $core_corner_x $core_y1 $core_x0 $core_y1]

# Make the L-shaped die and core, whose rows leave out the notch
initialize_floorplan -site CoreSite -die_area $die_polygon -core_area $core_polygon
puts "floorplan: die [format %.0f $die_width] x [format %.0f $die_height] um, notch from ($notch_x, $notch_y)"

# Lay tracks on the cells' grid, 0.48 um across and 0.42 um along the rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Route signals between Metal2 and Metal5 only
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $signal_bottom_layer-$signal_top_layer

# Block the notch, which belongs to the link receiver bank, on every layer
# The routing obstruction stands 2 um off the notch edges, so that pins and buses on those edges keep their spacing.
set notch_clearance 2.0
set notch_box [list $notch_x $notch_y $die_width $die_height]
set notch_obstruction [list [expr {$notch_x + $notch_clearance}] [expr {$notch_y + $notch_clearance}] $die_width $die_height]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        create_obstruction -region $notch_obstruction -layer [$layer getName]
    }
}
create_blockage -region $notch_box

# Pin pitch in tracks on each layer, and pin size along and across the edge
set pin_pitch_metal2 [expr {4 * 0.48}]
set pin_pitch_metal3 [expr {4 * 0.42}]
set pin_length 0.72
set pin_width 0.20
set corner_pin_offset 20.0
set notch_pin_inset 0.5

# Place a list of ports in order along one edge, on that layer's tracks, each pin at the edge
# The side is the direction the edge faces. Pins on the notch's edges stand 0.5 um inside them, since the
# router's checker takes a pin on a notch edge as a short with the outside.
proc place_pins_along {ports layer side edge start step inset} {
    global pin_length pin_width
    set along $start
    set reach [expr {$inset + $pin_length / 2.0}]
    foreach port $ports {
        if {$side in {south north}} {
            set x [expr {0.48 * round($along / 0.48)}]
            set y [expr {$side eq "south" ? $edge + $reach : $edge - $reach}]
            set size [list $pin_width $pin_length]
        } else {
            set x [expr {$side eq "west" ? $edge + $reach : $edge - $reach}]
            set y [expr {0.42 * round($along / 0.42)}]
            set size [list $pin_length $pin_width]
        }
        place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
        set along [expr {$along + $step}]
    }
}

# Order the bits of a bus from bit 0
proc ports_in_order {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# Put the object stream and the core clock on the notch edges, starting at the inner corner
# Candidates 2k and the stream's control climb the vertical edge, candidates 2k+1 follow the clock east.
set vertical_notch_pins [concat [ports_in_order obj_valid] [ports_in_order obj_first] \
    [ports_in_order obj_event*] [lrange [ports_in_order obj_data*] 0 31]]
set horizontal_notch_pins [concat [ports_in_order core_clk] [lrange [ports_in_order obj_data*] 32 63]]
place_pins_along $vertical_notch_pins Metal3 east $notch_x [expr {$notch_y + $corner_pin_offset}] $pin_pitch_metal3 $notch_pin_inset
place_pins_along $horizontal_notch_pins Metal2 north $notch_y [expr {$notch_x + $corner_pin_offset}] $pin_pitch_metal2 $notch_pin_inset

# Centre the decision port on the south edge at the corner square's east side
set decision_pins [concat [ports_in_order dec_valid] [ports_in_order dec_error] \
    [ports_in_order dec_event*] [ports_in_order dec_word*]]
set decision_start [expr {$core_corner_x - 0.5 * $pin_pitch_metal2 * [llength $decision_pins]}]
place_pins_along $decision_pins Metal2 south 0.0 $decision_start $pin_pitch_metal2 0.0

# Centre APB, resets and test on the west edge of the corner square, or where the part puts their centre
set west_pins [concat [ports_in_order apb_clk] [ports_in_order apb_rst_n] [ports_in_order apb_psel] \
    [ports_in_order apb_penable] [ports_in_order apb_pwrite] [ports_in_order apb_paddr*] \
    [ports_in_order apb_pwdata*] [ports_in_order apb_prdata*] [ports_in_order apb_pready] \
    [ports_in_order apb_pslverr] [ports_in_order core_rst_n] [ports_in_order test_mode] \
    [ports_in_order scan_en] [ports_in_order scan_in*] [ports_in_order scan_out*]]
set west_start [expr {$core_y0 + [part_setting west_pin_centre [expr {0.5 * $arm}]] - 0.5 * $pin_pitch_metal3 * [llength $west_pins]}]
place_pins_along $west_pins Metal3 west 0.0 $west_start $pin_pitch_metal3 0.0

# Check that every port has been placed
set unplaced_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced_ports [$bterm getName]
    }
}
if {[llength $unplaced_ports] > 0} {
    error "floorplan: ports without a place: $unplaced_ports"
}
puts "floorplan: [llength [$block getBTerms]] ports placed"

# Macro sizes from their views
set wide_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set narrow_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x16_c2_bm_bist]
set wide_width [expr {double([$wide_master getWidth]) / $dbu}]
set narrow_width [expr {double([$narrow_master getWidth]) / $dbu}]
set sram_height [expr {double([$wide_master getHeight]) / $dbu}]

# Macro spacing in microns
# The unit channels between facing parameter SRAMs carry every DIN, BM and DOUT wire of both SRAMs and the operand
# buses, and all of them enter at the channel's mouth on the corner side. With 100 um channels, 40 um between SRAM
# backs and 20 um at the arms' far ends, global routing at the kit's usual adjustment overflowed on 7,251 tracks at
# those mouths and beside the SRAMs' far ends. 148 um channels, taken from the backs (12 um, which leaves each
# back its 6 um halo), and 58 um at the far ends, the widest gap that stays free of cells, cut that to 1,591 with
# the placement of flow/place.tcl (runs/route_congestion.rst). Each setting may be overridden from make's command
# line for trials.
set macro_halo 6.0
set back_gap [expr {[info exists ::env(BACK_GAP)] && $::env(BACK_GAP) ne "" ? $::env(BACK_GAP) : 12.0}]
set lookup_gap 40.0
set unit_channel [expr {[info exists ::env(UNIT_CHANNEL)] && $::env(UNIT_CHANNEL) ne "" ? $::env(UNIT_CHANNEL) : 148.0}]
set far_margin 20.0
set end_margin [expr {[info exists ::env(END_MARGIN)] && $::env(END_MARGIN) ne "" ? $::env(END_MARGIN) : 58.0}]
set register_file_band 300.0
set narrow_channel 60.0

# Find the macros of one master under one instance path, in the order of the index in their path
proc find_macros {master_name path_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq $master_name && [regexp $path_pattern $name]} {
            set index 0
            regexp {(\d+)\D*$} [regsub $path_pattern $name ""] -> index
            lappend found [list $index $name $inst]
        }
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -index 1 $found]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Orientation from the side the pins face and the end that holds bit 0
proc orientation_for {pins_face bit0_end} {
    return [dict get {north,west MX north,east R180 south,west R0 south,east MY} $pins_face,$bit0_end]
}

# Place a macro with its lower left corner on the row and site grid
proc place_on_grid {inst x y orientation} {
    set x [expr {0.48 * round($x / 0.48)}]
    set y [expr {3.78 * round($y / 3.78)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-50s %-5s at (%.2f, %.2f)" [$inst getName] $orientation $x $y]
}

# Place a macro in an arm, from its box in the arm's own axes
# An arm's p axis runs across it from the side nearest the inner corner, its q axis outward from the corner.
# The north arm and the east arm are each other's image under a half turn about the inner corner.
proc place_in_arm {arm_name inst p0 q0 width height pins_toward_corner} {
    global core_corner_x core_corner_y
    if {$arm_name eq "north"} {
        set x [expr {$core_corner_x - $p0 - $width}]
        set y [expr {$core_corner_y + $q0}]
        set pins_face [expr {$pins_toward_corner ? "south" : "north"}]
        set bit0_end west
    } else {
        set x [expr {$core_corner_x + $p0}]
        set y [expr {$core_corner_y - $q0 - $height}]
        set pins_face [expr {$pins_toward_corner ? "north" : "south"}]
        set bit0_end east
    }
    place_on_grid $inst $x $y [orientation_for $pins_face $bit0_end]
}

# Stack a cluster's macros in its arm
# Nearest the corner lie a band for the operand registers and the pair-mass unit, then the lookup SRAMs facing
# that band. The parameter SRAMs follow in facing pairs around a channel that holds the units they feed.
# Their near ends leave a free column along the corner side, through which operands and mass reach the channels.
# The stack is laid out over the notch's side from the inner corner in both arms. An arm holds the part's
# arm_parameters SRAMs (all of them in release 1.3), and the procedure returns those left over.
proc place_cluster {arm_name cluster_path} {
    global wide_width narrow_width sram_height back_gap lookup_gap unit_channel far_margin end_margin notch_side
    set arm $notch_side
    set lookups [find_macros RM_IHPSG13_1P_256x16_c2_bm_bist "^${cluster_path}\[./\]"]
    set all_parameters [find_macros RM_IHPSG13_1P_256x64_c2_bm_bist "^${cluster_path}\[./\]"]
    set in_arm [part_setting arm_parameters [llength $all_parameters]]
    set parameters [lrange $all_parameters 0 [expr {$in_arm - 1}]]
    set pairs [expr {([llength $parameters] + 1) / 2}]
    set stack [expr {$sram_height + $pairs * (2 * $sram_height + $unit_channel + $back_gap) + $far_margin}]
    set band [expr {$arm - $stack}]
    if {$band < 100.0} {
        error "floorplan: $cluster_path needs [format %.0f $stack] um of its arm, which leaves no logic band"
    }
    puts [format "floorplan: %s in the %s arm, logic band %.0f um, free column %.0f um" \
        $cluster_path $arm_name $band [expr {$arm - $end_margin - $wide_width}]]
    set near_end [expr {$arm - $end_margin - $wide_width}]
    set p $near_end
    foreach inst $lookups {
        place_in_arm $arm_name $inst $p $band $narrow_width $sram_height 1
        set p [expr {$p + $narrow_width + $lookup_gap}]
    }
    set q [expr {$band + $sram_height + $back_gap}]
    foreach inst $parameters {
        set facing_up [expr {[lsearch $parameters $inst] % 2 == 0}]
        place_in_arm $arm_name $inst $near_end $q $wide_width $sram_height [expr {!$facing_up}]
        set q [expr {$q + $sram_height + ($facing_up ? $unit_channel : $back_gap)}]
    }
    return [lrange $all_parameters $in_arm end]
}

# Place cluster 0 in the north arm and cluster 1 in the east arm
set left_over [concat [place_cluster north u_cluster0] [place_cluster east u_cluster1]]

# Place the instruction SRAM below the register file band, pins up, with its low-order outputs at its east end
set instruction_srams [find_macros RM_IHPSG13_1P_256x64_c2_bm_bist {^u_seq[./]}]
if {[llength $instruction_srams] != 1} {
    error "floorplan: expected one instruction SRAM under u_seq, found [llength $instruction_srams]"
}
set instruction_x [expr {$core_corner_x - 2.0 * $far_margin - $wide_width}]
set instruction_y [expr {$core_corner_y - $register_file_band - $sram_height}]
place_on_grid [lindex $instruction_srams 0] $instruction_x $instruction_y [orientation_for north east]

# Place the parameter SRAMs that the arms leave over, in the 20-unit part each cluster's fifth, as one facing pair in
# the corner square's west side: below the instruction SRAM, back to back with it, from the arms' end margin at the
# west edge, cluster 0's above and cluster 1's below a unit channel that holds both clusters' last two units. They
# stay out of the band between the instruction SRAM and the corner, which the register file, crossbars and
# instruction register keep (specification, Floorplan of release 2.0).
if {[llength $left_over] > 0} {
    if {[llength $left_over] != 2 || ![part_setting corner_pair 0]} {
        error "floorplan: [llength $left_over] parameter SRAMs left over by the arms, and no place for them"
    }
    set pair_x [expr {$core_x0 + $end_margin}]
    if {[part_setting corner_pair_south_margin ""] ne ""} {
        set pair_bottom_y [expr {$core_y0 + [part_setting corner_pair_south_margin ""]}]
        set pair_top_y [expr {$pair_bottom_y + $sram_height + $unit_channel}]
    } else {
        set pair_top_y [expr {$instruction_y - $back_gap - $sram_height}]
        set pair_bottom_y [expr {$pair_top_y - $unit_channel - $sram_height}]
    }
    place_on_grid [lindex $left_over 0] $pair_x $pair_top_y [orientation_for south east]
    place_on_grid [lindex $left_over 1] $pair_x $pair_bottom_y [orientation_for north east]
    puts [format "floorplan: corner pair from x %.0f um, channel %.0f to %.0f um, %.0f um above the core's south edge" \
        $pair_x [expr {$pair_bottom_y + $sram_height}] $pair_top_y [expr {$pair_bottom_y - $core_y0}]]
}

# Check that every macro has been placed
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        error "floorplan: macro [$inst getName] was not placed"
    }
}

# Cut the rows under the macros and their halos, and drop the row pieces left in narrow gaps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $narrow_channel -row_min_height [expr {$narrow_channel / 2.0}]

# Keep cells out of every narrow gap between two macros, or between a macro and the core edge
proc block_gap {x0 y0 x1 y1} {
    if {$x1 > $x0 && $y1 > $y0} {
        create_blockage -region [list $x0 $y0 $x1 $y1]
        puts [format "floorplan: blocked gap (%.1f %.1f) to (%.1f %.1f)" $x0 $y0 $x1 $y1]
    }
}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
foreach first $macro_boxes {
    lassign $first ax0 ay0 ax1 ay1
    foreach second $macro_boxes {
        lassign $second bx0 by0 bx1 by1
        set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$by0 >= $ay1 && $by0 - $ay1 < $narrow_channel && $overlap_x > 0} {
            block_gap [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0
        }
        if {$bx0 >= $ax1 && $bx0 - $ax1 < $narrow_channel && $overlap_y > 0} {
            block_gap $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]
        }
    }
    if {$ax0 - $core_x0 < $narrow_channel} {
        block_gap $core_x0 $ay0 $ax0 $ay1
    }
    if {$core_x1 - $ax1 < $narrow_channel} {
        block_gap $ax1 $ay0 $core_x1 $ay1
    }
    if {$ay0 - $core_y0 < $narrow_channel} {
        block_gap $ax0 $core_y0 $ax1 $ay0
    }
    if {$core_y1 - $ay1 < $narrow_channel} {
        block_gap $ax0 $ay1 $ax1 $core_y1
    }
}

# Report the floorplan
puts "floorplan: [llength [$block getRows]] rows"
report_design_area

# Swap in the scan flops while no grid stands, then build the grid
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] grid.tcl]

# Write the floorplan for the placement
write_db [file join $::env(BUILD_DIR) floorplan.odb]
write_def [file join $::env(BUILD_DIR) floorplan.def]
puts "floorplan: written to $::env(BUILD_DIR)"
