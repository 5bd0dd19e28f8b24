source flow/housefly_lpm/setup.tcl
read_def $flow_dir/ready.def
read_constraints 1

# The DEF keeps no dont_touch. The spares, revision ties and tie nets that the ECO left alone get
# it back, as release 1.2 set it.
set restored 0
set channel [open $report_dir/ready_dont_touch.rpt]
foreach line [split [read $channel] \n] {
    lassign $line state kind name
    if {$state ne "kept"} {
        continue
    }
    set object [expr {$kind eq "inst" ? [[block] findInst $name] : [[block] findNet $name]}]
    if {$object eq "NULL"} {
        error "ready_final: no $kind $name"
    }
    $object setDoNotTouch 1
    incr restored
}
close $channel
puts "ready_final: dont_touch set again on $restored objects"

# SPARE FLOPS
# A spare flop is on no chain: its name marks it and its clock pin is tied. Every other scan flop
# must be on a chain.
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

rename scan_flops all_scan_flops
proc scan_flops {} {
    set flops {}
    foreach inst [all_scan_flops] {
        if {![spare_flop $inst]} {
            lappend flops $inst
        }
    }
    return $flops
}

# ROUTER CHECK OF THE NEW WIRES
# The router's own checks, on every 10 um window that a new wire or via crosses, with the held
# wires now back as ordinary wires of their nets.
set windows {}
set dead_ends {}
set channel [open $flow_dir/ready_taps.txt]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "dead_end"} {
        lappend dead_ends [lindex $line 1]
    }
    if {[lindex $line 0] ni {tap route}} {
        continue
    }
    set net [[block] findNet [lindex $line 1]]
    set wire [$net getWire]
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        set x [expr {[$shape xMin] / [dbu 10]}]
        set y [expr {[$shape yMin] / [dbu 10]}]
        dict set windows "$x $y" 1
    }
}
close $channel
set violations 0
file delete $report_dir/ready_drc.rpt
dict for {window _} $windows {
    lassign $window x y
    set file $report_dir/ready_drc_window.rpt
    tool_drc_check $file [list [expr {$x * 10 - 0.5}] [expr {$y * 10 - 0.5}] [expr {$x * 10 + 10.5}] [expr {$y * 10 + 10.5}]]
    set count [count_report_entries $file "violation type:"]
    if {$count} {
        exec cat $file >> $report_dir/ready_drc.rpt
    }
    incr violations $count
}
puts "ready_final: $violations violations found by the router's check in [dict size $windows] windows around the new wires"
if {$violations} {
    check_fault "ready_final: $violations violations around the new wires, see $report_dir/ready_drc.rpt"
}

# CHECKS
check_placement -verbose
check_rows_filled
check_routed_layout final "" [lsort -unique $dead_ends]
check_supply_connections
write_scan_report $scan_chain_count $report_dir
finish_checks final
save_stage final

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $flow_dir/final.spef
read_spef $flow_dir/final.spef
report_stage_timing final
report_cells final
