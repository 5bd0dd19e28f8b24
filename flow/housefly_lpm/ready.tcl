source flow/housefly_lpm/setup.tcl
read_db $::env(READY_START)
read_constraints 1
read_spef $::env(READY_START_SPEF)
report_stage_timing ready_start

# Every wire stays as release 1.2 drew it here. This session edits the netlist alone and writes the
# list of pins that each net lost and gained, from which the wires are mended and the new pins routed.
set start_cells [llength [[block] getInsts]]
set start_scan_inputs {}
foreach inst [[block] getInsts] {
    set iterm [$inst findITerm SI]
    if {$iterm ne "NULL"} {
        dict set start_scan_inputs [$inst getName] [[$iterm getNet] getName]
    }
}
set start_dont_touch {}
foreach inst [[block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend start_dont_touch "inst [$inst getName]"
    }
}
foreach net [[block] getNets] {
    if {[$net isDoNotTouch]} {
        lappend start_dont_touch "net [$net getName]"
    }
}

# EDITS
set edits {}
set cleared {}
set lost {}
set gained {}
set joined {}
set used_ties {}

proc clear_dont_touch {object kind} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::cleared "$kind [$object getName]"
    }
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Only pins of logic cells move, and never onto or off a clock, scan enable or scan input. A net that
# feeds only scan inputs is a scan link and stays as it is, while a register output that feeds logic
# and the next scan input may gain a load. The tie nets of a spare cluster also hold the spare flop's
# clock and scan pins, which are tied.
proc check_editable {iterm net} {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK SE SI}} {
        error "ready: [[$iterm getInst] getName]/$pin is a clock or scan pin"
    }
    set logic_loads 0
    set scan_loads 0
    foreach other [$net getITerms] {
        set other_pin [[$other getMTerm] getName]
        if {[string match spare_* [[$other getInst] getName]] || ![$other isInputSignal]} {
            continue
        }
        if {$other_pin in {CLK SE GCLK}} {
            error "ready: [$net getName] is a clock or scan enable net"
        }
        incr [expr {$other_pin eq "SI" ? "scan_loads" : "logic_loads"}]
    }
    if {$scan_loads && !$logic_loads} {
        error "ready: [$net getName] is a scan link"
    }
    if {[$net getSigType] ne "SIGNAL"} {
        error "ready: [$net getName] is not a signal net"
    }
}

proc disconnect_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    check_editable $iterm $net
    clear_dont_touch $inst inst
    clear_dont_touch $net net
    dict lappend ::lost [$net getName] [list [$inst getName] $pin]
    lappend ::edits [format "disconnect %-34s %-40s" [$net getName] "[$inst getName]/$pin"]
    $iterm disconnect
}

proc connect_pin {inst pin net {note ""}} {
    set iterm [$inst findITerm $pin]
    check_editable $iterm $net
    clear_dont_touch $inst inst
    clear_dont_touch $net net
    $iterm connect $net
    dict lappend ::gained [$net getName] [list [$inst getName] $pin]
    lappend ::edits [string trimright [format "connect    %-34s %-40s %s" [$net getName] "[$inst getName]/$pin" $note]]
}

# Nearest spare of a kind that no edit has taken yet, from a point, as {inst distance}.
proc nearest_spare {kind point} {
    set best ""
    set best_distance inf
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![string match spare_*_$kind $name] || [dict exists $::joined $name]} {
            continue
        }
        set gap [distance [inst_center $inst] $point]
        if {$gap < $best_distance} {
            set best $inst
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "ready: no free spare $kind"
    }
    list $best $best_distance
}

proc join_spare {inst} {
    dict set ::joined [$inst getName] 1
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Registers at the start of a pin's fan-in cone, traced through logic up to a depth of 12.
proc cone_registers {net {depth 0}} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return [list port:[$net getName]]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || $depth >= 12} {
        return [list [$inst getName]]
    }
    set registers {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend registers {*}[cone_registers [$iterm getNet] [expr {$depth + 1}]]
        }
    }
    lsort -unique $registers
}

# Value of a cell's output for a dict of pin values, from the Liberty function.
proc cell_value {master values} {
    set function [get_property [lindex [get_lib_pins */$master/Y] 0] function]
    set expression [string map {* && + || ! !} $function]
    dict for {pin value} $values {
        set expression [regsub -all "\\m$pin\\M" $expression $value]
    }
    expr $expression
}

