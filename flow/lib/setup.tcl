# Common start of every stage: the derived kit, the slow-corner libraries and the procedures.
# The make include passes FLOW_KIT_DIR, FLOW_DIR, FLOW_THREADS and FLOW_SDC.

# KIT
source $::env(FLOW_KIT_DIR)/kit.tcl
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir
set_thread_count $::env(FLOW_THREADS)

# VIEWS
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
# Placement times the slow corner alone. From the clock tree on, FLOW_CORNERS adds the fast one for
# hold, and a report can name any one corner. The SRAMs have one view, which serves every corner.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "SS"}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat $kit_libs($corner) $kit_macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $kit_libs($corners) $kit_macro_libs] {
        read_liberty $lib
    }
}

# OPTIONS OF THE LAYOUT TOOL
# Options and checks that only the team's layout tool has are kept with its commands, in the file
# that FLOW_TOOL_OPTIONS names. Without it every list and check is empty.
array set tool_options {clock_tree {}}
proc tool_route_checks {stage {dead_end_nets {}}} {}
proc tool_drc_check {file box} {
    error "the layout tool gives no design-rule check of a routed box"
}
if {[info exists ::env(FLOW_TOOL_OPTIONS)]} {
    source $::env(FLOW_TOOL_OPTIONS)
}

# PROCEDURES
set flow_lib [file dirname [file normalize [info script]]]
source $flow_lib/common.tcl
source $flow_lib/checks.tcl
source $flow_lib/scan.tcl
