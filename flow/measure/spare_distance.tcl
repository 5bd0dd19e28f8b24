# Distance from the farthest register of the design to its nearest spare flop, between cell centres.
# A spare flop is named as one and has its clock on a tie-low cell. Once a metal change joins its
# clock, it counts as a register of the design.
set measure_name spare_distance_um
set measure_limit 25
source flow/measure/database.tcl

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SPARES AND REGISTERS
set spare_kinds {flop nand nor aoi oai xor inv0 inv1 buf tiehi tielo}
set placed 0
set spare_cells 0
set clusters {}
set spare_flops {}
set registers {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr placed
    set name [$inst getName]
    set spare [expr {[regexp {^(spare_r\d+_c\d+)_(\w+)$} $name -> prefix kind] && $kind in $spare_kinds}]
    if {$spare} {
        incr spare_cells
        dict incr clusters $prefix
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [string match ICG* [$master getName]]} {
        continue
    }
    set tied 0
    set net [$clock getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
    }
    if {$spare && $kind eq "flop" && $tied} {
        lappend spare_flops [list $name {*}[centre $inst]]
    } else {
        lappend registers [list $name {*}[centre $inst]]
    }
}
set share [expr {100.0 * $spare_cells / max($placed, 1)}]
puts [format "spare cells %d in %d clusters, %d spare flops, %.2f%% of %d placed cells (taps and fill apart)" \
    $spare_cells [dict size $clusters] [llength $spare_flops] $share $placed]
puts "registers of the design: [llength $registers]"
if {![llength $spare_flops] || ![llength $registers]} {
    puts "no spare flop or no register to measure from"
    measure - 0
}

# FARTHEST REGISTER
set worst {0.0 "" 0.0 ""}
foreach register $registers {
    lassign $register name x y
    set nearest {inf "" 0.0}
    foreach flop $spare_flops {
        lassign $flop flop_name flop_x flop_y
        set distance [expr {hypot($x - $flop_x, $y - $flop_y)}]
        if {$distance < [lindex $nearest 0]} {
            set nearest [list $distance $flop_name [expr {abs($x - $flop_x) + abs($y - $flop_y)}]]
        }
    }
    if {[lindex $nearest 0] > [lindex $worst 0]} {
        set worst [list {*}$nearest $name]
    }
}
lassign $worst distance flop_name along_axes name
puts [format "farthest register %s: %.2f um from %s (%.2f um along x and y)" $name $distance $flop_name $along_axes]
measure [format %.2f $distance] [expr {$distance <= $measure_limit}]