# The fewest pins of a gate to tie, and their values, so that the output follows the reset pin
# alone and still changes with it. The other pins are tried at every value.
proc reset_only_ties {master reset_pin other_pins} {
    set count [llength $other_pins]
    for {set size 1} {$size <= $count} {incr size} {
        for {set mask 0} {$mask < (1 << $count)} {incr mask} {
            set chosen {}
            for {set bit 0} {$bit < $count} {incr bit} {
                if {$mask & (1 << $bit)} {
                    lappend chosen [lindex $other_pins $bit]
                }
            }
            if {[llength $chosen] != $size} {
                continue
            }
            set free [lmap pin $other_pins {expr {$pin in $chosen ? [continue] : $pin}}]
            for {set tie 0} {$tie < (1 << $size)} {incr tie} {
                set tied {}
                for {set bit 0} {$bit < $size} {incr bit} {
                    dict set tied [lindex $chosen $bit] [expr {($tie >> $bit) & 1}]
                }
                set good 1
                set seen {}
                for {set reset 0} {$reset < 2 && $good} {incr reset} {
                    set outputs {}
                    for {set rest 0} {$rest < (1 << [llength $free])} {incr rest} {
                        set values [dict merge $tied [dict create $reset_pin $reset]]
                        for {set bit 0} {$bit < [llength $free]} {incr bit} {
                            dict set values [lindex $free $bit] [expr {($rest >> $bit) & 1}]
                        }
                        lappend outputs [cell_value $master $values]
                    }
                    if {[llength [lsort -unique $outputs]] != 1} {
                        set good 0
                    }
                    lappend seen [lindex $outputs 0]
                }
                if {$good && [lindex $seen 0] != [lindex $seen 1]} {
                    return $tied
                }
            }
        }
    }
    error "ready: no tie-off of $master leaves $reset_pin alone"
}

# RESPONSE READY
# ready = port_open & ~second entry valid. The inverter that drove the ready net keeps driving it, and
# its input becomes ~ready = NAND2(port_open, QN of the second entry valid), with port_open from a
# spare inverter on the port-open register's QN. A spare gate of drive 1 on the ready net itself, as
# first planned, was 57 to 143 ps short at SS, because that net carries the M7 wire to the port buffer.
# The ready register becomes the port-open register once its skid inputs are tied.
for {set channel 0} {$channel < 4} {incr channel} {
    set register [[block] findInst "u_xbar.ch_rsp_ready\[$channel\]\$_SDFF_PP0_"]
    set valid [[block] findInst "u_xbar.spare_valid\[$channel\]\$_SDFF_PP0_"]
    if {$register eq "NULL" || $valid eq "NULL"} {
        error "ready: channel $channel has no ready or second-entry valid register"
    }
    set open_net [[$register findITerm QN] getNet]
    set valid_net [[$valid findITerm QN] getNet]

    # Old ready net and its driver
    set driver ""
    foreach iterm [$open_net getITerms] {
        if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "ready: no inverter drives the ready net of channel $channel"
    }
    set ready_net [output_net $driver]

    # Spare NAND2 and inverter of one cluster, near the ready driver above all: a wire between them is
    # driven by the spare NAND2 of drive 1, one to the registers by their own outputs.
    set valid_point [pin_point [$valid findITerm QN]]
    set driver_point [pin_point [$driver findITerm A]]
    set open_point [pin_point [$register findITerm QN]]
    set best ""
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![string match spare_*_nand $name] || [dict exists $joined $name]} {
            continue
        }
        set prefix [string range $name 0 end-5]
        set inverter [[block] findInst ${prefix}_inv0]
        if {[dict exists $joined ${prefix}_inv0]} {
            set inverter [[block] findInst ${prefix}_inv1]
        }
        if {$inverter eq "NULL" || [dict exists $joined [$inverter getName]]} {
            continue
        }
        set here [inst_center $inst]
        set cost [expr {[distance $here $valid_point] + 3 * [distance $here $driver_point] + [distance $here $open_point]}]
        if {$best eq "" || $cost < [lindex $best 2]} {
            set best [list $inst $inverter $cost]
        }
    }
    lassign $best gate inverter
    join_spare $gate
    join_spare $inverter

    set open_true [odb::dbNet_create [block] ready_eco_port_open_$channel]
    set not_ready [odb::dbNet_create [block] ready_eco_not_ready_$channel]
    disconnect_pin $inverter A
    connect_pin $inverter A $open_net [format "spare %s %.2f um" [$inverter getName] \
        [microns [distance [inst_center $inverter] $open_point]]]
    disconnect_pin $gate A
    disconnect_pin $gate B
    disconnect_pin $driver A
    connect_pin $inverter Y $open_true
    connect_pin $gate A $open_true
    connect_pin $gate B $valid_net [format "spare %s %.2f um" [$gate getName] \
        [microns [distance [inst_center $gate] $valid_point]]]
    connect_pin $gate Y $not_ready
    connect_pin $driver A $not_ready [format "ready driver %.2f um from the spare" \
        [microns [distance [inst_center $gate] $driver_point]]]

    # Skid inputs of the ready register tied off
    set next_state [[[$register findITerm D] getNet] getFirstOutput]
    set gate_cell [$next_state getInst]
    set master [[$gate_cell getMaster] getName]
    set reset_pin ""
    set other_pins {}
    foreach iterm [$gate_cell getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set registers [cone_registers [$iterm getNet]]
        if {[llength $registers] && [llength [lsearch -all -inline -not -glob $registers u_reset_core.*]] == 0} {
            set reset_pin $pin
        } else {
            lappend other_pins $pin
        }
    }
    if {$reset_pin eq ""} {
        error "ready: no pin of [$gate_cell getName] follows the port reset alone"
    }
    set ties [reset_only_ties $master $reset_pin $other_pins]
    dict for {pin value} $ties {
        lassign [nearest_spare [expr {$value ? "tiehi" : "tielo"}] [pin_point [$gate_cell findITerm $pin]]] tie gap
        set net [output_net $tie]
        dict set used_ties [$tie getName] 1
        disconnect_pin $gate_cell $pin
        connect_pin $gate_cell $pin $net [format "tie %s %.2f um" [$tie getName] [microns $gap]]
    }
    puts [format "ready: channel %d, %s and %s feed %s, which drives %s; %s keeps %s alone with %s tied" \
        $channel [$inverter getName] [$gate getName] [$driver getName] [$ready_net getName] \
        [$gate_cell getName] $reset_pin [join [dict keys $ties] ", "]]
}

