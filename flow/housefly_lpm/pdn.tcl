source flow/housefly_lpm/setup.tcl
load_stage floorplan
read_constraints

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 rails along the rows, joined by via stacks to vertical M7 straps, and horizontal M6 straps that
# mesh the M7 straps. VDD and VSS alternate at half a pitch. The M7 pitch is under the width of a
# context memory less one strap, so every macro lies under a strap of each net. The M7 straps are the
# block's supply pins.
set m7_width 0.288
set m7_pitch 7.68
define_pdn_grid -name core -voltage_domains CORE -pins {M7}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 1.92 -starts_with POWER

# The via stacks from the rails to M7 pass M6 on the rows' edges, and a strap of either net there
# stops them. The M6 straps are therefore of the least width and run along the middle of a row, clear
# of the stacks on both sides. Both nets stay in the middle of a row because the pitch is an even
# number of rows (5.4 um). They join the M7 straps across the die, also where macros cut the rows.
set m6_width 0.032
set m6_pitch 5.4
set m6_offset [expr {9 * 0.27 + 0.135 - $m6_width / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset -starts_with POWER

# The generated V6 cuts stand 34 nm apart, under the 45 nm that the rules ask: every connection
# through V6 gets a cut pitch of 80 nm.
add_pdn_connect -grid core -layers {M1 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# MACRO GRIDS
# The memories' supply pins are M4 bars across their width, reached by via stacks from the M7 straps
# above them.
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells [list $root_macro $context_macro] -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M7} -cut_pitch {0.08 0.08}

pdngen

# STACKS OVER THE MEMORIES
# M6 is the only horizontal layer over the memories, and stacks from every M4 supply bar up to the M7
# straps take about half of its tracks. The pass-through bus crosses the root tables on M6 in its
# band, so no stack stands there; elsewhere every eighth bar of a root table keeps its stacks, about
# 17 a strap for 6 mA. A context memory has a fifth of the bars and less traffic above it: it keeps
# every second one.
set stack_steps [list $root_macro 8 $context_macro 2]
set die_height [microns [[[block] getDieArea] dy]]
set band_low [dbu [expr {[lindex $passthru_band 0] * $die_height}]]
set band_high [dbu [expr {[lindex $passthru_band 1] * $die_height}]]
set memory_boxes [lmap inst [macros] {list [$inst getBBox] [dict get $stack_steps [[$inst getMaster] getName]] \
    [expr {[[$inst getMaster] getName] eq $root_macro}]}]
foreach net_name {VDD VSS} {
    set stacks {}
    foreach swire [[[block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set centre [$box getViaXY]
            } elseif {[$box getWireShapeType] eq "DRCFILL"} {
                set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            } else {
                continue
            }
            dict lappend stacks $centre $box
        }
    }
    set columns {}
    dict for {centre boxes} $stacks {
        lassign $centre x y
        set step 0
        foreach memory $memory_boxes {
            lassign $memory box memory_step root
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                set step [expr {$root && $y > $band_low && $y < $band_high ? 0 : $memory_step}]
                set over_memory 1
            }
        }
        if {![info exists over_memory]} {
            continue
        }
        unset over_memory
        foreach box $boxes {
            if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "M4"} {
                dict lappend columns [list $x $step] [list $y $boxes]
                break
            }
        }
    }
    set kept 0
    set removed 0
    dict for {column entries} $columns {
        set step [lindex $column 1]
        set index 0
        foreach entry [lsort -integer -index 0 $entries] {
            if {!$step || $index % $step} {
                foreach box [lindex $entry 1] {
                    odb::dbSBox_destroy $box
                }
                incr removed
            } else {
                incr kept
            }
            incr index
        }
    }
    puts "stacks over the memories on $net_name: $kept kept, $removed removed"
}

# STRAP TRACK SHARE
set share_report [open $report_dir/strap_share.rpt w]
foreach layer_name {M6 M7} {
    lassign [strap_track_share $layer_name] taken tracks share
    set line [format "strap share %s: %d of %d tracks, %.1f%%" $layer_name $taken $tracks $share]
    puts $line
    puts $share_report $line
    if {$share > 25.0} {
        check_fault "straps take $share% of the $layer_name tracks, over 25%"
    }
}
close $share_report

# CHECKS
check_macro_placement
check_supply_connections 1
finish_checks pdn
save_stage pdn
