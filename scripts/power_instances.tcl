# Power of every cell in the full-load workload's window, and the cells of the clock network

# Read the design, its constraints, parasitics and the workload's activity, as the power check does
source [file join [file dirname [info script]] power_setup.tcl]
read_activity $::env(POWER_VCD) $::env(POWER_SCOPE)

# The groups, as the power check reports them, for the totals to agree
report_power -format json -digits 6 > $::env(POWER_JSON)

# Every cell's power, one line each
set cells [get_cells -hierarchical *]
report_power -instances $cells -digits 7 > $::env(POWER_INSTANCES)

# Walk the clock network from the clock ports: buffers, inverters and gates that pass a clock on
set clock_cells [dict create]
set pending {}
# The flat layout names each clock port's net after the port.
foreach port {core_clk apb_clk} {
    set net [get_nets -quiet $port]
    if {$net eq ""} {
        error "power: no net $port at the clock port"
    }
    lappend pending $net
}
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $clock_cells $name]} {
            continue
        }
        set master [get_property $cell ref_name]
        if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
            continue
        }
        # A clock gate passes the clock from its clock pin only, not from its enables
        if {[regexp {^sg13g2_s?lgcp_} $master] && [get_property $pin lib_pin_name] ne "CLK"} {
            continue
        }
        dict set clock_cells $name 1
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set output_net [get_nets -quiet -of_objects $output]
            if {$output_net ne ""} {
                lappend pending $output_net
            }
        }
    }
}

# Each cell with its master, and whether it is in the clock network
set channel [open $::env(POWER_MASTERS) w]
foreach cell $cells {
    set name [get_full_name $cell]
    puts $channel "$name [get_property $cell ref_name] [expr {[dict exists $clock_cells $name] ? "clock" : "-"}]"
}
close $channel
puts "power: [llength $cells] cells, [dict size $clock_cells] of them in the clock network"
