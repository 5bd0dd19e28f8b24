# Writes the supply feed points for the sign-off configuration, as its [power] sources lines, from
# the M7 straps of the built grid. The points form a 40 um square array over the core, each moved
# onto the nearest M7 strap of its net.
source flow/housefly_lpm/setup.tcl
load_stage pdn
set feed_pitch 40.0
set feed_rows {VDD 0.2 VSS 20.2}

set core [[block] getCoreArea]
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
set x1 [microns [$core xMax]]
set y1 [microns [$core yMax]]

# ARRAY ORIGIN
# Five feed columns fit the 169 um core only if the first lies within 9 um of its west edge. The
# first column runs along the west edge of the west root table. The second then lies over the east
# root table and the fifth over the east context memories, and the west context memories lie 11 um
# from the third. VSS is offset from VDD by half a pitch along y only, so both nets share the
# columns. The VDD rows start just inside the core's lower edge, which gives each net six rows in
# the 220 um core.
set start_x 1e9
foreach inst [instances_of_master $root_macro] {
    set start_x [expr {min($start_x, [microns [[$inst getBBox] xMin]])}]
}

set lines {"\[power\]"}
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[[block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box dy] > 10 * [$box dx]} {
                lappend straps [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [microns [$box yMin]] [microns [$box yMax]]]
            }
        }
    }
    if {![llength $straps]} {
        error "power sources: $net_name has no M7 straps"
    }
    set points {}
    for {set y [expr {$y0 + [dict get $feed_rows $net_name]}]} {$y < $y1} {set y [expr {$y + $feed_pitch}]} {
        for {set x $start_x} {$x < $x1} {set x [expr {$x + $feed_pitch}]} {
            set best {}
            foreach strap $straps {
                lassign $strap strap_x low high
                if {$y < $low || $y > $high} {
                    continue
                }
                if {$best eq "" || abs($strap_x - $x) < abs([lindex $best 0] - $x)} {
                    set best [list $strap_x]
                }
            }
            if {$best ne ""} {
                lappend points [format {["M7", %.3f, %.3f]} [lindex $best 0] $y]
            }
        }
    }
    lappend lines "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
    puts "power sources: [llength $points] feed points on $net_name"
}

set channel [open $::env(POWER_SOURCES) w]
puts $channel [join $lines \n]
close $channel
