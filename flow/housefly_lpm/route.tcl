source flow/housefly_lpm/setup.tcl
load_stage clock
read_constraints 1

# GLOBAL ROUTE
set_global_routing_layer_adjustment $kit_signal_layers 0.25
global_route -congestion_report_file $report_dir/global_route_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing global_route

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_wiring

check_supply_connections
finish_checks route

# Extraction drops the router's patches, so the database is written first.
save_stage route

# EXTRACTED TIMING
# The kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $flow_dir/route.spef
read_spef $flow_dir/route.spef
report_stage_timing route
