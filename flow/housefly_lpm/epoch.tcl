source flow/housefly_lpm/setup.tcl
read_db $::env(EPOCH_START)
read_constraints 1
read_spef $::env(EPOCH_START_SPEF)
report_stage_timing epoch_start

# START CELLS
# Every cell of the start database keeps its place. Repair may not size or move them either, so
# they stay dont_touch until the new cells are legal.
set start_status {}
foreach inst [[block] getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
set start_cells {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        dict set start_cells [$inst getName] $inst
    }
}
set start_names {}
foreach inst [[block] getInsts] {
    dict set start_names [$inst getName] 1
}

proc lock_start_cells {locked} {
    dict for {name inst} $::start_cells {
        if {$locked} {
            $inst setPlacementStatus LOCKED
        } else {
            $inst setPlacementStatus [dict get $::start_status $name]
        }
    }
}

global_route -start_incremental

# FUNCTIONAL PATCH
# The cones of the changed registers and ports, written by the patch script from the resynthesized
# RTL against this database's netlist.
source $::env(EPOCH_PATCH)
puts "epoch: [llength $patch_cells] cells and [llength $patch_registers] registers added by the patch"

# DEAD GATES
# What drove a rewired data pin or port, and nothing reads any more, goes, back to the registers.
# Registers, macros, clock gates and the clock tree stay whatever they drive.
proc reads_anything {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                return 1
            }
        }
    }
    return 0
}

set removed_cells {}
set queue {}
foreach name $patch_disconnected {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        lappend queue [[[$net getFirstOutput] getInst] getName]
    }
}
lappend queue {*}$patch_orphans
while {[llength $queue]} {
    set queue [lassign $queue name]
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|fake)} $master] || [$inst isDoNotTouch] || [reads_anything $inst]} {
        continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend inputs $net
        } else {
            lappend outputs $net
        }
    }
    if {[lsearch -glob [lmap net $outputs {$net getName}] clknet*] >= 0} {
        continue
    }
    lappend removed_cells $name
    dict unset start_cells $name
    dict unset start_names $name
    odb::dbInst_destroy $inst
    foreach net $outputs {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    foreach net $inputs {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads || [llength [$net getBTerms]]} {
            lappend patch_touched [$net getName]
        } elseif {[$net getFirstOutput] ne "NULL"} {
            lappend queue [[[$net getFirstOutput] getInst] getName]
        } else {
            odb::dbNet_destroy $net
        }
    }
}
set channel [open $report_dir/epoch_removed.rpt w]
foreach name [lsort $removed_cells] {
    puts $channel $name
}
close $channel
puts "epoch: [llength $removed_cells] dead cells removed"

# REVISION TIES
# Both cells of each bit's pair stand together beside the read data registers, so that a metal
# change can move a bit from one to the other.
proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [inst_center $inst] cx cy
        incr x $cx
        incr y $cy
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

set read_data {}
foreach name [dict keys $start_names] {
    if {[regexp {^u_cfg_regs\.core_rdata\\?\[[0-7]\\?\]} $name]} {
        lappend read_data [[block] findInst $name]
    }
}
lassign [centroid $read_data] tie_x tie_y
foreach name [lsearch -all -inline $patch_cells {u_cfg_regs.u_revision.*}] {
    set inst [[block] findInst $name]
    $inst setLocation $tie_x $tie_y
    $inst setPlacementStatus PLACED
}

