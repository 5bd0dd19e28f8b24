# SPARE CELLS
# Source this on a legal placement without fill. Every placed cell counts as taken, and the spares
# are left PLACED on free sites that keep two sites clear on either side, so that a later detailed
# placement leaves them where they are.

# CLUSTER CONTENTS
# Kinds in placing order, widest first. Drive strengths are the ones the netlist uses most, all RVT.
set spare_cells {
    flop  SDFHx1_ASAP7_75t_R
    xor   XOR2x2_ASAP7_75t_R
    aoi   AOI21x1_ASAP7_75t_R
    oai   OAI21x1_ASAP7_75t_R
    nand  NAND2x1_ASAP7_75t_R
    nor   NOR2x1_ASAP7_75t_R
    buf   BUFx2_ASAP7_75t_R
    inv0  INVx1_ASAP7_75t_R
    inv1  INVx1_ASAP7_75t_R
    tiehi TIEHIx1_ASAP7_75t_R
    tielo TIELOx1_ASAP7_75t_R
}

# GRID
# A pitch of at most 28 um gives 7 columns and 8 rows on this core, 24.2 by 27.5 um, and no point of
# a grid cell lies more than half its diagonal (18.3 um) from the middle. Each cluster takes the free
# sites nearest its grid point. A point over a macro or its halo with no row within half a pitch gets
# no cluster, so the registers beside the root tables are served from the intake column between them.
set spare_pitch 28.0
set core [[block] getCoreArea]
set spare_columns [expr {int(ceil([microns [$core dx]] / $spare_pitch))}]
set spare_rows [expr {int(ceil([microns [$core dy]] / $spare_pitch))}]
set spare_pitch_x [expr {double([$core dx]) / $spare_columns}]
set spare_pitch_y [expr {double([$core dy]) / $spare_rows}]

# FREE SITES
# Intervals taken on each row level, by placed cells and by the pass-through regions, which the
# detailed placer keeps for their own groups. A cell that is not yet legal, such as a new cell of the
# patch, takes every level that it overlaps. Each spare keeps two free sites on either side, so that a
# placement padding of one site on every cell still finds it legal.
set site [[lindex [[block] getRows] 0] getSite]
set ::spare_site_width [$site getWidth]
set ::spare_row_height [$site getHeight]
set ::spare_margin [expr {2 * $::spare_site_width}]
set ::spare_rows_at {}
foreach row [[block] getRows] {
    dict lappend ::spare_rows_at [[$row getBBox] yMin] $row
}
set ::spare_levels [lsort -integer [dict keys $::spare_rows_at]]
set base [lindex $::spare_levels 0]
set height $::spare_row_height
set ::spare_taken {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set level [expr {$base + int(floor(double([$box yMin] - $base) / $height)) * $height}]
    for {} {$level < [$box yMax]} {incr level $height} {
        dict lappend ::spare_taken $level [list [$box xMin] [$box xMax]]
    }
}
foreach region [[block] getRegions] {
    foreach box [$region getBoundaries] {
        foreach level $::spare_levels {
            if {$level + $::spare_row_height > [$box yMin] && $level < [$box yMax]} {
                dict lappend ::spare_taken $level [list [$box xMin] [$box xMax]]
            }
        }
    }
}
array unset ::spare_gaps

# Free stretches of a row level as {row start end}, worked out again only after a level changes.
proc spare_free_stretches {level} {
    if {[info exists ::spare_gaps($level)]} {
        return $::spare_gaps($level)
    }
    set taken [expr {[dict exists $::spare_taken $level] ? [dict get $::spare_taken $level] : {}}]
    set taken [lsort -integer -index 0 $taken]
    set stretches {}
    foreach row [dict get $::spare_rows_at $level] {
        set box [$row getBBox]
        set start [$box xMin]
        foreach interval $taken {
            lassign $interval low high
            if {$high <= $start || $low >= [$box xMax]} {
                continue
            }
            if {$low > $start} {
                lappend stretches [list $row $start $low]
            }
            set start [expr {max($start, $high)}]
        }
        if {$start < [$box xMax]} {
            lappend stretches [list $row $start [$box xMax]]
        }
    }
    set ::spare_gaps($level) $stretches
}

