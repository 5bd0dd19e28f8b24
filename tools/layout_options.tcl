# Options of laypnr's own, which the layout scripts take from tool_options.

# Clock tree: -max_skew 0 gives no skew to timing on purpose, and repair_timing then keeps the tree
# as it was built. With the default bound of a tenth of the period, repair moved register clocks by
# up to 70 ps and broke the window that sign-off holds port registers to.
set tool_options(clock_tree) {-max_skew 0}

# Routed wiring: opens, dead ends, rings and joints by metal alone.
proc tool_route_checks {stage} {
    set faults [check_wiring]
    puts "$stage: check_wiring found $faults faults"
    if {$faults} {
        check_fault "$stage: check_wiring found $faults wiring faults"
    }
}
