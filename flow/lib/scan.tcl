# SCAN FLOPS AND CLOCK ROOTS
proc scan_flops {} {
    instances_of_master SDF*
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
