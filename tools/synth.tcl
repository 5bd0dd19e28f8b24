# gatesyn tools/synth.tcl OUT_DIR THREADS KIT_DIR SDC RTL_FILES..
lassign $argv out_dir threads kit_dir sdc
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir
source $kit_dir/kit.tcl

# LIBRARIES
# Standard cells at the slow corner come first, so that ps and fF are the units, and the macro views
# last.
set_thread_count $threads
read_liberty [concat $kit_libs(SS) $kit_macro_libs]

# Plain flops without a scan twin (DFFHQx4), latches, falling-edge and asynchronous flops, delay
# cells and fractional drives are barred. The layout swaps DFFHQN for SDFH after the floorplan.
# No clock gates are inferred, and the instantiated ones stay.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# DESIGN
read_rtl -top housefly_lpm {*}$rtl_files

# RULES FOR EQUIVALENCE AND SIGN-OFF
# Registers keep their names and polarity, so the checks pair them with the RTL one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

# RESULTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_hints $out_dir/hints
write_netlist $out_dir/housefly_lpm.v
