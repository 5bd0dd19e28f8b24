source flow/housefly_lpm/setup.tcl
load_stage place
read_constraints

# CLOCK TREES
# Clock wires are estimated on M5 (see read_constraints), and the tree takes LVT buffers, as the
# flops do.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable
detailed_placement

# PORT BUDGETS AFTER THE TREE
read_constraints 1
estimate_parasitics -placement

# REPAIR
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage_timing clock
report_clock_skew > $report_dir/clock/skew.rpt
report_clock_latency > $report_dir/clock/latency.rpt
report_cells clock

check_constraints clock
check_supply_connections
finish_checks clock
save_stage clock
