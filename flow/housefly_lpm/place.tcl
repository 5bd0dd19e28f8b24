# Global placement (FLOW_STEP global), then port buffers, repair and legal placement (FLOW_STEP
# detail). Continuous integration stops after the first.
source flow/housefly_lpm/setup.tcl
set step $::env(FLOW_STEP)

# GLOBAL PLACEMENT
if {$step eq "global"} {
    load_stage pdn
    read_constraints

    # The cells fill about a quarter of the free core, so the target density spreads them over
    # somewhat more than half of it. Cells swell where the routes would take over 90% of the
    # adjusted capacity: without that, a gcell edge in the engine region ended a track over it.
    # Repair and hold buffers later land beside the densest logic, at the edges of the pass-through
    # band, and took 14 gcell edges there one track over. A site of padding on each side keeps room
    # for them.
    set_placement_padding -global -left 1 -right 1
    global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.9 \
        -density 0.55 -random_seed 1
    source $block_dir/scan.tcl

    estimate_parasitics -placement
    report_stage_timing global_place

    check_constraints global_place
    check_macro_placement
    check_supply_connections 1
    finish_checks global_place
    save_stage global_place
    exit
}

# PORT BUFFERS AND REPAIR
load_stage global_place
read_constraints
estimate_parasitics -placement

buffer_ports -inputs -outputs

# Timing repair may take a port buffer out again and leave logic at the pin, which sign-off
# refuses. The net between each port and its buffer is kept as it is from here on.
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    if {[string match BUF* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
        $net setDoNotTouch 1
    }
}

set_placement_padding -global -left 1 -right 1
repair_design
detailed_placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage_timing place
report_cells place

check_constraints place
check_macro_placement
check_supply_connections
finish_checks place
save_stage place
