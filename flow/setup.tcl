# Layout setup

# Kit views, as make passes them, or the kit's own where a run starts by hand
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set view_defaults [list \
    TECH_LEF $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef \
    CELL_LEF $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    CELL_LIB_SLOW $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    CELL_LIB_FAST $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    MACRO_LEFS [lmap master $sram_masters {string cat $kit_dir/sg13g2_sram/lef/$master.lef}] \
    MACRO_LIBS_SLOW [lmap master $sram_masters {string cat $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib}] \
    MACRO_LIBS_FAST [lmap master $sram_masters {string cat $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib}]]
foreach {name default} $view_defaults {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        set ::env($name) $default
    }
}
set design_top hodder_gtl
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Procedures for the steps that the router takes its own way, from the tool layer (PNR_HOOKS)
if {![info exists ::env(PNR_HOOKS)] || $::env(PNR_HOOKS) eq ""} {
    set ::env(PNR_HOOKS) [file normalize [file join [file dirname [info script]] .. tools pnr_hooks.tcl]]
}
if {![file exists $::env(PNR_HOOKS)]} {
    error "setup: no file of the router's procedures at $::env(PNR_HOOKS)"
}
source $::env(PNR_HOOKS)

# Settings of the part, where make names a file of them (FLOW_PART); without one the scripts keep release 1.3's
# A part's file sets ::part(NAME), and a script asks for a setting with the value that release 1.3 takes.
proc part_setting {name default} {
    if {[info exists ::part($name)]} {
        return $::part($name)
    }
    return $default
}
if {[info exists ::env(FLOW_PART)] && $::env(FLOW_PART) ne ""} {
    source $::env(FLOW_PART)
}

# Scan flop for each plain flop, with the same pins plus SCD and SCE
set scan_flop_map {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Signal layers, which leave TopMetal1 to the grid and TopMetal2 to the chip
set signal_bottom_layer Metal2
set signal_top_layer Metal5

# Pin the thread count
set_thread_count $::env(THREADS)
puts "setup: $::env(THREADS) threads"

# Name the corners, slow for setup and fast for hold
define_corners slow fast

# Read the cells, then the SRAMs, at both corners
read_liberty -corner slow $::env(CELL_LIB_SLOW)
read_liberty -corner fast $::env(CELL_LIB_FAST)
foreach library $::env(MACRO_LIBS_SLOW) {
    read_liberty -corner slow $library
}
foreach library $::env(MACRO_LIBS_FAST) {
    read_liberty -corner fast $library
}

# Read the previous stage's database, or the synthesized netlist with its views
if {[info exists ::env(INPUT_DB)] && $::env(INPUT_DB) ne ""} {
    puts "setup: reading $::env(INPUT_DB)"
    read_db $::env(INPUT_DB)
} else {
    puts "setup: reading $::env(NETLIST)"
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $design_top
}

# Read the functional constraints, keeping their messages for the placement's checks
with_output_to_variable sdc_messages {
    read_sdc $::env(SDC_FUNC)
}
puts -nonewline $sdc_messages

# Take the kit's wire resistance and capacitance
source $platform_dir/setRC.tcl

# Keep the cells that the kit reserves out of repair
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Route signals between Metal2 and Metal5 only, once the floorplan has laid the tracks
if {[info exists ::env(INPUT_DB)] && $::env(INPUT_DB) ne ""} {
    set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $signal_bottom_layer-$signal_top_layer
}

# Static ports: the functional constraints hold scan_en and test_mode low by case analysis, and repair leaves a net
# with a constant alone. Repair lifts the case analysis around its work, so that the enable and test-mode nets get
# buffer trees within the transition limit, then sets it again as the constraints have it.
set static_ports {scan_en test_mode}
proc free_static_ports {} {
    foreach port $::static_ports {
        unset_case_analysis [get_ports $port]
    }
}
proc hold_static_ports {} {
    foreach port $::static_ports {
        set_case_analysis 0 [get_ports $port]
    }
}

# Extraction as sign-off times the layout
# The kit's setRC.tcl, sourced above for the estimates, sets every via to a few milliohms. Extraction takes the
# technology LEF's resistances instead: 22 ohms a contact, 20 a signal via, 4 and 2.2 the top vias. The LEF leaves
# Via3's value out, and it takes the 20 ohms of the other signal vias. The kit serves one extraction rule set, for
# nominal wires; the slow corner takes 12% more wire capacitance and the fast corner 12% less, as sign-off's
# corner parasitics do, by the capacitance unit of the SPEF.
set corner_capacitance {slow 1.12 fast 0.88}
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
        error "setup: $::env(TECH_LEF) gives no layer resistance"
    }
    if {"Via3" ni $restored} {
        [$tech findLayer Via3] setResistance 20.0
    }
}

# Extract the routes and annotate each corner with its own parasitics; the nominal SPEF stays in the folder given
proc extract_corner_parasitics {folder tag} {
    restore_lef_resistances
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    set nominal [file join $folder ${tag}.spef]
    write_spef $nominal
    dict for {scene_name factor} $::corner_capacitance {
        set scaled [file join $folder ${tag}_${scene_name}.spef]
        set input [open $nominal]
        set output [open $scaled w]
        set found 0
        while {!$found && [gets $input line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
                set line "*C_UNIT [expr {$value * $factor}] $unit"
                set found 1
            }
            puts $output $line
        }
        fcopy $input $output
        close $input
        close $output
        if {!$found} {
            error "setup: $nominal has no capacitance unit"
        }
        read_spef -corner $scene_name $scaled
        file delete $scaled
    }
    # Read the constraints again, so that the port budgets count from the mean clock arrival on these parasitics,
    # as sign-off reads them; their reference register is picked when they are read
    read_sdc $::env(SDC_FUNC)
}
