# SCAN CHAINS
# Chains 0 to 14 take the clk_core flops and chain 15 the clk_cfg ones. The flops of each clock are
# ordered along bands of eight rows, west to east and back, and cut into chains of equal length, so
# that no link inside a chain crosses the die.
set band_height [dbu 2.16]
set by_clock {}
foreach inst [scan_flops] {
    set clock [flop_clock $inst]
    if {$clock ni {clk_core clk_cfg}} {
        check_fault "scan flop [$inst getName] is clocked from '$clock'"
        continue
    }
    set box [$inst getBBox]
    set band [expr {([$box yMin] + [$box yMax]) / 2 / $band_height}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    dict lappend by_clock $clock [list $band [expr {$band % 2 ? -$x : $x}] $inst]
}

set chains {}
foreach {clock first last} {clk_core 0 14 clk_cfg 15 15} {
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 [dict get $by_clock $clock]]]
    set ordered [lmap entry $ordered {lindex $entry 2}]
    set pieces [expr {$last - $first + 1}]
    for {set piece 0} {$piece < $pieces} {incr piece} {
        set start [expr {$piece * [llength $ordered] / $pieces}]
        set end [expr {($piece + 1) * [llength $ordered] / $pieces - 1}]
        set flops [lrange $ordered $start $end]

        # A synchronizer stage at the end moves in front of the nearest other flop.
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
}

# STITCHING
# Each scan input takes the output of the flop before it. The RTL ties scan_out low through a
# buffer: the port moves onto a gate of the last flop's output with scan_en, and the buffer and tie
# cell go. The chains end on data flops that no reset clears, so the gate keeps scan_out low, as
# the RTL has it, outside shift.
set scan_enable [[[block] findBTerm scan_en] getNet]
set tied_nets {}
dict for {chain flops} $chains {
    set port [[block] findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "scan_in\[$chain\]"]
        $port connect $net
    }
    set position 0
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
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
global_connect

write_scan_report $scan_chain_count $report_dir
