# Hand-off views

# One corner in each session
# A timing model written with several corners loaded takes the slow corner's clock-to-output at every corner.
# The first session (HANDOFF_SHARED=1) extracts the routes once and writes the views that do not depend on the corner.
set corner $::env(HANDOFF_CORNER)
set shared [expr {[info exists ::env(HANDOFF_SHARED)] && $::env(HANDOFF_SHARED)}]
set design_top $::env(DESIGN_TOP)
set output_dir $::env(BUILD_DIR)
set work_dir [file join $output_dir work]
set platform_dir $::env(PLATFORM_DIR)
set spef_file [file join $output_dir $design_top.spef]
file mkdir $work_dir
set_thread_count $::env(THREADS)
puts "handoff: corner $corner"

# Read the corner's cells and SRAMs, then the final layout
set corner_key [dict get {slow SLOW typ TYP fast FAST} $corner]
define_corners $corner
read_liberty $::env(CELL_LIB_$corner_key)
foreach library $::env(MACRO_LIBS_$corner_key) {
    read_liberty $library
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Resistances for extraction, as sign-off takes them: the technology LEF's values, and for Via3, which the LEF leaves
# out, the 20 ohms of the other signal vias. The kit's setRC.tcl would set every via to a few milliohms.
proc restore_lef_resistances {} {
    set channel [open $::env(TECH_LEF)]
    set lef_text [read $channel]
    close $channel
    set tech [ord::get_db_tech]
    set layer_name ""
    set restored {}
    foreach line [split $lef_text "\n"] {
        set line [string trim [lindex [split $line "#"] 0]]
        if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
            set layer_name $name
        } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer_name} {
            set layer_name ""
        } elseif {$layer_name ne "" && [regexp {^RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [$tech findLayer $layer_name] setResistance $ohms
            lappend restored $layer_name
        }
    }
    if {[llength $restored] == 0} {
        error "handoff: $::env(TECH_LEF) gives no layer resistance"
    }
    if {"Via3" ni $restored} {
        [$tech findLayer Via3] setResistance 20.0
    }
    return [llength $restored]
}

# Copy a mode's constraints without their set_driving_cell lines
# A driving cell on the clock port would be counted into every arc of the timing model, and the lines name
# a cell of the slow library.
proc without_drivers {source target} {
    set channel [open $source]
    set lines [split [read $channel] "\n"]
    close $channel
    set channel [open $target w]
    foreach line $lines {
        if {![regexp {^\s*set_driving_cell\M} $line]} {
            puts $channel $line
        }
    }
    close $channel
}

# Read the functional constraints behind the built tree
set ::clock_tree_built 1
set driverless [file join $work_dir func_without_drivers.sdc]
without_drivers $::env(SDC_FUNC) $driverless
read_sdc $driverless

# Extract the routes once, for every corner
# The kit serves one set of extraction rules, so the one nominal extraction stands for every corner.
if {$shared} {
    restore_lef_resistances
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set raw_spef [file join $work_dir extracted.spef]
    write_spef $raw_spef
    set input [open $raw_spef]
    set output [open $spef_file w]
    puts $output "// Parasitics of $design_top, extracted once from the final database with the kit's one rule set"
    puts $output "// ([file tail $platform_dir]/rcx_patterns.rules), with the technology LEF's resistances."
    puts $output "// The same file serves every corner: slow, typ and fast. It holds the nominal wires; the block was signed off"
    puts $output "// with the wire capacitance 12% higher at the slow corner and 12% lower at the fast one (scale *C_UNIT)."
    fcopy $input $output
    close $input
    close $output
    file delete $raw_spef
    puts "handoff: wrote [file tail $spef_file]"
}
if {![file exists $spef_file]} {
    error "handoff: $spef_file is missing; the session with HANDOFF_SHARED=1 writes it first"
}

# Extract the routes again for the corner's timing model, as sign-off does
# Sign-off keeps the LEF's resistances and scales the wire capacitance by 1.12 at the slow corner and by 0.88 at the
# fast one, as flow/setup.tcl does for the flow's own timing.
set restored [restore_lef_resistances]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set nominal_spef [file join $work_dir timing_${corner}_nominal.spef]
set corner_spef [file join $work_dir timing_${corner}.spef]
write_spef $nominal_spef

# Scale the capacitance to the corner
set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set input [open $nominal_spef]
set output [open $corner_spef w]
set scaled 0
while {!$scaled && [gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $factor}] $unit"
        set scaled 1
    }
    puts $output $line
}
fcopy $input $output
close $input
close $output
if {!$scaled} {
    error "handoff: $nominal_spef has no C_UNIT"
}
read_spef $corner_spef
file delete $nominal_spef $corner_spef
puts "handoff: timing model on $restored layer resistances of the technology LEF, capacitance times $factor"

