# Cells, taps and macros over the core, fill apart. The floorplan starts at 46%, and the layout must
# stay within the band that the floorplan check holds it to.
set measure_name utilization_pct
set measure_limit 40-60
source flow/measure/database.tcl

set area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
puts [format "cells, taps and macros %.1f um2 in a core of %.1f um2" $area $core_area]
measure [format %.1f $utilization] [expr {$utilization >= 40.0 && $utilization <= 60.0}]
