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

# REVISION TIES
# Both ties of each REVISION bit stand together beside the read data registers, so that a metal
# change can move the bit from one to the other. The ties and their nets are dont_touch from here
# on, because repair otherwise moves each tie to its loads and buffers its net.
set read_x 0
set read_y 0
set read_count 0
foreach inst [[block] getInsts] {
    if {[regexp {^u_cfg_regs\.core_rdata\\?\[[0-7]\\?\]} [$inst getName]]} {
        lassign [inst_center $inst] x y
        incr read_x $x
        incr read_y $y
        incr read_count
    }
}
if {$read_count != 8} {
    check_fault "revision ties: $read_count read data registers of bits 7 to 0, not 8"
    set read_count 1
}
set tie_count 0
foreach inst [[block] getInsts] {
    if {![string match u_cfg_regs.u_revision.* [$inst getName]]} {
        continue
    }
    $inst setLocation [expr {$read_x / $read_count}] [expr {$read_y / $read_count}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
    incr tie_count
}
if {$tie_count != 16} {
    check_fault "revision ties: $tie_count tie cells, not 16"
}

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
