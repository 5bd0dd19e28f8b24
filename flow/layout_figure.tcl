# Writes the boxes of the README's layout figure from a routed DEF: openroad -exit
# flow/layout_figure.tcl, with FLOW_KIT_DIR, FIGURE_DEF and FIGURE_DATA set. flow/layout_figure.py
# draws them. FIGURE_JOINED, when set, names a file that lists the spare cells an ECO joins, one
# instance name a line.
source $::env(FLOW_KIT_DIR)/kit.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
read_def $::env(FIGURE_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# JOINED SPARES
# The list is read before the units are worked out, so that a wrong name stops the run at once.
set joined {}
if {[info exists ::env(FIGURE_JOINED)]} {
    set joined_path $::env(FIGURE_JOINED)
    if {![file isfile $joined_path] || ![file readable $joined_path]} {
        error "layout figure: cannot read the list of joined spares $joined_path"
    }
    set channel [open $joined_path]
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
        set name [string trim [lindex [split $line #] 0]]
        if {$name eq ""} {
            continue
        }
        if {![regexp {^spare_r\d+_c\d+_[a-z0-9]+$} $name]} {
            error "layout figure: $joined_path names $name, which is not a spare cell name"
        }
        if {[$block findInst $name] eq "NULL"} {
            error "layout figure: $joined_path names $name, which $::env(FIGURE_DEF) does not hold"
        }
        dict set joined $name 1
    }
    if {![dict size $joined]} {
        error "layout figure: $joined_path names no spare cell"
    }
}

proc box_microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {double($value) / $::units}]
    }
}

# UNITS BY NAME
# Registers, clock gates and memories keep the RTL hierarchy in their names (engines[2].u_engine.node[7]),
# while synthesis and repair give the other cells flat names (_061234_, rebuffer12, hold15000).
set unit_patterns {
    {^u_intake\.} intake
    {^u_root_table\.} root_table
    {^engines\[(\d)\]\.} engine
    {^u_xbar\.} crossbar
    {^u_req_arb\.} request_arbiter
    {^u_merge\.} result_merge
    {^u_passthru\.} passthru
    {^u_cfg_(port|regs)\.} control
}
set port_patterns {
    lkp_* intake
    res_* result_merge
    ch*_rsp_* crossbar
    ch*_req_* request_arbiter
    pt_* passthru
    cfg_* control
}

proc unit_of_name {name} {
    foreach {pattern unit} $::unit_patterns {
        if {[regexp $pattern $name -> index]} {
            return [expr {$unit eq "engine" ? "engine_$index" : $unit}]
        }
    }
    return ""
}

set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    lappend cells $inst
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(clkbuf_|memory_clock_)} $name]} {
        set unit($inst) clock
    } elseif {[set found [unit_of_name $name]] ne ""} {
        set unit($inst) $found
    }
}

# UNITS BY CONNECTION
# A cell without a hierarchical name joins the unit that most of its named or already settled
# neighbours on signal nets belong to, ports counted by their prefix. The units spread out from the
# registers one cell a round. Nets of more than 16 pins are left out, because the scan enable and
# reset trees reach every unit.
set open_cells {}
foreach inst $cells {
    if {[info exists unit($inst)]} {
        continue
    }
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
        foreach bterm [$net getBTerms] {
            foreach {pattern port_unit} $port_patterns {
                if {[string match $pattern [$bterm getName]]} {
                    lappend found "port $port_unit"
                    break
                }
            }
        }
    }
    lappend open_cells [list $inst $found]
}

set round 0
while {[llength $open_cells]} {
    incr round
    set settled {}
    set still_open {}
    foreach entry $open_cells {
        lassign $entry inst found
        set votes {}
        foreach other $found {
            if {[string match "port *" $other]} {
                dict incr votes [lindex $other 1]
            } elseif {[info exists unit($other)] && $unit($other) ne "clock"} {
                dict incr votes $unit($other)
            }
        }
        if {[dict size $votes]} {
            lappend settled $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        } else {
            lappend still_open $entry
        }
    }
    if {![llength $settled]} {
        break
    }
    array set unit $settled
    set open_cells $still_open
}
puts "layout figure: units spread in $round rounds, [llength $open_cells] cells left without one"

# BOXES
set channel [open $::env(FIGURE_DATA) w]
puts $channel "die [box_microns [$block getDieArea]]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $channel "macro [box_microns [$inst getBBox]] [string map {\\ ""} [$inst getName]]"
    }
}
set counts {}
foreach inst $cells {
    set cell_unit [expr {[info exists unit($inst)] ? $unit($inst) : "other"}]
    dict incr counts $cell_unit
    set stage ""
    regexp {^u_passthru\.stage_(one|two)_} [string map {\\ ""} [$inst getName]] -> stage
    puts $channel "cell [box_microns [$inst getBBox]] $cell_unit $stage"
}

# SPARE CLUSTERS
# One box a cluster, around its cells, marked joined when the list names any of them.
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(r\d+_c\d+)_[a-z0-9]+$} [$inst getName] -> cluster]} {
        dict lappend clusters $cluster $inst
    }
}
set joined_clusters 0
dict for {cluster members} $clusters {
    set xs {}
    set ys {}
    set state open
    foreach inst $members {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        if {[dict exists $joined [$inst getName]]} {
            set state joined
        }
    }
    if {$state eq "joined"} {
        incr joined_clusters
    }
    set bounds [lmap value [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                                [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] {
        format %.3f [expr {double($value) / $units}]
    }]
    puts $channel "spare $bounds $cluster $state"
}
close $channel
dict for {cell_unit count} $counts {
    puts "layout figure: $count cells in $cell_unit"
}
puts "layout figure: [dict size $clusters] spare clusters, $joined_clusters of them joined"
