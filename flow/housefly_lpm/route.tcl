source flow/housefly_lpm/setup.tcl
load_stage clock
read_constraints 1

# GLOBAL ROUTE
# A gcell edge over the capacity that the layer adjustment leaves (see read_constraints) counts as
# overflow. The count moves by tens of edges with small changes of the placement (from 20 to 81 in
# the layouts of release 1.1, 48 in release 1.4 and 102 in release 1.5), always with free tracks
# left, and the detailed router closed 14, 16, 42, 77 and, in a trial with engine placement regions,
# 1,579 such edges with no violation left, mostly at the east edge of the root tables in the
# pass-through band and over engine 0's key memory. More than two hundred stop the flow before
# detailed routing. The router writes the report only when some edge is over, so it starts
# as an empty file.
set congestion_file $report_dir/global_route_congestion.rpt
close [open $congestion_file w]
global_route -congestion_report_file $congestion_file -allow_congestion
set overflow [count_report_entries $congestion_file "violation type:"]
puts "global route: $overflow gcell edges over the adjusted capacity"
if {$overflow > 200} {
    check_fault "global route: $overflow gcell edges over the adjusted capacity, see $congestion_file"
    finish_checks route
}
estimate_parasitics -global_routing
report_stage_timing global_route

# DETAILED ROUTE
set drc_file $report_dir/route_drc.rpt
detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer M7
check_routed_layout route $drc_file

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
