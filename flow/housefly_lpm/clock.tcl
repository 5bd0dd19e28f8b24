source flow/housefly_lpm/setup.tcl
load_stage place
read_constraints

# MEMORY CLOCK GATES
# Every memory clock pin is driven by its port's clock gate. The tree builder would give the ten
# memories a branch of their own, which in the trial clocked them up to 170 ps before the registers,
# so each gate's clock input leaves the clock before the tree is built. It joins the register tree
# afterwards through a tap, with the gate beside its memory.
set db [ord::get_db]
set memory_gates {}
foreach inst [macros] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            check_fault "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
            continue
        }
        set gate [$driver getInst]
        set gate_clock [$gate findITerm CLK]
        if {[llength [[$iterm getNet] getITerms]] != 2} {
            check_fault "the clock gate [$gate getName] drives more than [$inst getName]"
        }
        dict set memory_gates $iterm [list $gate [clock_root [$gate_clock getNet]]]
        $gate_clock disconnect
    }
}

# REGISTER CLOCK GATES
# The tree balances the branches behind gates against the rest, so the deepest gated branch sets
# the insertion delay. With ICGx1 gates on the RTL's 104 groups, the clk_core mean came 39 ps later
# than release 1.0's at SS on the clock stage's estimate, and with ICGx4 gates 10 ps later, as
# release 1.0 itself reads there. Every register gate takes the LVT ICGx4.
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
foreach inst [instances_of_master ICG*] {
    if {[[$inst findITerm CLK] getNet] ne "NULL"} {
        $inst swapMaster $gate_master
    }
}

# CLOCK TREES
# Clock wires are estimated on M5 (see read_constraints), and the tree takes LVT buffers, as the
# flops do. The slew aim at SS leaves room under the 60 ps that the clock pins may see at TT.
set_max_transition -clock_path 50 [all_clocks]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable {*}$tool_options(clock_tree)
detailed_placement

# CLOCK MEAN ARRIVAL
# The chip balances its launch clocks to release 1.0's clk_core mean register arrival and holds the
# block to within 3 ps of it at every corner, while the tree builder lands the mean anywhere within
# about 15 ps as the netlist changes. The top of the tree drives every register, so its cells move
# every arrival alike and the port budgets, which count from the mean, stay as they are. On this
# netlist the builder puts two buffers in a row between the root and the buffer that feeds the
# third level, and the mean came 12.5, 11.3 and 10.8 ps late at SS, TT and FF. The first of the two
# is taken out, so the root drives the second directly. A threshold flavor and most sizes move the SS
# mean two to three times as far as the FF mean. A BUFx6f root, which takes load off the port's
# wire, moves them apart the other way, and its SLVT flavor brings the mean down. One third-level
# buffer a size up then moves every corner about 0.5 ps later. The cells are set here, before
# routing, because the router lays the tree's long nets straight only while the signal nets are
# not yet there. They were chosen on this netlist's routed layout with make measure.
set clock_top_cells {
    clkbuf_0_clk_core           BUFx6f_ASAP7_75t_SL
    clkbuf_3_2__f_clk_core      BUFx16f_ASAP7_75t_L
}
set clock_removed {
    clkbuf_1_0_0_clk_core
}
foreach name $clock_removed {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        check_fault "clock mean arrival: no cell $name"
        continue
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $in_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
}
foreach {name master} $clock_top_cells {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        check_fault "clock mean arrival: no cell $name"
        continue
    }
    $inst swapMaster [$db findMaster $master]
}
detailed_placement
estimate_parasitics -placement

# MEMORIES ON THE REGISTER TREE
# Each memory clock pin gets a strong buffer beside it (the pins take 25 fF each) behind its clock
# gate, and the gate is driven by a small tap at an inner net of the ungated tree. The tap adds
# 0.5 fF to that net and carries the long wire itself, so the registers below the net keep their
# arrival. The pin is to switch 50 ps before the mean of the registers of its clock: the read data
# gains that time, and the inputs need few hold buffers.
proc behind_gate {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return 1
    }
    if {![regexp {^(BUF|INV)} $master]} {
        return 0
    }
    behind_gate [[$inst findITerm A] getNet]
}

proc pin_arrival {inst pin} {
    get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}

set register_mean {}
foreach clock {clk_core clk_cfg} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match SDF* [get_property [get_property $pin instance] ref_name]]} {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    dict set register_mean $clock [expr {$total / $count}]
}

# Inner nets drive tree buffers alone.
set tree_nets {}
foreach inst [[block] getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [behind_gate $net]} {
        continue
    }
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set points {}
                break
            }
            lappend points [[$iterm getInst] getLocation]
        }
    }
    if {[llength $points]} {
        lappend tree_nets [list $net [pin_arrival $inst Y] $points]
    }
}

