source flow/housefly_lpm/setup.tcl
load_stage route
read_constraints 1

# ROUTED PARASITICS
read_spef $flow_dir/route.spef
report_stage_timing eco_start

# REPAIR ROUND
# Repairs go in between incremental global routes, and the detailed router then mends only the
# nets that changed.
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

check_supply_connections
finish_checks eco
save_stage eco

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $flow_dir/eco.spef
read_spef $flow_dir/eco.spef
report_stage_timing eco
report_cells eco
