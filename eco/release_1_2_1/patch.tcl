# Metal-only patch of release 1.2.1

# The change request: EVENT_COUNT wraps from 0xFFFF to 0x0000 instead of saturating, and INFO reads version 0x02.
# The patch starts from release 1.2's final database and only disconnects and connects pins of its own cells, its
# spare cells and its tie cells. It adds, removes, moves and resizes nothing, keeps the fill, and routes only the
# nets whose pins it changed. The names below are those of release 1.2's database, whose checksums the make target
# checks before this script runs.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. flow setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports

# Find an instance's pin, failing on a name that the base does not hold
proc pin_of {inst_name pin_name} {
    global block
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "patch: no instance $inst_name in the base"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "patch: no pin $pin_name on $inst_name"
    }
    return $iterm
}
proc net_named {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "patch: no net $name in the base"
    }
    return $net
}

# Check that a pin is where the base has it, so that the patch never lands on another layout
proc expect {inst_name pin_name net_name} {
    set net [[pin_of $inst_name $pin_name] getNet]
    set found [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {$found ne $net_name} {
        error "patch: $inst_name/$pin_name is on $found, not on $net_name as in release 1.2"
    }
}

# Move a pin to another net, noting both nets as changed
set changed_nets [dict create]
set connections {}
proc move_pin {inst_name pin_name net_name reason} {
    global changed_nets connections
    set iterm [pin_of $inst_name $pin_name]
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "none" : [$old getName]}]

    # Lift the do-not-touch marks of the spares and tie nets for the change, and set them again after it
    set marked {}
    foreach object [list $inst $old [expr {$net_name eq "" ? "NULL" : [net_named $net_name]}]] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    if {$old ne "NULL"} {
        dict set changed_nets $old_name 1
        $iterm disconnect
    }
    if {$net_name ne ""} {
        $iterm connect [net_named $net_name]
        dict set changed_nets $net_name 1
    }
    foreach object $marked {
        $object setDoNotTouch 1
    }
    lappend connections [list $inst_name $pin_name $old_name [expr {$net_name eq "" ? "none" : $net_name}] $reason]
    puts "patch: $inst_name/$pin_name from $old_name to [expr {$net_name eq "" ? "none" : $net_name}]: $reason"
}

# Give a spare output a net of its own
proc new_net {name} {
    global block changed_nets
    if {[$block findNet $name] ne "NULL"} {
        error "patch: net $name exists already"
    }
    odb::dbNet_create $block $name
    dict set changed_nets $name 1
}

# Check that a spare is free: every input on its module's tie nets and its output open
proc expect_free_spare {inst_name} {
    global block
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![string match spare_* $inst_name]} {
        error "patch: $inst_name is not a spare cell of the base"
    }
    regexp {^spare_([0-9]+)_} $inst_name -> module
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            error "patch: spare $inst_name drives [$net getName] already"
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match "spare_${module}_low_*" [$net getName]])} {
            error "patch: spare $inst_name has an input off its module's ties"
        }
    }
}

# Check the base before any change
# The database names hold their brackets escaped.
expect _25483_ D {u_regs.counters\[0\].value\[12\]}
expect {u_regs.counters\[0\].value\[14\]$_DFFE_PP0P_} D _04603_
expect {u_regs.counters\[0\].value\[15\]$_DFFE_PP0P_} D _04605_
expect _25527_ Y _04605_
expect _24725_ A _03777_
expect load_slew22174 A _00845_
expect _24802_ A1 _02615_
expect _24802_ A2 _02168_
foreach spare {spare_03_mux2_0 spare_03_nor2_0 spare_03_xnor2_0 spare_03_nand2_0 spare_03_nand2_1 spare_03_and2_0 spare_03_inv_0 spare_03_or2_0 spare_01_buf_0} {
    expect_free_spare $spare
}
puts "patch: the base holds every pin and spare that the patch names"


