# SCAN FLOPS AND CLOCK ROOTS
# Spare flops stand on no chain. Each is marked by its name and has its clock pin on a tie.
proc spare_flop {inst} {
    if {![string match spare_*_flop [$inst getName]]} {
        return 0
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        return 0
    }
    set driver [$clock getFirstOutput]
    expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

proc scan_flops {} {
    lmap inst [instances_of_master SDF*] {
        if {[spare_flop $inst]} {
            continue
        }
        set inst
    }
}

# The port that clocks a net, followed back through buffers, inverters and clock gates; empty when
# the net starts anywhere else.
proc clock_root {net} {
    if {[info exists ::clock_roots($net)]} {
        return $::clock_roots($net)
    }
    set root ""
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
        set root [[lindex $bterms 0] getName]
    } else {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            set input ""
            if {[string match ICG* $master]} {
                set input CLK
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set input A
            }
            if {$input ne ""} {
                set root [clock_root [[$inst findITerm $input] getNet]]
            }
        }
    }
    set ::clock_roots($net) $root
    return $root
}

proc flop_clock {inst} {
    clock_root [[$inst findITerm CLK] getNet]
}

# Synchronizer stages other than the last may not end a chain, since the chain's end feeds a port.
proc synchronizer_stage {inst} {
    regexp {(first|second)_stage} [$inst getName]
}

# CHAIN ORDER
# Position along bands of eight rows, west to east and back, so that no link inside a chain crosses
# the die.
proc serpentine_key {x y} {
    set band [expr {int($y / [dbu 2.16])}]
    list $band [expr {$band % 2 ? -$x : $x}]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine_order {flops} {
    set keyed [lmap flop $flops { list {*}[serpentine_key {*}[inst_center $flop]] $flop }]
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Cuts the ordered flops of one clock into the chains FIRST to LAST, of equal length. A synchronizer
# stage at a chain's end moves in front of the nearest other flop.
proc cut_scan_chains {ordered first last} {
    set chains {}
    set pieces [expr {$last - $first + 1}]
    for {set piece 0} {$piece < $pieces} {incr piece} {
        set start [expr {$piece * [llength $ordered] / $pieces}]
        set end [expr {($piece + 1) * [llength $ordered] / $pieces - 1}]
        set flops [lrange $ordered $start $end]
        set index [expr {[llength $flops] - 1}]
        while {$index > 0 && [synchronizer_stage [lindex $flops $index]]} {
            incr index -1
        }
        if {$index < [llength $flops] - 1} {
            set flops [concat [lrange $flops 0 [expr {$index - 1}]] [lrange $flops [expr {$index + 1}] end] \
                [list [lindex $flops $index]]]
        }
        dict set chains [expr {$first + $piece}] $flops
    }
    return $chains
}

# STITCHING
# Each scan input takes the output of the flop before it, and the chain's last output feeds the
# scan-out gate, an AND with scan_en, so that scan_out stays low outside shift as the RTL has it.
# The first stitching creates the gates and takes the RTL's tied scan outputs away. Stitching again
# moves each gate to its new last flop and removes the buffers that fed only old links.
proc stitch_scan_chains {chains} {
    set scan_enable [[[block] findBTerm scan_en] getNet]
    set tied_nets {}
    set old_links {}
    dict for {chain flops} $chains {
        set port [[block] findBTerm "scan_in\[$chain\]"]
        set net [$port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [block] "scan_in\[$chain\]"]
            $port connect $net
        }
        if {[$net isDoNotTouch]} {
            set net [[[[lindex [$net getITerms] 0] getInst] findITerm Y] getNet]
        }
        set position 0
        foreach flop $flops {
            set scan_input [$flop findITerm SI]
            if {[$scan_input getNet] ne "NULL"} {
                lappend old_links [$scan_input getNet]
            }
            $scan_input disconnect
            $scan_input connect $net
            set output [$flop findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] "scan_chain${chain}_$position"]
                $output connect $net
            }
            incr position
        }

        set gate [[block] findInst "scan_out_gate_$chain"]
        if {$gate ne "NULL"} {
            set input [$gate findITerm A]
            lappend old_links [$input getNet]
            $input disconnect
            $input connect $net
            $gate setLocation {*}[[lindex $flops end] getLocation]
            continue
        }
        set gate [odb::dbInst_create [block] [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$chain"]
        [$gate findITerm A] connect $net
        [$gate findITerm B] connect $scan_enable
        set net [odb::dbNet_create [block] "scan_out_gated_$chain"]
        [$gate findITerm Y] connect $net
        $gate setLocation {*}[[lindex $flops end] getLocation]
        $gate setPlacementStatus PLACED

        set port [[block] findBTerm "scan_out\[$chain\]"]
        set old_net [$port getNet]
        $port connect $net
        foreach iterm [$old_net getITerms] {
            set inst [$iterm getInst]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend tied_nets [$input getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $old_net
    }
    foreach net [lsort -unique $tied_nets] {
        if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            set tie [[lindex [$net getITerms] 0] getInst]
            puts "scan: [[$tie getMaster] getName] [$tie getName] drove only the scan outputs and is removed"
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }

    # Old links left without a load: buffers on them go, back to the net that a flop or port drives,
    # and a scan-only net of a flop's output is taken away. Nets are held by name, since a destroyed
    # object can't be asked anything.
    set removed 0
    set queue [lsort -unique [lmap net $old_links { $net getName }]]
    while {[llength $queue]} {
        set queue [lassign $queue name]
        set net [[block] findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set loaded 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set loaded 1
            }
        }
        if {$loaded} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch] && ![$net isDoNotTouch]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            if {$input ne "NULL"} {
                lappend queue [$input getName]
            }
        } elseif {[string match scan_chain* $name]} {
            $driver disconnect
            odb::dbNet_destroy $net
        }
    }
    if {$removed} {
        puts "scan: $removed buffers fed only old links and are removed"
    }
    global_connect
}