# Legal spot for a cell of the given width whose centre comes nearest (x, y), as {distance level
# left orient}, all in database units. Levels are searched outwards from y until they lie farther
# off than the best spot found.
proc spare_nearest_site {width x y} {
    set best {}
    set best_distance inf
    set levels $::spare_levels
    set middle [expr {$y - $::spare_row_height / 2}]
    set below [lsearch -integer -sorted -bisect $levels $middle]
    set above [expr {$below + 1}]
    while {$below >= 0 || $above < [llength $levels]} {
        set down [expr {$below >= 0 ? abs([lindex $levels $below] - $middle) : inf}]
        set up [expr {$above < [llength $levels] ? abs([lindex $levels $above] - $middle) : inf}]
        if {min($down, $up) >= $best_distance} {
            break
        }
        if {$down <= $up} {
            set level [lindex $levels $below]
            set offset_y $down
            incr below -1
        } else {
            set level [lindex $levels $above]
            set offset_y $up
            incr above
        }
        foreach stretch [spare_free_stretches $level] {
            lassign $stretch row start end
            set origin [[$row getBBox] xMin]
            set step $::spare_site_width
            set first [expr {$start + $::spare_margin - $origin}]
            set last [expr {$end - $::spare_margin - $width - $origin}]
            set low [expr {$origin + int(ceil(double($first) / $step)) * $step}]
            set high [expr {$origin + int(floor(double($last) / $step)) * $step}]
            if {$high < $low} {
                continue
            }
            set left [expr {$origin + round(double($x - $width / 2 - $origin) / $step) * $step}]
            set left [expr {min(max($left, $low), $high)}]
            set distance [expr {abs($left + $width / 2 - $x) + $offset_y}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $distance $level $left [$row getOrient]]
            }
        }
    }
    return $best
}

# CLUSTERS
set spare_clusters {}
set spare_report {}
set spare_count 0
for {set grid_row 0} {$grid_row < $spare_rows} {incr grid_row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set grid_x [expr {round([$core xMin] + ($column + 0.5) * $spare_pitch_x)}]
        set grid_y [expr {round([$core yMin] + ($grid_row + 0.5) * $spare_pitch_y)}]
        set row_distance inf
        foreach row [[block] getRows] {
            set box [$row getBBox]
            set dx [expr {max([$box xMin] - $grid_x, $grid_x - [$box xMax], 0)}]
            set dy [expr {max([$box yMin] - $grid_y, $grid_y - [$box yMax], 0)}]
            set row_distance [expr {min($row_distance, $dx + $dy)}]
        }
        if {$row_distance > min($spare_pitch_x, $spare_pitch_y) / 2} {
            continue
        }

        set prefix [format spare_r%02d_c%02d $grid_row $column]
        set high [odb::dbNet_create [block] ${prefix}_high]
        set low [odb::dbNet_create [block] ${prefix}_low]
        set cluster {}
        set farthest 0
        foreach {kind master_name} $spare_cells {
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no cell $master_name in the libraries"
            }
            set spot [spare_nearest_site [$master getWidth] $grid_x $grid_y]
            if {![llength $spot]} {
                error "spares: no free site for ${prefix}_$kind"
            }
            lassign $spot distance level left orient
            set inst [odb::dbInst_create [block] $master ${prefix}_$kind]
            $inst setOrient $orient
            $inst setLocation $left $level
            set box [$inst getBBox]
            $inst setLocation [expr {2 * $left - [$box xMin]}] [expr {2 * $level - [$box yMin]}]
            $inst setPlacementStatus PLACED
            dict lappend ::spare_taken $level [list $left [expr {$left + [$master getWidth]}]]
            unset -nocomplain ::spare_gaps($level)
            lappend cluster $inst
            set farthest [expr {max($farthest, $distance)}]
            if {$kind eq "flop"} {
                set flop_distance $distance
            }

            # The NAND takes the tie-high, so that neither tie net is left without a load.
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [expr {$kind eq "nand" ? $high : $low}]
                } elseif {[$iterm isOutputSignal] && $kind in {tiehi tielo}} {
                    $iterm connect [expr {$kind eq "tiehi" ? $high : $low}]
                }
            }
        }
        lappend spare_report [format "%-14s %8.2f %8.2f %10.2f %12.2f" $prefix [microns $grid_x] \
            [microns $grid_y] [microns $flop_distance] [microns $farthest]]
        lappend spare_clusters $prefix $cluster [list $high $low]
        incr spare_count [llength $cluster]
    }
}

# SUPPLIES AND KEEPING
# dont_touch comes after global_connect, because it also bars new pin connections on the cell. A
# dont_touch flop stops the clock tree builder (ODB-0370), which the ECO does not run.
global_connect
foreach {prefix cluster nets} $spare_clusters {
    foreach object [concat $cluster $nets] {
        $object setDoNotTouch 1
    }
}

# REPORT
# Offsets are distances along x and y from the cluster's grid point to a cell's centre.
set summary [format "%d clusters, %d cells, grid of %d columns by %d rows at %.2f by %.2f um" \
    [expr {[llength $spare_clusters] / 3}] $spare_count $spare_columns $spare_rows \
    [microns $spare_pitch_x] [microns $spare_pitch_y]]
set channel [open $report_dir/spares.rpt w]
puts $channel $summary
puts $channel [format "%-14s %8s %8s %10s %12s" cluster "grid x" "grid y" "flop off" "farthest off"]
puts $channel [join $spare_report \n]
close $channel
puts "spares: $summary, offsets in $report_dir/spares.rpt"
