# The worst setup and hold paths to or from the ports named in PORT_ARCS, on a sign-off run's layout
# and parasitics at one corner: openroad -exit flow/port_arcs.tcl, with SIGNOFF_DIR (the run's output
# folder), ARC_CORNER (SS, TT or FF), FLOW_KIT_DIR and FLOW_SDC set.
source $::env(FLOW_KIT_DIR)/kit.tcl
set corner $::env(ARC_CORNER)
foreach lib [concat $kit_libs($corner) $kit_macro_libs] {
    read_liberty $lib
}
read_db $::env(SIGNOFF_DIR)/layout/final.odb
read_spef $::env(SIGNOFF_DIR)/parasitics/$corner.spef
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

foreach pattern $::env(PORT_ARCS) {
    set ports [get_ports $pattern]
    if {![llength $ports]} {
        error "port_arcs: no port matches $pattern"
    }
    foreach delay {max min} {
        set outputs [lsearch -all -inline -not [get_property $ports direction] input]
        if {[llength $outputs]} {
            set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
        } else {
            set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
        }
        if {![llength $paths]} {
            error "port_arcs: no $delay path at $pattern"
        }
        set path [lindex $paths 0]
        puts [format "ARC %s %s %s %.1f ps %s to %s" $corner $pattern [expr {$delay eq "max" ? "setup" : "hold"}] \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
