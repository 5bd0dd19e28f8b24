source flow/housefly_lpm/setup.tcl
read_def $flow_dir/ready_mended.def

# Scratch session: every wire is held as a special wire, so the router draws only the new links,
# each from a gained pin to a tap pin on its net's kept wire. The links are spliced back into the
# mended DEF, and this database is thrown away. A net without a kept wire, such as a new one, is
# routed whole between its pins.
set taps {}
set channel [open $flow_dir/ready_taps.txt]
set new_nets {}
foreach line [split [read $channel] \n] {
    lassign $line kind net layer x1 y1 x2 y2
    if {$kind eq "tap"} {
        dict set taps $net [list $layer $x1 $y1 $x2 $y2]
    } elseif {$kind eq "route"} {
        dict set new_nets $net 1
    }
}
close $channel
set gained {}
set channel [open $report_dir/ready_pins.txt]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "gained"} {
        dict lappend gained [lindex $line 1] [list [lindex $line 2] [lindex $line 3]]
    }
    if {[lindex $line 0] in {gained target}} {

        # A V1 via on a pin bar lower than its M1 enclosure (22 nm) would widen the bar and change
        # the M1 mask, so such bars of the gained pins are blocked on M1 here.
        foreach {x1 y1 x2 y2} [lrange $line 4 end] {
            if {$y2 - $y1 < 22} {
                odb::dbObstruction_create [block] [[[ord::get_db] getTech] findLayer M1] $x1 $y1 $x2 $y2
            }
        }
    }
}
close $channel

# HELD WIRES
set tech [[ord::get_db] getTech]
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [[block] getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    if {![dict exists $taps [$net getName]] && ![dict exists $new_nets [$net getName]]} {
        $net setSpecial
    }
}

# LINKS
# A net to link keeps only its gained pins and a tap pin over its kept wire.
set tap_count 0
dict for {name tap} $taps {
    set net [[block] findNet $name]
    set keep {}
    foreach pin [dict get $gained $name] {
        lassign $pin inst_name pin_name
        set inst [[block] findInst $inst_name]
        if {$inst eq "NULL" || [[$inst findITerm $pin_name] getNet] ne $net} {
            error "ready_route: $inst_name/$pin_name is not on $name"
        }
        lappend keep [$inst findITerm $pin_name]
    }
    foreach iterm [$net getITerms] {
        if {$iterm ni $keep} {
            $iterm disconnect
        }
    }
    if {[llength [$net getBTerms]]} {
        error "ready_route: $name has a port"
    }
    lassign $tap layer x1 y1 x2 y2
    set bterm [odb::dbBTerm_create $net eco_tap_[incr tap_count]]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
}
puts "ready_route: [dict size $taps] nets to link and [dict size $new_nets] new nets to route"

# ROUTE
# Only M2 to M4 may change, so the links stay on them.
set_routing_layers -signal M2-M4
global_route -verbose
set drc_file $report_dir/ready_route_drc.rpt
detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1
set violations [count_report_entries $drc_file "violation type:"]
puts "ready_route: $violations violations left by the detailed router"
write_def $flow_dir/ready_route.def
