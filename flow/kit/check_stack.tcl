# Shows that a net routed on the derived kit stays on M7 and below.
# Run in the router from the project's root, with the kit in build/kit and a scratch folder in
# env(STACK_CHECK_DIR).
source build/kit/kit.tcl
set scratch $::env(STACK_CHECK_DIR)
file mkdir $scratch
set failures 0

# LAYERS OF THE DERIVED TECHNOLOGY
read_lef $kit_tech_lef
read_lef [lindex $kit_cell_lefs 0]
set tech [ord::get_db_tech]
set routing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing [$layer getName]
    }
}
puts "routing layers: $routing"
foreach name {V7 M8 V8 M9} {
    if {[$tech findLayer $name] ne "NULL"} {
        puts "FAIL: layer $name is in the technology"
        incr failures
    } else {
        puts "layer $name: not in the technology"
    }
}

# A TWO-CELL NET ACROSS THE CORNERS OF A SMALL DIE
set netlist $scratch/stack_check.v
set channel [open $netlist w]
puts $channel "module stack_check (input in, output out);"
puts $channel "  wire far;"
puts $channel "  BUFx2_ASAP7_75t_L u_west (.A(in), .Y(far));"
puts $channel "  BUFx2_ASAP7_75t_L u_east (.A(far), .Y(out));"
puts $channel "endmodule"
close $channel
read_liberty [lindex $kit_libs(TT) 1]
read_verilog $netlist
link_design stack_check

initialize_floorplan -die_area {0 0 40 40} -core_area {2.16 2.16 37.84 37.84} -site asap7sc7p5t
source $kit_tracks
place_inst -name u_west -location {4 4.32}
place_inst -name u_east -location {34 34.56}
place_pins -hor_layers M4 -ver_layers M5
detailed_placement

# M9 CANNOT BE ASKED FOR
if {[catch {set_routing_layers -signal M2-M9} message]} {
    puts "set_routing_layers -signal M2-M9 refused: $message"
} else {
    puts "FAIL: set_routing_layers accepted M9"
    incr failures
}

# ROUTED AS HIGH AS THE STACK ALLOWS
set_routing_layers -signal M6-M7
global_route
detailed_route -output_drc $scratch/stack_check_drc.rpt -droute_end_iter 5
set block [ord::get_db_block]
set used {}
set wire [[$block findNet far] getWire]
set decoder [odb::dbWireDecoder]
$decoder begin $wire
while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        dict set used [[$decoder getLayer] getName] 1
    }
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        foreach box [[$decoder getTechVia] getBoxes] {
            dict set used [[$box getTechLayer] getName] 1
        }
    }
}
puts "net far routed on: [lsort [dict keys $used]]"
foreach name [dict keys $used] {
    set level [[$tech findLayer $name] getRoutingLevel]
    if {$level > 7} {
        puts "FAIL: net far uses $name"
        incr failures
    }
}
if {![dict exists $used M7]} {
    puts "note: net far did not reach M7"
}
write_def $scratch/stack_check.def

# THE DERIVED EXTRACTION RULES READ AND EXTRACT THE NET
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $scratch/stack_check.spef
set spef [open $scratch/stack_check.spef r]
set text [read $spef]
close $spef
set capacitance 0
if {[regexp -line {^(\*\d+) far$} $text -> index]} {
    regexp -line "^\\*D_NET \\$index (\\S+)" $text -> capacitance
}
if {$capacitance <= 0} {
    puts "FAIL: no capacitance extracted for net far"
    incr failures
} else {
    puts "net far extracted: $capacitance pF in all"
}

if {$failures} {
    puts "stack check: $failures failures"
    exit 1
}
puts "stack check: no layer above M7"