# REVISION
# Bit 0 moves from its tie-low to the tie-high beside it.
set low [[block] findInst "u_cfg_regs.u_revision.g_bit\[0\].u_low"]
set high [[block] findInst "u_cfg_regs.u_revision.g_bit\[0\].u_high"]
set bit_net [[$low findITerm L] getNet]
if {$bit_net eq "NULL" || [[$high findITerm H] getNet] ne "NULL"} {
    error "ready: REVISION bit 0 is not on its tie-low"
}
disconnect_pin $low L
connect_pin $high H $bit_net [format "tie %.2f um from its partner" [microns [distance [inst_center $low] [inst_center $high]]]]

# CHECKS
# No cell added or removed, and every scan input on the net that it had.
if {[llength [[block] getInsts]] != $start_cells} {
    error "ready: the cell count changed"
}
dict for {name net} $start_scan_inputs {
    if {[[[[block] findInst $name] findITerm SI] getNet] eq "NULL" ||
        [[[[[block] findInst $name] findITerm SI] getNet] getName] ne $net} {
        error "ready: the scan input of $name moved"
    }
}

# REPORTS
set channel [open $report_dir/ready_edits.rpt w]
puts $channel [join $edits \n]
close $channel
set channel [open $report_dir/ready_joined.rpt w]
puts $channel "# spare gates joined"
puts $channel [join [lsort [dict keys $joined]] \n]
puts $channel "# spare ties whose nets gained a load"
puts $channel [join [lsort [dict keys $used_ties]] \n]
close $channel
set channel [open $report_dir/ready_dont_touch.rpt w]
foreach entry $start_dont_touch {
    puts $channel "[expr {$entry in $cleared ? {cleared} : {kept}}] $entry"
}
close $channel

# Pins that each net lost and gained, with the M1 shapes of the pins, for the wire mending.
proc pin_shapes {inst_name pin} {
    set inst [[block] findInst $inst_name]
    set transform [$inst getTransform]
    set shapes {}
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                lappend shapes [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
            }
        }
    }
    return $shapes
}
set channel [open $report_dir/ready_pins.txt w]
foreach {kind pins} [list lost $lost gained $gained] {
    dict for {net entries} $pins {
        foreach entry $entries {
            lassign $entry inst pin
            puts $channel "$kind $net $inst $pin [pin_shapes $inst $pin]"
        }
    }
}

# The other pins of a net that gained one: the router may land on them when it draws the net again.
dict for {net entries} $gained {
    foreach iterm [[[block] findNet $net] getITerms] {
        set entry [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        if {$entry ni $entries} {
            puts $channel "target $net [lindex $entry 0] [lindex $entry 1] [pin_shapes {*}$entry]"
        }
    }
}
close $channel
puts "ready: [llength $edits] pin edits on [llength [lsort -unique [concat [dict keys $lost] [dict keys $gained]]]] nets,\
    [dict size $joined] spare gates joined, [dict size $used_ties] spare ties given loads,\
    dont_touch cleared on [llength $cleared] objects"

write_db $flow_dir/ready_edit.odb
write_def $flow_dir/ready_edit.def
write_verilog $flow_dir/ready_edit.v
