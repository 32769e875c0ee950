# Metal-only patch of releases 1.3.1 and 2.0.1: the APB slave answers the held access only while its pin register
# shows an access phase

# The change request is rtl.patch beside this script. In the base the held access's answer, respond_done, is one net
# and its inverse another; the error answer's reset and link term, error_mode & (setup_seen | !idle), is one net into
# the gate that forms the inverse of respond_error. The patch makes respond_done' = respond_done & access_seen by a
# spare NOR2 of the inverses (not an access phase on the pins, not respond_done) and gives it to every load of
# respond_done. The base's own inverter of respond_done takes the new net, so that its output, which drove the loads
# of respond_done, now drives the loads of its inverse. The reset and link term is ANDed with select_pin by a spare
# AND2: since setup_seen needs select_pin and the orphan term needs access_seen, respond_error' = respond_error &
# select_pin, which equals the RTL's new respond_error. select_pin's own net has wires on Metal4 in both bases, so a
# spare NAND2 forms select_pin from the inverses of setup_seen and access_seen, whose nets run on Metal3 and below.
# Sign-off's equivalence checks prove the patched netlist against the synthesis of the RTL and against the RTL.
#
# The patch starts from the part's base, the final database of release 1.3 (PART=u16) or 2.0 (PART=u20), and only
# disconnects and connects pins of its own cells and its spare cells. It adds, removes, moves and resizes nothing,
# keeps the fill, and routes only the nets whose pins it changed. The names below are those of the bases' databases,
# whose checksums the make target checks before this script runs.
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
        error "patch: $inst_name/$pin_name is on $found, not on $net_name as in the base"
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


# The names of each base: the inverse of respond_done and the inverter that forms respond_done from it, the loads of
# respond_done, the loads of the inverse other than that inverter, the inverses of setup_seen and access_seen on the
# pins, the reset and link term and its one load, and the spare module beside the APB slave's gates (module 29 lies
# about 30 um from them in release 1.3, module 37 about 50 um in release 2.0)
if {![info exists ::env(ECO_PART)]} {
    error "patch: ECO_PART names no part"
}
switch -- $::env(ECO_PART) {
    u16 {
        set done_n _03940_
        set done_inverter _24990_
        set done_net _04157_
        set done_loads {{_35654_ B} {_42461_ A_N}}
        set done_n_loads {{_24774_ A}}
        set setup_n _14808_
        set access_n _21625_
        set error_term _14809_
        set error_load {_42460_ B1}
        set module 29
    }
    u20 {
        set done_n _01454_
        set done_inverter _49390_
        set done_net _25160_
        set done_loads {{_49395_ A}}
        set done_n_loads {{_25685_ C} {_49400_ A2}}
        set setup_n _25108_
        set access_n _25161_
        set error_term _25163_
        set error_load {_49394_ B1}
        set module 37
    }
    default {
        error "patch: no base is known for part $::env(ECO_PART)"
    }
}
set spare_nor [format spare_%02d_nor2_0 $module]
set spare_nand [format spare_%02d_nand2_0 $module]
set spare_and [format spare_%02d_and2_0 $module]

# Check the base before any change: every pin that the patch moves, and the pin count of the nets that it splits
expect $done_inverter A $done_n
expect $done_inverter Y $done_net
foreach load $done_loads {
    expect {*}$load $done_net
}
foreach load $done_n_loads {
    expect {*}$load $done_n
}
expect {*}$error_load $error_term
set expected_pins [dict create $done_n [expr {[llength $done_n_loads] + 2}] $done_net [expr {[llength $done_loads] + 1}] \
    $error_term 2]
dict for {net expected} $expected_pins {
    set pins [llength [[net_named $net] getITerms]]
    if {$pins != $expected} {
        error "patch: $net has $pins pins, not $expected as in the base"
    }
}
net_named $setup_n
net_named $access_n
foreach spare [list $spare_nor $spare_nand $spare_and] {
    expect_free_spare $spare
}
puts "patch: the base holds every pin and spare that the patch names"

# respond_done' = respond_done & access_seen, to every load of respond_done; the base's inverter gives its inverse
move_pin $spare_nor A $access_n "not an access phase on the pins"
move_pin $spare_nor B $done_n "not respond_done"
new_net eco_respond_done
move_pin $spare_nor Y eco_respond_done "respond_done only while the pins show an access phase"
foreach load $done_loads {
    move_pin {*}$load eco_respond_done "takes the gated respond_done"
}
move_pin $done_inverter A eco_respond_done "the base's inverter now inverts the gated respond_done"
foreach load $done_n_loads {
    move_pin {*}$load $done_net "takes the inverse of the gated respond_done"
}

# The error answer's reset and link term only while select_pin is 1
move_pin $spare_nand A $setup_n "not a setup phase on the pins"
move_pin $spare_nand B $access_n "not an access phase on the pins"
new_net eco_select
move_pin $spare_nand Y eco_select "select_pin: a setup or an access phase on the pins"
move_pin $spare_and A $error_term "error_mode & (setup_seen | !idle)"
move_pin $spare_and B eco_select "select_pin"
new_net eco_error_term
move_pin $spare_and X eco_error_term "the reset and link term while the pins show an access"
move_pin {*}$error_load eco_error_term "respond_error takes the gated term"
set patched_outputs [list $spare_nor/Y $spare_nand/Y $spare_and/X]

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

# Write the patched database and its DEF; make writes its netlist as it does for every stage
write_db [file join $::env(BUILD_DIR) final.odb]
write_def [file join $::env(BUILD_DIR) final.def]

# Report timing on the extracted routes at both corners
extract_corner_parasitics $reports patch
foreach scene_name {slow fast} {
    set scene [sta::find_scene $scene_name]
    foreach check {max min} {
        set kind [expr {$check eq "max" ? "setup" : "hold"}]
        puts [format "patch: %s at %s, worst %.3f ns" $kind $scene_name [expr {[sta::worst_slack_scene $scene $check] * 1e9}]]
    }
}
report_checks -path_delay max -scenes slow -through [get_pins $patched_outputs] -format full_clock_expanded \
    > [file join $reports patch_paths.txt]
report_checks -path_delay min -scenes fast -through [get_pins $patched_outputs] -format full_clock_expanded \
    >> [file join $reports patch_paths.txt]

if {$drc_count > 0 || $antenna_count > 0 || [llength $unrouted] > 0} {
    error "patch: $drc_count routing and $antenna_count antenna violations, [llength $unrouted] changed nets unrouted"
}
puts "patch: written to $::env(BUILD_DIR)"
