source flow/housefly_lpm/setup.tcl
load_stage epoch
read_constraints 1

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
puts "epoch: [expr {[llength [all_scan_flops]] - [llength [scan_flops]]}] spare flops left out of the chains"

# CHECKS
check_placement -verbose
check_rows_filled
check_routed_layout final ""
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