set memory_taps {}
dict for {pin gate_entry} $memory_gates {
    lassign $gate_entry gate clock
    set index [llength $memory_taps]
    set gated_net [$pin getNet]
    set driver [odb::dbInst_create [block] [$db findMaster BUFx12f_ASAP7_75t_L] memory_clock_driver_$index]
    set tap [odb::dbInst_create [block] [$db findMaster BUFx4_ASAP7_75t_L] memory_clock_tap_$index]
    foreach {cell net_name} [list $driver memory_clock_$index $tap memory_clock_feed_$index] {
        set net [odb::dbNet_create [block] $net_name]
        $net setSigType CLOCK
        [$cell findITerm Y] connect $net
    }
    $pin disconnect
    $pin connect [[$driver findITerm Y] getNet]
    [$driver findITerm A] connect $gated_net
    [$gate findITerm CLK] connect [[$tap findITerm Y] getNet]
    set box [$pin getBBox]
    foreach cell [list $driver $gate $tap] {
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
    }
    lappend memory_taps [list [$pin getInst] $pin $tap $driver $clock $gate]
}
global_connect
detailed_placement

# A first guess of the arrival through a net counts 95 ps for the tap, the gate and the driver and
# 0.4 ps for each um of wire. Nets that arrive 30 to 175 ps ahead of the target can serve, since the
# gate adds about 45 ps to the old chain of tap and driver. The six inner nets whose guesses come
# nearest the target are then tried in turn, the tap legally placed at the net's nearest buffer,
# and the one whose timed arrival comes nearest is kept. Later taps and their placement move earlier
# arrivals a little, so a second round tries again for every pin that ended more than 10 ps from
# its target.
proc memory_target {entry} {
    lassign $entry inst pin tap driver clock
    expr {[dict get $::register_mean $clock] - 50.0}
}

proc memory_arrival {entry} {
    lassign $entry inst pin
    pin_arrival $inst [[$pin getMTerm] getName]
}

proc place_memory_tap {entry} {
    lassign $entry inst pin tap driver clock
    set target [memory_target $entry]
    set box [$pin getBBox]

    # Taps of several memories at one tree buffer shared a rail segment, and at about 60 uW that
    # segment was the worst node of the static drop. Each tap goes up to three double rows higher.
    regexp {_(\d+)$} [$tap getName] -> index
    set row_offset [dbu [expr {($index % 4) * 0.54}]]
    set candidates {}
    foreach candidate $::tree_nets {
        lassign $candidate net arrival points
        if {[clock_root $net] ne $clock || $arrival > $target - 30.0 || $arrival < $target - 175.0} {
            continue
        }
        set nearest ""
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - [$box xMin]) + abs([lindex $point 1] - [$box yMin])}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $point]
            }
        }
        set guess [expr {$arrival + 95.0 + 0.4 * [microns [lindex $nearest 0]]}]
        lassign [lindex $nearest 1] x y
        lappend candidates [list $net [expr {abs($guess - $target)}] [list $x [expr {$y + $row_offset}]]]
    }
    set input [$tap findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    set best ""
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 5] {
        lassign $candidate net guess point
        $input connect $net
        $tap setLocation {*}$point
        detailed_placement
        estimate_parasitics -placement
        set error [expr {abs([memory_arrival $entry] - $target)}]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $net $point]
        }
        $input disconnect
    }
    if {$best eq ""} {
        check_fault "no inner $clock tree net reaches [$inst getName] in time"
        return
    }
    $input connect [lindex $best 1]
    $tap setLocation {*}[lindex $best 2]
    detailed_placement
}

foreach entry $memory_taps {
    place_memory_tap $entry
}
estimate_parasitics -placement
foreach entry $memory_taps {
    if {abs([memory_arrival $entry] - [memory_target $entry]) > 10.0} {
        place_memory_tap $entry
        estimate_parasitics -placement
    }
}

# The inner nets stand at a few levels of the tree, so the best of them can still miss the target by
# 30 ps and more. A pin that arrives late gets a stronger tap, and one that arrives early gets buffers
# between its tap and its gate, one at a time, until it lies within 10 ps of its target. The delay
# goes ahead of the gate, so that the gate's enable gains it too.
proc trim_memory_tap {entry} {
    lassign $entry inst pin tap driver clock gate
    set target [memory_target $entry]
    if {[[$tap findITerm A] getNet] eq "NULL"} {
        return
    }
    set best [list [expr {abs([memory_arrival $entry] - $target)}] [[$tap getMaster] getName]]
    if {[memory_arrival $entry] > $target + 10.0} {
        foreach master {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
            $tap swapMaster [$::db findMaster $master]
            detailed_placement
            estimate_parasitics -placement
            set error [expr {abs([memory_arrival $entry] - $target)}]
            if {$error < [lindex $best 0]} {
                set best [list $error $master]
            }
        }
        $tap swapMaster [$::db findMaster [lindex $best 1]]
        detailed_placement
        estimate_parasitics -placement
    }
    set added 0
    while {[memory_arrival $entry] < $target - 10.0 && $added < 4} {
        set input [$gate findITerm CLK]
        set feed [$input getNet]
        set delay [odb::dbInst_create [block] [$::db findMaster BUFx2_ASAP7_75t_L] [$driver getName]_delay_$added]
        set net [odb::dbNet_create [block] [$driver getName]_delayed_$added]
        $net setSigType CLOCK
        $input disconnect
        [$delay findITerm A] connect $feed
        [$delay findITerm Y] connect $net
        $input connect $net
        $delay setLocation {*}[$driver getLocation]
        $delay setPlacementStatus PLACED
        $delay setDoNotTouch 1
        $net setDoNotTouch 1
        global_connect
        detailed_placement
        estimate_parasitics -placement
        incr added
    }
}

