# Options of laypnr's own, which the layout scripts take from tool_options.

# Clock tree: -max_skew 0 gives no skew to timing on purpose, and repair_timing then keeps the tree
# as it was built. With the default bound of a tenth of the period, repair moved register clocks by
# up to 70 ps and broke the window that sign-off holds port registers to.
set tool_options(clock_tree) {-max_skew 0}

# Routed wiring: opens, dead ends, rings and joints by metal alone. A metal-only ECO may leave dead
# ends where it cut a pin off a wire that it must not redraw from V4 up. Dead ends on the nets that
# it lists are counted apart and reported.
proc tool_route_checks {stage {dead_end_nets {}}} {
    set faults [tee -variable ::wiring_listing -quiet {check_wiring -verbose}]
    set listing $::wiring_listing
    if {![string is integer -strict $faults]} {
        error "$stage: check_wiring gave no fault count"
    }
    set listed 0
    foreach line [split $listing \n] {
        if {[regexp {^DeadEnd (\S+) (\S+) \(([-0-9.]+), ([-0-9.]+)\)} $line -> net layer x y] && $net in $dead_end_nets} {
            puts "$stage: check_wiring: dead end of a listed net, $net $layer ($x, $y)"
            incr listed
        }
    }
    set faults [expr {$faults - $listed}]
    puts "$stage: check_wiring found $faults faults besides $listed dead ends of listed nets"
    if {$faults} {
        puts $listing
        check_fault "$stage: check_wiring found $faults wiring faults"
    }
}

# The router's design-rule check inside a box, in microns.
proc tool_drc_check {file box} {
    drt::check_drc -output_file $file -box $box
}
