# Checks that stop the flow. Each prints its faults as "FLOW CHECK" lines and counts them in
# check_faults; finish_checks ends the run with an error when any was found.
set check_faults 0

proc check_fault {text} {
    puts "FLOW CHECK: $text"
    incr ::check_faults
}

proc finish_checks {stage} {
    if {$::check_faults} {
        write_db $::flow_dir/$stage.failed.odb
        puts "FLOW CHECK: $stage stopped on $::check_faults faults"
        exit 1
    }
    puts "flow checks of $stage: clean"
}

# CONSTRAINTS THAT MATCH NOTHING
# While the SDC is read, each object query is also run pattern by pattern, and a pattern that finds
# nothing is a fault.
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set unmatched_queries {}

proc watch_constraint_queries {} {
    foreach command $::query_commands {
        rename ::$command ::unwatched_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set result [::unwatched_COMMAND {*}$args]
            check_query_patterns COMMAND $args
            return $result
        }]
    }
}

proc release_constraint_queries {} {
    foreach command $::query_commands {
        rename ::$command {}
        rename ::unwatched_$command ::$command
    }
    foreach query $::unmatched_queries {
        check_fault "the constraint query '$query' matches nothing"
    }
    set ::unmatched_queries {}
}

proc check_query_patterns {command words} {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word in {-filter -hsc}} {
            lappend options $word [lindex $words [incr index]]
        } elseif {$word eq "-of_objects"} {
            return
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    foreach pattern $patterns {
        if {![llength [::unwatched_$command -quiet {*}$options [list $pattern]]]} {
            lappend ::unmatched_queries "$command $options $pattern"
        }
    }
}

# UNCONSTRAINED ENDPOINTS AND OTHER GAPS
# check_setup prints nothing when the constraints leave no gap. Once port delays count from a
# reference register, it also lists input ports that drive nothing (node bits that the design never
# reads); those are no endpoints and are only counted.
proc check_constraints {stage} {
    set directory $::report_dir/$stage
    file mkdir $directory
    check_setup -verbose > $directory/check_setup.rpt
    set channel [open $directory/check_setup.rpt r]
    set text [string trim [read $channel]]
    close $channel
    set warning ""
    set listed {}
    foreach line [split $text \n] {
        if {[string match Warning* $line]} {
            set warning $line
            dict set listed $warning {}
        } elseif {$warning ne ""} {
            dict lappend listed $warning [string trim $line]
        }
    }
    dict for {warning names} $listed {
        if {[string match "*unconstrained endpoints*" $warning]} {
            set unread {}
            set names [lmap name $names {
                set port [get_ports -quiet $name]
                if {[llength $port] && [get_property $port direction] eq "input"
                    && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
                    lappend unread $name
                    continue
                }
                set name
            }]
            if {[llength $unread]} {
                puts "note: [llength $unread] input ports drive nothing and show as unconstrained endpoints"
            }
            if {![llength $names]} {
                continue
            }
            set warning "[llength $names] unconstrained endpoints, such as [lindex $names 0]"
        }
        if {[string match "*unclocked register/latch pins*" $warning]} {
            set spares 0
            set names [lmap name $names {
                set inst [[block] findInst [file dirname $name]]
                if {$inst ne "NULL" && [file tail $name] eq "CLK" && [spare_flop $inst]} {
                    incr spares
                    continue
                }
                set name
            }]
            if {$spares} {
                puts "note: $spares spare flops have their clock pins tied"
            }
            if {![llength $names]} {
                continue
            }
            set warning "[llength $names] unclocked register pins, such as [lindex $names 0]"
        }
        check_fault "constraints: $warning"
    }
}

# MACRO PLACEMENT
# Every macro is placed, inside the core, on the manufacturing grid and on the row and site grid of
# the core, and overlaps no other macro.
proc check_macro_placement {} {
    set block [block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set boxes {}
    foreach inst [macros] {
        set name [$inst getName]
        if {![$inst isPlaced]} {
            check_fault "macro $name is not placed"
            continue
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            check_fault "macro $name lies outside the core"
        }
        if {$x0 % $grid || $y0 % $grid} {
            check_fault "macro $name is off the manufacturing grid"
        }
        if {($x0 - [$core xMin]) % [$site getWidth] || ($y0 - [$core yMin]) % [$site getHeight]} {
            check_fault "macro $name is off the site grid ([microns $x0] [microns $y0])"
        }
        foreach {other other_box} $boxes {
            lassign $other_box ox0 oy0 ox1 oy1
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                check_fault "macros $name and $other overlap"
            }
        }
        lappend boxes $name [list $x0 $y0 $x1 $y1]
    }
}

# SUPPLY CONNECTIONS
# Every supply pin of every instance is on a net of its kind, and each supply net forms one grid.
# Before legal placement the grid is checked as at the floorplan.
proc check_supply_connections {{floorplanning 0}} {
    set unconnected 0
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                if {[incr unconnected] <= 10} {
                    check_fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
                }
            } elseif {[$net getSigType] ne $kind} {
                check_fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
    }
    if {$unconnected > 10} {
        check_fault "[expr {$unconnected - 10}] more supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        set error_file $::report_dir/power_grid_$net.rpt
        file delete $error_file
        set options [list -net $net -error_file $error_file]
        if {$floorplanning} {
            lappend options -floorplanning
        }
        if {[catch {check_power_grid {*}$options} message]} {
            check_fault "supply net $net: $message"
        } elseif {[file exists $error_file] && [file size $error_file]} {
            check_fault "supply net $net: the grid check lists faults in $error_file"
        }
    }
}

# ROUTED LAYOUT
# Lines of a router report that start an entry. A report that is missing counts as a fault, since the
# router writes one, empty or not.
proc count_report_entries {path marker} {
    if {![file exists $path]} {
        check_fault "the report $path is missing"
        return -1
    }
    set count 0
    set channel [open $path r]
    while {[gets $channel line] >= 0} {
        if {[string first $marker $line] >= 0} {
            incr count
        }
    }
    close $channel
    return $count
}

# Violations that the detailed router left (when it wrote drc_file), antenna violations by the
# technology's rules (ASAP7 has none, so none can be found), and the layout tool's own wiring
# checks, if the tool options give any.
proc check_routed_layout {stage drc_file {dead_end_nets {}}} {
    if {$drc_file ne ""} {
        set violations [count_report_entries $drc_file "violation type:"]
        puts "$stage: $violations violations left by the detailed router"
        if {$violations > 0} {
            check_fault "$stage: the detailed router left $violations violations, see $drc_file"
        }
    }
    set antennas [check_antennas -report_file $::report_dir/${stage}_antennas.rpt]
    puts "$stage: $antennas antenna violations"
    if {$antennas} {
        check_fault "$stage: $antennas antenna violations"
    }
    tool_route_checks $stage $dead_end_nets
}

# FILL
# Every site of every row holds a cell once the fillers are in: the cells of the rows then cover
# exactly the area of the rows.
proc check_rows_filled {} {
    set row_area 0
    foreach row [[block] getRows] {
        set box [$row getBBox]
        incr row_area [expr {[$box dx] * [$box dy]}]
    }
    set cell_area 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
        }
    }
    set site [[lindex [[block] getRows] 0] getSite]
    set gap [expr {double($row_area - $cell_area) / ([$site getWidth] * [$site getHeight])}]
    if {abs($gap) >= 1} {
        check_fault [format "rows are not filled: %.0f sites left over" $gap]
    } else {
        puts "fill: every row site holds a cell"
    }
}