foreach entry $memory_taps {
    trim_memory_tap $entry
}
estimate_parasitics -placement

set memory_report [open $report_dir/memory_clocks.rpt w]
foreach entry $memory_taps {
    lassign $entry inst pin tap driver clock gate
    if {[[$tap findITerm A] getNet] eq "NULL"} {
        continue
    }
    set mean [dict get $register_mean $clock]
    set reached [pin_arrival $inst [[$pin getMTerm] getName]]
    set gate_arrival [pin_arrival $gate CLK]
    set line [format "%-40s tap on %-24s arrives at %6.1f ps, %5.1f ps before the register mean of %s, gate clock %5.1f ps before" \
        [$inst getName]/[[$pin getMTerm] getName] [[[$tap findITerm A] getNet] getName] $reached [expr {$mean - $reached}] $clock \
        [expr {$mean - $gate_arrival}]]
    puts $memory_report $line
    puts $line
    if {abs($mean - 50.0 - $reached) > 25.0} {
        check_fault "the clock of [$inst getName] arrives [format %.1f [expr {$mean - $reached}]] ps before its registers, not 25 to 75"
    }
    foreach {cell output} [list $tap Y $gate GCLK $driver Y] {
        $cell setDoNotTouch 1
        [[$cell findITerm $output] getNet] setDoNotTouch 1
    }
}
close $memory_report

# SCAN CHAINS BY CLOCK LEAF
# Chains stitched along the placement cross from one clock leaf to another at about 4,500 links, and
# each crossing needs hold buffers in shift. With the leaves built, the flops of each leaf follow one
# another, the leaves go in serpentine order of their centres, and the chains are cut again with the
# same count and lengths.
proc scan_links {} {
    set crossings 0
    set length 0
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        set leaf ""
        foreach flop [scan_chain_flops $chain] {
            set next [[[$flop findITerm CLK] getNet] getName]
            lassign [inst_center $flop] x y
            if {$leaf ne ""} {
                incr crossings [expr {$next ne $leaf}]
                incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
            }
            set leaf $next
            set previous_x $x
            set previous_y $y
        }
    }
    format "%d links across clock leaves, %.0f um of links" $crossings [microns $length]
}

# The tour starts at the flop nearest the origin. It goes on to the leaf with the flop nearest to where it
# stands, and inside a leaf from each flop to the nearest one left. Each group holds {flop x y}.
proc nearest {entries x y} {
    set best 0
    set best_distance ""
    set index 0
    foreach entry $entries {
        set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    list $best $best_distance
}

proc leaf_tour {groups} {
    set x 0
    set y 0
    set ordered {}
    while {[llength $groups]} {
        set best_group 0
        set best_distance ""
        set index 0
        foreach group $groups {
            set distance [lindex [nearest $group $x $y] 1]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best_group $index
                set best_distance $distance
            }
            incr index
        }
        set left [lindex $groups $best_group]
        set groups [lreplace $groups $best_group $best_group]
        while {[llength $left]} {
            set pick [lindex [nearest $left $x $y] 0]
            lassign [lindex $left $pick] flop x y
            set left [lreplace $left $pick $pick]
            lappend ordered $flop
        }
    }
    return $ordered
}

set links_before [scan_links]
set leaves {}
foreach inst [scan_flops] {
    dict lappend leaves [list [flop_clock $inst] [[[$inst findITerm CLK] getNet] getName]] $inst
}
set chains {}
foreach {clock first last} {clk_core 0 14 clk_cfg 15 15} {
    set groups {}
    dict for {leaf flops} $leaves {
        if {[lindex $leaf 0] eq $clock} {
            lappend groups [lmap flop $flops { list $flop {*}[inst_center $flop] }]
        }
    }
    set chains [dict merge $chains [cut_scan_chains [leaf_tour $groups] $first $last]]
}
stitch_scan_chains $chains
puts "scan: [scan_links], from $links_before"

# A chain may now start far from its scan input's port buffer, which placement put beside the old
# first flop, so the new links are buffered where they are long.
estimate_parasitics -placement
repair_design
detailed_placement

# PORT BUDGETS AFTER THE TREE
read_constraints 1
estimate_parasitics -placement

# REPAIR
# Hold is repaired once, on extracted wires after routing.
repair_timing -setup
detailed_placement
check_placement

# SPARE CELLS
# They come after the tree, because a dont_touch flop stops the tree builder, and their tie nets
# are routed with the rest.
source $block_dir/spares.tcl
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage_timing clock
report_clock_skew > $report_dir/clock/skew.rpt
report_clock_latency > $report_dir/clock/latency.rpt
report_cells clock

check_constraints clock
check_supply_connections
finish_checks clock
save_stage clock
