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

# This is the flow's only hold repair. It works at FF with 5 ps in hand, more than the largest gap
# seen between this extraction's hold slack and sign-off's (4.1 ps, record *Release 1.1*). Setup is
# repaired to 42 ps in hand. Sign-off reads this extraction's figure on the memory write paths and up
# to 9 ps more elsewhere, and the target is +40 ps, while the final stage read anywhere from +27 to
# +38 ps without a margin as the netlist changed.
repair_timing -setup -setup_margin 42
repair_timing -hold -hold_margin 5
detailed_placement

# FILL
# Every row is filled before this last route, so that the router sees the decap cells' M1. Decaps
# take the long gaps, which keeps the count of fill cells down, and the taps stay where they are.
filler_placement $filler_cells
global_connect
global_route -end_incremental
set drc_file $report_dir/eco_drc.rpt
detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer M7
check_routed_layout eco $drc_file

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
