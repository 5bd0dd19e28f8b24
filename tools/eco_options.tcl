# Options of laypnr's own for the ECO stages, which the layout scripts take through FLOW_ECO_OPTIONS.

# Repair of the patch: the patch is a hundred cells in a core with room, so its area counts for
# little against the slack of its paths. At the default price of 1.2% of area for 1% of period, setup
# repair stopped 20 ps short of the 35 ps that it was asked to keep in hand.
proc tool_eco_repair_settings {} {
    set_opt_config -area_per_period 30
}