# NEW CELLS AT THEIR PINS
# Each new cell starts at the mean of the centres of the nets that it joins, each net's centre taken
# over its other pins, in passes over the patch so that chains of new cells settle between their
# ends. A mean over pins rather than nets let a wide net pull a gate off its path, and a five-gate
# path zigzagged over 50 um. Detailed placement then finds each a legal site with every start cell
# locked.
set new_cells [lmap name [concat $patch_cells $patch_registers] {[block] findInst $name}]
set new_cells [lsearch -all -inline -not -glob $new_cells NULL]
set placed {}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed [$inst getName] 1
    }
}
# A new input buffer stands at its pin.
foreach inst $new_cells {
    if {[string match *_input_* [$inst getName]]} {
        set box [[lindex [[[$inst findITerm A] getNet] getBTerms] 0] getBBox]
        $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $new_cells {
        if {[string match u_cfg_regs.u_revision.* [$inst getName]] || [string match *_input_* [$inst getName]]} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set nets 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set points {}
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && ([dict exists $start_names [$neighbour getName]] \
                        || [dict exists $placed [$neighbour getName]])} {
                    lappend points [inst_center $neighbour]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
            if {![llength $points]} {
                continue
            }
            set x 0.0
            set y 0.0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            set sum_x [expr {$sum_x + $x / [llength $points]}]
            set sum_y [expr {$sum_y + $y / [llength $points]}]
            incr nets
        }
        if {!$nets} {
            continue
        }
        $inst setLocation [expr {int($sum_x / $nets)}] [expr {int($sum_y / $nets)}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
set unplaced [lmap inst $new_cells {expr {[dict exists $placed [$inst getName]] ? [continue] : [$inst getName]}}]
if {[llength $unplaced]} {
    error "epoch: new cells with no placed neighbour: $unplaced"
}

# NEW REGISTERS ON THE CLOCK AND THE CHAINS
# Each new register takes the clock leaf of the nearest register that the tree clocks from clk_core
# without a clock gate, and goes into that register's scan chain just before it, so that the chain keeps one
# leaf between its neighbours.
set leaf_flops {}
foreach flop [scan_flops] {
    if {[lsearch -exact $patch_registers [$flop getName]] >= 0} {
        continue
    }
    set clock [[$flop findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match clknet_leaf_*_clk_core [$clock getName]]} {
        continue
    }
    if {![synchronizer_stage $flop]} {
        lappend leaf_flops $flop
    }
}
foreach name $patch_registers {
    set inst [[block] findInst $name]
    lassign [inst_center $inst] x y
    set nearest ""
    set best 0
    foreach flop $leaf_flops {
        lassign [inst_center $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $flop
            set best $distance
        }
    }
    [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
    set scan_input [$nearest findITerm SI]
    set chain_net [$scan_input getNet]
    $scan_input disconnect
    [$inst findITerm SI] connect $chain_net
    $scan_input connect [[$inst findITerm QN] getNet]
    lappend patch_touched [$chain_net getName] [[[$inst findITerm CLK] getNet] getName] \
        [[[$inst findITerm SE] getNet] getName]
    puts "epoch: $name on [[[$inst findITerm CLK] getNet] getName], in the chain before [$nearest getName],\
        [format %.1f [microns $best]] um away"
}

# SPARE CELLS
source flow/housefly_lpm/spares.tcl

global_connect
lock_start_cells 1
detailed_placement
lock_start_cells 0
check_placement -verbose

# REPAIR OF THE NEW CELLS
# Slew, setup and hold (5 ps in hand, as in the flow) are repaired on the patch alone: every start
# cell and every net that no new cell joins stay dont_touch, so repair can size new cells and buffer
# only the nets of the patch. Without that, hold repair on the extracted start database buffered
# 1,473 paths of the release 1.1 logic that the flow had closed. The new paths get 35 ps of setup in
# hand, the flow's worst slack of release 1.1, which signed off at +45 ps.
set patch_insts [lmap name [concat $patch_cells $patch_registers] {[block] findInst $name}]
set free_nets {}
foreach inst $patch_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match clknet* [$net getName]]} {
            dict set free_nets [$net getName] 1
        }
    }
}
set held_nets {}
foreach net [[block] getNets] {
    if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
dict for {name inst} $start_cells {
    $inst setDoNotTouch 1
}

# The revision ties and their nets stay dont_touch for good, as the spares do. Repair otherwise
# moves a tie to its loads and buffers its net, and in one run it took seven of the eight ties that
# drive a bit up to 40 um away from their partners.
foreach name [lsearch -all -inline $patch_cells {u_cfg_regs.u_revision.*}] {
    set inst [[block] findInst $name]
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}

proc tool_eco_repair_settings {} {}
if {[info exists ::env(FLOW_ECO_OPTIONS)]} {
    source $::env(FLOW_ECO_OPTIONS)
}
tool_eco_repair_settings
repair_design
repair_timing -setup -setup_margin 35
repair_timing -hold -hold_margin 5
lock_start_cells 1
detailed_placement
lock_start_cells 0
dict for {name inst} $start_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
check_placement -verbose

# CELL COUNTS
# New cells are the patch, the repair and the spares. Every start cell must be where it was.
set counts {patch 0 repair 0 spare 0}
set patch_names {}
foreach inst $patch_insts {
    dict set patch_names [$inst getName] 1
}
set new_insts {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_names $name]} {
        continue
    }
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        continue
    }
    lappend new_insts $inst
    if {[string match spare_* $name]} {
        dict incr counts spare
    } elseif {[dict exists $patch_names $name]} {
        dict incr counts patch
    } else {
        dict incr counts repair
    }
}
set channel [open $report_dir/epoch_cells.rpt w]
foreach inst $new_insts {
    lassign [inst_center $inst] x y
    puts $channel [format "%-40s %-26s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
close $channel
puts "epoch: cells added: patch [dict get $counts patch], repair [dict get $counts repair],\
    spares [dict get $counts spare]; removed [llength $removed_cells]"

# ROUTE
# Only nets whose pins changed lose their wires: those of every new cell, the rewired data pins,
# ports, clock leaves and scan links, and what the removed cells left.
set reroute {}
foreach name $patch_touched {
    set net [[block] findNet $name]
    if {$net ne "NULL"} {
        dict set reroute $name $net
    }
}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set reroute [$net getName] $net
        }
    }
}
set rerouted 0
dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "epoch: $rerouted nets to route again"
set channel [open $report_dir/epoch_nets.rpt w]
puts $channel [join [lsort [dict keys $reroute]] "\n"]
close $channel

filler_placement $filler_cells
global_connect
global_route -end_incremental
set drc_file $report_dir/epoch_drc.rpt
detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer M7
check_routed_layout epoch $drc_file
check_supply_connections
finish_checks epoch
save_stage epoch

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $flow_dir/epoch.spef
read_spef $flow_dir/epoch.spef
report_stage_timing epoch
report_cells epoch