# Write the corner's timing model under the functional constraints, derates included
# Its setup and hold arcs then carry the block's on-chip variation, while its clock-to-output arcs stay nominal
# for the chip to derate. Port budgets count from the mean register clock arrival, which the model does not carry.
set library_file [file join $output_dir ${design_top}_${corner}.lib]
write_timing_model -corner $corner -library_name ${design_top}_${corner} $library_file
puts "handoff: wrote [file tail $library_file]"

if {!$shared} {
    puts "handoff: done"
    exit
}

# Write the netlist, with the SRAMs as instances
write_verilog [file join $output_dir $design_top.v]
puts "handoff: wrote $design_top.v"

# Decompose a rectilinear polygon into rectangles, one column between each pair of vertex x values
proc polygon_rectangles {points} {
    set xs [lsort -integer -unique [lmap point $points {lindex $point 0}]]
    set count [llength $points]
    set rectangles {}
    for {set index 0} {$index < [llength $xs] - 1} {incr index} {
        set left [lindex $xs $index]
        set right [lindex $xs $index+1]
        set middle [expr {($left + $right) / 2.0}]
        set crossings {}
        for {set corner 0} {$corner < $count} {incr corner} {
            lassign [lindex $points $corner] x1 y1
            lassign [lindex $points [expr {($corner + 1) % $count}]] x2 y2
            if {$y1 == $y2 && $middle > min($x1, $x2) && $middle < max($x1, $x2)} {
                lappend crossings $y1
            }
        }
        foreach {bottom top} [lsort -integer $crossings] {
            lappend rectangles [list $left $bottom $right $top]
        }
    }
    return $rectangles
}

# Take one rectangle out of a list of rectangles
proc subtract_rectangle {rectangles cut} {
    lassign $cut cx1 cy1 cx2 cy2
    set result {}
    foreach rectangle $rectangles {
        lassign $rectangle x1 y1 x2 y2
        if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
            lappend result $rectangle
            continue
        }
        if {$cx1 > $x1} { lappend result [list $x1 $y1 $cx1 $y2] }
        if {$cx2 < $x2} { lappend result [list $cx2 $y1 $x2 $y2] }
        set inner_left [expr {max($x1, $cx1)}]
        set inner_right [expr {min($x2, $cx2)}]
        if {$cy1 > $y1} { lappend result [list $inner_left $y1 $inner_right $cy1] }
        if {$cy2 < $y2} { lappend result [list $inner_left $cy2 $inner_right $y2] }
    }
    return $result
}

proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc rect_text {rectangle} {
    return "RECT [join [lmap value $rectangle {microns $value}]] ;"
}

# Take the outline and every pin shape from the final database
set die [$block getDieArea]
set outline [lmap point [[$block getDieAreaPolygon] getPoints] {
    expr {[llength $point] == 2 ? $point : [list [$point getX] [$point getY]]}
}]
set pin_shapes {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pin_shapes [$bterm getName] \
                [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Take each signal pin's antenna figures from the router's own abstract
set abstract_file [file join $work_dir abstract.lef]
write_abstract_lef $abstract_file
set channel [open $abstract_file]
set antenna {}
set pin_name ""
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin_name $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin_name} {
        set pin_name ""
    } elseif {$pin_name ne "" && [regexp {^\s*ANTENNA} $line]} {
        dict lappend antenna $pin_name [string trim $line]
    }
}
close $channel

