# Scan chain stitching

# Chains: scan_in[0..7] and scan_out[0..7] on the core clock, scan_in[8] and scan_out[8] on the APB clock
set core_chain_count 8
set apb_chain 8
set stitch_band 60.0

# Collect the placed scan flops of one clock, in a serpentine over bands of rows from the south edge
# Odd bands run east to west, so that each chain covers one compact stretch of the L.
proc scan_flops_in_order {clock_name} {
    global scan_flop_map stitch_band
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set scan_masters [dict values $scan_flop_map]
    set keyed {}
    foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
            continue
        }
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($stitch_band * $dbu))}]
        set along [expr {$band % 2 == 0 ? $x : -$x}]
        lappend keyed [list $band $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Give a flop's output pin a net, which a kept register may lack
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

# Give a port a net of its own name if it has none
proc port_net {port_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $port_name"
    }
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create [ord::get_db_block] $port_name]
    }
    return [$bterm getNet]
}

# Drive a scan output from the chain's last flop, dropping the tie cell that held it low
proc connect_scan_out {port_name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set tie_net [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$tie_net eq "NULL"} {
        return
    }
    set loads 0
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
        foreach iterm [$tie_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
    }
}

# Tell whether a flop's reset pin comes from the design rather than a tie cell, looking through buffers and inverters
proc has_reset {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 1
        }
        set master [[$driver getMaster] getName]
        if {[string match "*tie*" $master]} {
            return 0
        }
        if {![string match "*_buf_*" $master] && ![string match "*_inv_*" $master]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

# Move the chain's last flop with a reset to its end, so that the scan output is known after reset
proc end_on_reset_flop {flops} {
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $flops $index]
        if {[has_reset $inst]} {
            return [concat [lreplace $flops $index $index] [list $inst]]
        }
    }
    error "scan stitch: no flop with a reset on a chain of [llength $flops]"
}

# Link flops into one chain from a scan input to a scan output
proc stitch_chain {index flops} {
    set flops [end_on_reset_flop $flops]
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }
    connect_scan_out "scan_out\[$index\]" $previous
    set first [[lindex $flops 0] getName]
    set last [[lindex $flops end] getName]
    puts "scan stitch: chain $index, [llength $flops] flops, from $first to $last"
}

# Split the core clock's flops into equal stretches, the first ones one longer where the count doesn't divide
set core_flops [scan_flops_in_order core_clk]
set core_count [llength $core_flops]
set core_chains {}
set start 0
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set length [expr {$core_count / $core_chain_count + ($chain < $core_count % $core_chain_count ? 1 : 0)}]
    lappend core_chains [lrange $core_flops $start [expr {$start + $length - 1}]]
    incr start $length
}

# A stretch of flops that all lack a reset (such as the object register file's storage) takes the nearest flop with
# a reset from the stretch after it, or else before it, in exchange for its own last flop, so that every chain can
# end on a flop with a reset. A stretch gives a flop only while it keeps another with a reset, and the search goes on
# to the stretches farther off: in a trial of the 20-unit part's narrowed clusters one stretch held a single flop
# with a reset, gave it, and then had none.
proc first_reset_index {flops from step} {
    for {set index $from} {$index >= 0 && $index < [llength $flops]} {incr index $step} {
        if {[has_reset [lindex $flops $index]]} {
            return $index
        }
    }
    return -1
}
proc reset_count {flops} {
    set count 0
    foreach inst $flops {
        if {[has_reset $inst]} {
            incr count
        }
    }
    return $count
}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set flops [lindex $core_chains $chain]
    if {[first_reset_index $flops 0 1] >= 0} {
        continue
    }
    set donor -1
    set candidates {}
    for {set distance 1} {$distance < $core_chain_count} {incr distance} {
        lappend candidates [expr {$chain + $distance}] 0 1 [expr {$chain - $distance}] end -1
    }
    foreach {other from step} $candidates {
        if {$other < 0 || $other >= $core_chain_count} {
            continue
        }
        set other_flops [lindex $core_chains $other]
        set start_index [expr {$from eq "end" ? [llength $other_flops] - 1 : 0}]
        set found [first_reset_index $other_flops $start_index $step]
        if {$found >= 0 && [reset_count $other_flops] >= 2} {
            set donor $other
            break
        }
    }
    if {$donor < 0} {
        error "scan stitch: no flop with a reset near chain $chain"
    }
    set given [lindex $other_flops $found]
    set taken [lindex $flops end]
    lset core_chains $chain [concat [lrange $flops 0 end-1] [list $given]]
    lset core_chains $donor [lreplace $other_flops $found $found $taken]
    puts "scan stitch: chain $chain has no flop with a reset, and takes [$given getName] from chain $donor"
}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    stitch_chain $chain [lindex $core_chains $chain]
}

# Put the APB clock's flops on the last chain
set apb_flops [scan_flops_in_order apb_clk]
stitch_chain $apb_chain $apb_flops

# Check that every scan flop is on a chain
set unstitched {}
foreach inst [[ord::get_db_block] getInsts] {
    set scan_in_pin [$inst findITerm SCD]
    if {$scan_in_pin ne "NULL" && [$scan_in_pin getNet] eq "NULL"} {
        lappend unstitched [$inst getName]
    }
}
if {[llength $unstitched] > 0} {
    error "scan stitch: [llength $unstitched] scan flops on no clock, for example [lindex $unstitched 0]"
}
puts "scan stitch: [expr {$core_count + [llength $apb_flops]}] flops on [expr {$core_chain_count + 1}] chains"
