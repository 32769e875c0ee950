# SRAM clock leads of the final layout

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
set block [ord::get_db_block]
set report_file [file normalize $::env(LEADS_REPORT)]
set folder [file dirname $report_file]
file mkdir $folder
file delete $report_file

# Extract the routes and annotate both corners, as the final stage does
# The nominal SPEF that the extraction leaves is the final stage's own, so it is not kept twice.
puts "sram_leads: extracting the routes of $::env(INPUT_DB)"
extract_corner_parasitics $folder sram_leads
file delete [file join $folder sram_leads.spef]
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        error "sram_leads: clock [get_name $clock] is not propagated"
    }
}

# Find the timer's pin of a database pin
proc timer_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Arrival of the core clock's rising edge at a clock pin, the latest over the corners, which is the slow one
# The clock-tree stage measures the lead with the same procedures; a pin that no clock reaches stops the check.
proc clock_arrival {iterm} {
    set arrival [get_property [timer_pin $iterm] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
        error "sram_leads: no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($arrival)"
    }
    return $arrival
}

# Mean clock arrival at a list of register clock pins
proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [clock_arrival $iterm]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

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

# Collect each SRAM's clock pin and capture registers
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm A_CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "sram_leads: [$inst getName] has no clock net on A_CLK"
    }
    set capture_pins($iterm) [capture_clock_pins $inst]
    if {[llength $capture_pins($iterm)] == 0} {
        error "sram_leads: no capture register found behind [$inst getName]"
    }
    lappend sram_clock_pins $iterm
}
if {[llength $sram_clock_pins] == 0} {
    error "sram_leads: the database holds no SRAM"
}
puts "sram_leads: [llength $sram_clock_pins] SRAMs"

# Measure each lead
set leads {}
foreach iterm $sram_clock_pins {
    set name [[$iterm getInst] getName]
    set lead [sram_lead $iterm]
    lappend leads [list $name $lead [llength $capture_pins($iterm)]]
    puts [format "sram_leads: %-55s leads by %.4f ns, %d capture registers" $name $lead [llength $capture_pins($iterm)]]
}
set by_lead [lsort -real -index 1 $leads]
lassign [lindex $by_lead 0] least_name least_lead
lassign [lindex $by_lead end] largest_name largest_lead

# Write the report under a temporary name, so that a run that stops leaves none
set channel [open $report_file.partial w]
puts $channel "SRAM clock lead over the capture registers at the slow corner, final layout"
puts $channel "Database $::env(INPUT_DB)"
foreach entry $leads {
    lassign $entry name lead registers
    puts $channel [format "  %-55s %.4f ns %5d capture registers" $name $lead $registers]
}
puts $channel [format "Least lead %.4f ns at %s" $least_lead $least_name]
puts $channel [format "Largest lead %.4f ns at %s" $largest_lead $largest_name]
puts $channel "SRAMs [llength $leads]"
close $channel
file rename -force $report_file.partial $report_file
puts [format "sram_leads: leads %.4f to %.4f ns, report in %s" $least_lead $largest_lead $report_file]