# Instance names as the netlist's hierarchy reads them, without the database's escapes.
proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

# CHAIN TRACE
# What a net reaches through buffers, inverters and the scan-out gates alone: scan inputs of flops
# and scan outputs, each with the inverters passed on the way.
proc scan_successors {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {([regexp {^(BUF|HB|INV)} $master] || [string match scan_out_gate_* [$inst getName]]) && $pin eq "A"} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {$inversions + [string match INV* $master]}]]
                }
            }
        }
    }
    return $found
}

# The flops of one chain in order, as far as the chain can be followed.
proc scan_chain_flops {chain} {
    set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set limit [llength [scan_flops]]
    while {$net ne "NULL" && [llength $flops] <= $limit} {
        set next [scan_successors $net]
        if {[llength $next] != 1 || [lindex $next 0 0] ne "flop"} {
            break
        }
        set flop [lindex $next 0 1]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    return $flops
}

# Follows each chain from scan_in[i] to scan_out[i], writes the chain table and the flop order, and
# counts a fault for a broken chain, a chain with two clocks or one that ends on a synchronizer stage.
# An SDFH flop drives only QN, so every flop inverts, and inverters on the way count too.
proc write_scan_report {chain_count directory} {
    set total [llength [scan_flops]]
    set table [open $directory/scan_chains.rpt w]
    set order [open $directory/scan_chain_flops.rpt w]
    puts $table [format "%-5s %-8s %6s %10s  %-12s %-12s %s" chain clock length inversions scan_in scan_out "first flop, last flop"]
    puts $order [format "%-5s %8s %10s  %s" chain position inversions flop]
    set stitched 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
        set flops {}
        set clocks {}
        set inversions 0
        set end ""
        while {1} {
            set next [scan_successors $net]
            if {[llength $next] != 1} {
                check_fault "scan chain $chain breaks after [llength $flops] flops: [llength $next] successors"
                break
            }
            lassign [lindex $next 0] kind object passed
            incr inversions $passed
            if {$kind eq "port"} {
                set end $object
                break
            }
            if {[llength $flops] > $total} {
                check_fault "scan chain $chain runs in a loop"
                break
            }
            incr inversions
            lappend flops $object
            dict set clocks [flop_clock $object] 1
            puts $order [format "%-5d %8d %10d  %s" $chain [llength $flops] $inversions [plain_name $object]]
            set net [[$object findITerm QN] getNet]
        }
        incr stitched [llength $flops]
        if {$end ne "scan_out\[$chain\]"} {
            check_fault "scan chain $chain ends at '$end', not at scan_out\[$chain\]"
        }
        if {[dict size $clocks] != 1} {
            check_fault "scan chain $chain has the clocks [dict keys $clocks]"
        }
        if {![llength $flops]} {
            continue
        }
        if {[synchronizer_stage [lindex $flops end]]} {
            check_fault "scan chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
        }
        puts $table [format "%-5d %-8s %6d %10d  %-12s %-12s %s %s" $chain [join [dict keys $clocks] /] \
            [llength $flops] $inversions "scan_in\[$chain\]" $end [plain_name [lindex $flops 0]] [plain_name [lindex $flops end]]]
    }
    if {$stitched != $total} {
        check_fault "scan chains hold $stitched flops of $total"
    }
    puts $table "\n$stitched flops in $chain_count chains"
    close $table
    close $order
    puts "scan: $stitched flops in $chain_count chains, report in $directory/scan_chains.rpt"
}
