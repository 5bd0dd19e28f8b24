# Reads the kit's views and the database that MEASURE_DB names, by default the final one. A script
# sets measure_name and measure_limit first, so that a database that can't be read still gives its
# MEASURE line, as a failure.
source $::env(FLOW_KIT_DIR)/kit.tcl
set flow_dir $::env(FLOW_DIR)
source flow/lib/common.tcl

proc measure {value pass} {
    puts "MEASURE $::measure_name $value $::measure_limit [expr {$pass ? "PASS" : "FAIL"}]"
    if {!$pass} {
        exit 1
    }
}

set database [expr {[info exists ::env(MEASURE_DB)] ? $::env(MEASURE_DB) : "$flow_dir/final.odb"}]
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
if {[catch {read_db $database} message]} {
    puts "cannot read $database: $message"
    measure - 0
}
puts "measured on $database"
