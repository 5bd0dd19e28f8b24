# Writes the supply feed points for the sign-off configuration, as its [power] sources lines, from
# the M7 straps of the built grid. The points form a 40 um square array over the core, VSS offset from
# VDD by half a pitch in both directions, each moved onto the nearest M7 strap of its net.
source flow/lib/setup.tcl
load_stage pdn
set pitch 40.0

set core [[block] getCoreArea]
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
set x1 [microns [$core xMax]]
set y1 [microns [$core yMax]]
set lines {"\[power\]"}
foreach {net_name start} [list VDD [expr {$pitch / 2}] VSS $pitch] {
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
    for {set y [expr {$y0 + $start}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
        for {set x [expr {$x0 + $start}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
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