# EVENT_COUNT wraps
# Its flops load only on a count, and the base holds them where all sixteen bits are ones. That condition enters
# each bit's logic through the NAND of bits 12 to 15, and bits 14 and 15 also through their own terms. Bit 12 held
# low at the NAND lets bits 0 to 13 count through 0xFFFF. Bit 14 then takes its old next value while bits 0 to 13
# are not all ones, and its inverse when they are, by a spare MUX2. Bit 15 is its inverse XNOR the carry out of
# bits 0 to 14, by a spare NOR2 and XNOR2. Sign-off's equivalence check proves the sixteen next values against the
# resynthesized RTL.
move_pin _25483_ D spare_03_low_3 "bit 12 held low in the all-ones condition of EVENT_COUNT"
move_pin spare_03_mux2_0 S _04598_ "bits 0 to 13 not all ones"
move_pin spare_03_mux2_0 A0 _04601_ "inverted bit 14"
move_pin spare_03_mux2_0 A1 _04603_ "bit 14's old next value"
new_net eco_event_count_14
move_pin spare_03_mux2_0 X eco_event_count_14 "next bit 14 of EVENT_COUNT, wrapping"
move_pin {u_regs.counters\[0\].value\[14\]$_DFFE_PP0P_} D eco_event_count_14 "bit 14 loads the wrapping value"
move_pin spare_03_nor2_0 A _04601_ "inverted bit 14"
move_pin spare_03_nor2_0 B _04598_ "bits 0 to 13 not all ones"
new_net eco_event_carry_15
move_pin spare_03_nor2_0 Y eco_event_carry_15 "carry into bit 15"
move_pin spare_03_xnor2_0 A _04604_ "inverted bit 15"
move_pin spare_03_xnor2_0 B eco_event_carry_15 "carry into bit 15"
new_net eco_event_count_15
move_pin spare_03_xnor2_0 Y eco_event_count_15 "next bit 15 of EVENT_COUNT, wrapping"
move_pin {u_regs.counters\[0\].value\[15\]$_DFFE_PP0P_} D eco_event_count_15 "bit 15 loads the wrapping value"
move_pin _25527_ Y "" "the saturating bit 15 drives nothing now"

# INFO reads version 0x02
# In the base bit 8 of the read response takes the INFO decode and counter 3's bit 8 through one NOR2B, whose
# inverted input is shared by INFO's and counter 3's addresses: ORing the INFO decode into its other input, by a
# spare OR2, takes INFO out and leaves the counter. The decode's own gate is of the smallest drive, and its wire to
# the spares beside the counter left 0.97 ns of transition there (trial E6 in the record of release 1.2.1), so a
# spare buffer of the nearest module on the other side takes it on, with the base's buffered copy of the decode,
# whose own wires stay as they are. Bit 9 of the response is the OAI21 (A1 or A2) NAND B1, and its critical path runs through B1. The
# executed read of INFO (the decode ANDed with the base's own net for execute_state and not access_write) clears
# both A inputs through spare gates, which sets bit 9 then and leaves it as it was otherwise, off that path.
move_pin spare_01_buf_0 A _00845_ "INFO decode"
new_net eco_info_decode
move_pin spare_01_buf_0 X eco_info_decode "INFO decode, buffered for the way to the spares beside the counter"
move_pin load_slew22174 A eco_info_decode "the decode's buffered copy is taken from the spare buffer, which unloads the decode"
move_pin spare_03_or2_0 A _03777_ "bit 8's NOR2B input A as the base has it"
move_pin spare_03_or2_0 B eco_info_decode "INFO decode"
new_net eco_info_8
move_pin spare_03_or2_0 X eco_info_8 "A, set on an INFO access"
move_pin _24725_ A eco_info_8 "INFO's version bit 0 no longer read"
move_pin spare_03_nand2_0 A eco_info_decode "INFO decode"
move_pin spare_03_nand2_0 B _00871_ "an executed read"
new_net eco_info_read_n
move_pin spare_03_nand2_0 Y eco_info_read_n "not an executed read of INFO"
move_pin spare_03_and2_0 A _02615_ "bit 9's OAI21 input A1 as the base has it"
move_pin spare_03_and2_0 B eco_info_read_n "not an executed read of INFO"
new_net eco_info_9_a1
move_pin spare_03_and2_0 X eco_info_9_a1 "A1, cleared on an executed read of INFO"
move_pin _24802_ A1 eco_info_9_a1 "bit 9's OAI21 takes the new A1"
move_pin spare_03_nand2_1 A _02168_ "bit 9's OAI21 input A2 as the base has it"
move_pin spare_03_nand2_1 B eco_info_read_n "not an executed read of INFO"
new_net eco_info_9_a2_n
move_pin spare_03_nand2_1 Y eco_info_9_a2_n "A2, cleared on an executed read of INFO, inverted"
move_pin spare_03_inv_0 A eco_info_9_a2_n "inverted A2"
new_net eco_info_9_a2
move_pin spare_03_inv_0 Y eco_info_9_a2 "A2, cleared on an executed read of INFO"
move_pin _24802_ A2 eco_info_9_a2 "bit 9's OAI21 takes the new A2"