# Write the abstract: the L as an overlap polygon, the pins as placed, and every layer from Metal1 to TopMetal1
# blocked over the L except round the pins
set obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set lef_file [file join $output_dir $design_top.lef]
set lef [open $lef_file w]
puts $lef "# Abstract of $design_top, written from the final database by flow/handoff.tcl"
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $design_top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design_top 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
puts $lef "  SYMMETRY X Y ;"
dict for {name shapes} $pin_shapes {
    set bterm [$block findBTerm $name]
    set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT} [$bterm getIoType]]
    set use [string map {SCAN SIGNAL TIEOFF SIGNAL RESET SIGNAL ANALOG SIGNAL} [$bterm getSigType]]
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION $direction ;"
    puts $lef "    USE $use ;"
    foreach line [expr {[dict exists $antenna $name] ? [dict get $antenna $name] : {}}] {
        puts $lef "    $line"
    }
    foreach shape $shapes {
        puts $lef "    PORT"
        puts $lef "      LAYER [lindex $shape 0] ;"
        puts $lef "        [rect_text [lrange $shape 1 end]]"
        puts $lef "    END"
    }
    puts $lef "  END $name"
}
puts $lef "  OBS"
puts $lef "    LAYER OVERLAP ;"
puts $lef "      POLYGON [join [lmap point $outline {string cat [microns [lindex $point 0]] " " [microns [lindex $point 1]]}]] ;"
set outline_rectangles [polygon_rectangles $outline]
set tech [ord::get_db_tech]
foreach layer_name $obstruction_layers {
    # Keep each pin's own layer free round the pin by the layer's spacing
    set spacing [[$tech findLayer $layer_name] getSpacing]
    set rectangles $outline_rectangles
    dict for {name shapes} $pin_shapes {
        foreach shape $shapes {
            lassign $shape shape_layer x1 y1 x2 y2
            if {$shape_layer eq $layer_name} {
                set rectangles [subtract_rectangle $rectangles \
                    [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]]
            }
        }
    }
    puts $lef "    LAYER $layer_name ;"
    foreach rectangle $rectangles {
        puts $lef "      [rect_text $rectangle]"
    }
}
puts $lef "  END"
puts $lef "END $design_top\n"
puts $lef "END LIBRARY"
close $lef
puts "handoff: wrote [file tail $lef_file], [dict size $pin_shapes] pins"

# Write a mode's constraints for the block's boundary, naming only ports and clocks
# The mode's SDC is run command by command in an interpreter of its own, in which every constraint command
# writes itself out with its variables expanded and its objects as port and clock queries. Comments, which hold
# the reasons for the exceptions, are kept. Port budgets lose their reference register, which is internal.
proc write_boundary_sdc {source target mode} {
    set recorder [interp create]
    $recorder eval {
        set ::clock_tree_built 1
        set ::lines {}
        proc quoted {words} {
            return "{[join $words]}"
        }
        proc get_ports {args} { return "\[get_ports [quoted $args]\]" }
        proc get_clocks {args} { return "\[get_clocks [quoted $args]\]" }
        proc all_inputs {} { return {[all_inputs]} }
        proc all_outputs {} { return {[all_outputs]} }
        proc all_clocks {} { return {[all_clocks]} }
        proc current_design {} { return {[current_design]} }
        proc at_mean_arrival {clock} { return [list -clock $clock] }
        proc source {args} {}
        # Write out every constraint command; stop at any other unknown command
        proc unknown {command args} {
            if {![regexp {^(set|create)_} $command]} {
                error "boundary constraints: no rule for $command"
            }
            lappend ::lines "$command [join $args]"
        }
    }
    set channel [open $source]
    set text [read $channel]
    close $channel
    set output {}
    set command ""
    foreach line [split $text "\n"] {
        append command $line "\n"
        if {![info complete $command]} {
            continue
        }
        set trimmed [string trim $command]
        set command ""
        if {$trimmed eq ""} {
            if {[lindex $output end] ne ""} { lappend output "" }
        } elseif {[string match "#*" $trimmed]} {
            # Leave out the source's title and the note on its helper for the mean arrival
            if {[llength $output] > 0 && ![string match "*mean clock arrival*" $trimmed]} { lappend output $trimmed }
        } else {
            $recorder eval {set ::lines {}}
            $recorder eval $trimmed
            lappend output {*}[$recorder eval {set ::lines}]
        }
    }
    interp delete $recorder

    set channel [open $target w]
    puts $channel "# Boundary constraints of hodder_gtl, mode $mode"
    puts $channel ""
    puts $channel "# Written by flow/handoff.tcl from the block's own constraints for this mode."
    puts $channel "# Input and output budgets count from the mean arrival of their clock at the block's registers. The"
    puts $channel "# Liberty views do not carry that mean arrival: doc/integration.rst gives it for each clock and corner,"
    puts $channel "# to be added to input budgets and taken from output budgets when the views are timed."
    puts $channel "# The reset bounds (set_max_delay from core_rst_n and apb_rst_n) count from the pin and are not in the"
    puts $channel "# Liberty views either: the chip's path to each reset pin gets what the block's own paths leave of its bound."
    foreach line $output {
        puts $channel $line
    }
    close $channel
}
foreach mode {func shift} {
    set source [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
    write_boundary_sdc $source [file join $output_dir ${design_top}_${mode}.sdc] $mode
    puts "handoff: wrote ${design_top}_${mode}.sdc"
}
puts "handoff: done"