# Drop the net that nothing drives or reads now
set dead [$block findNet _04605_]
if {$dead ne "NULL" && [llength [$dead getITerms]] == 0 && [llength [$dead getBTerms]] == 0} {
    dict unset changed_nets _04605_
    odb::dbNet_destroy $dead
}

# Destroy the changed nets' wires
set rerouted {}
dict for {name -} $changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
puts "patch: [llength $connections] pin connections changed, [llength $rerouted] nets to route again: [join $rerouted {, }]"

# Hold every other net as it is, and route the changed nets on Metal2 and Metal3 only
# The router moves neighbouring wires and takes any layer, so every other net is marked special for the routing,
# which the router leaves alone, and the routing layers are limited; the marks are taken off again after it. In the
# base every net that the patch changes has its wires on those two layers, so Metal4 and above, with Via3 and above,
# stay as they are.
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $changed_nets [$net getName]]} {
        $net setSpecial
        lappend held $net
    }
}
set_routing_layers -signal Metal2-Metal3 -clock Metal2-Metal3
global_route
detailed_route -output_drc [file join $reports patch_drc.rpt] -verbose 1
foreach net $held {
    $net clearSpecial
}
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $signal_bottom_layer-$signal_top_layer

# Fail on a routing or antenna fault: a repair here would add cells
set channel [open [file join $reports patch_drc.rpt]]
set drc_count [llength [regexp -all -inline -line {^\s*violation type:} [read $channel]]]
close $channel
set antenna_count [check_antennas -report_file [file join $reports patch_antennas.txt]]
set unrouted {}
foreach name $rerouted {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}

# Write the connection list for the record
set channel [open [file join $reports patch_connections.tsv] w]
puts $channel "instance\tpin\tfrom\tto\treason"
foreach connection $connections {
    puts $channel [join $connection \t]
}
close $channel

# Write the patched database, its DEF and its netlist
write_db [file join $::env(BUILD_DIR) final.odb]
write_def [file join $::env(BUILD_DIR) final.def]
write_verilog [file join $::env(BUILD_DIR) $design_top.v]

# Report timing on the extracted routes at both corners
extract_corner_parasitics $reports patch
foreach scene_name {slow fast} {
    set scene [sta::find_scene $scene_name]
    foreach check {max min} {
        set kind [expr {$check eq "max" ? "setup" : "hold"}]
        puts [format "patch: %s at %s, worst %.3f ns" $kind $scene_name [expr {[sta::worst_slack_scene $scene $check] * 1e9}]]
    }
}
report_checks -path_delay max -scenes slow -through [get_pins {spare_03_and2_0/X spare_03_inv_0/Y spare_03_xnor2_0/Y spare_03_mux2_0/X}] \
    -format full_clock_expanded > [file join $reports patch_paths.txt]
report_checks -path_delay min -scenes fast -through [get_pins {spare_03_and2_0/X spare_03_inv_0/Y spare_03_xnor2_0/Y spare_03_mux2_0/X}] \
    -format full_clock_expanded >> [file join $reports patch_paths.txt]

if {$drc_count > 0 || $antenna_count > 0 || [llength $unrouted] > 0} {
    error "patch: $drc_count routing and $antenna_count antenna violations, [llength $unrouted] changed nets unrouted"
}
puts "patch: written to $::env(BUILD_DIR)"
