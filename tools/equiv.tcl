# tclsh tools/equiv.tcl ?--damaged? ?--against GOLDEN_NETLIST? ?NETLIST? ?WORK_DIR? ?HINTS_DIR?
package require json

# With --against, the golden is a netlist of the same RTL, such as the synthesis of the patched RTL
# that the ECO copied its cones from, and registers are compared one to one by name. The RTL stands
# behind that netlist by a run without --against.
set damaged 0
set against ""
while {[string match --* [lindex $argv 0]]} {
    switch -- [lindex $argv 0] {
        --damaged { set damaged 1; set argv [lrange $argv 1 end] }
        --against { set against [lindex $argv 1]; set argv [lrange $argv 2 end] }
        default { puts stderr "equiv: FAIL: unknown option [lindex $argv 0]"; exit 1 }
    }
}
lassign $argv netlist work_dir hints_dir
if {$netlist eq ""} { set netlist build/flow/place.v }
if {$work_dir eq ""} { set work_dir build/flow/equiv }
if {$hints_dir eq ""} { set hints_dir build/flow/synth/hints }
set kit_dir build/kit
if {[info exists env(KIT_DIR)] && $env(KIT_DIR) ne ""} { set kit_dir $env(KIT_DIR) }

proc fail {message} {
    puts stderr "equiv: FAIL: $message"
    exit 1
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

cd [file dirname [file dirname [file normalize [info script]]]]

foreach tool {gatesyn eqcheck} {
    if {[auto_execok $tool] eq ""} { fail "$tool is not on PATH" }
}
set needed [list design.json $netlist $kit_dir/kit.tcl]
if {$against eq ""} { lappend needed $hints_dir/hints.lec } else { lappend needed $against }
foreach path $needed {
    if {![file exists $path]} { fail "$path is missing" }
}

# DESIGN
# DESIGN_JSON names another description, such as that of a patched copy of the RTL.
set design_file design.json
if {[info exists env(DESIGN_JSON)] && $env(DESIGN_JSON) ne ""} { set design_file $env(DESIGN_JSON) }
set design [json::json2dict [read_text $design_file]]
set top [dict get $design top]
set rtl_files [dict get $design files]
set scan_ports {scan_out}

source $kit_dir/kit.tcl
set cell_libraries $kit_libs(SS)
# Libraries of the cells that the RTL instantiates: the clock gate and the revision ties.
set clock_gate_libraries {}
foreach cell {ICGx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R} {
    if {[catch {exec zgrep -l -E "cell *\\( *$cell *\\)" {*}$cell_libraries} found]} {
        fail "no library of the kit holds $cell"
    }
    foreach library $found {
        if {$library ni $clock_gate_libraries} { lappend clock_gate_libraries $library }
    }
}

# WORK FOLDER
# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in
# the resolved folder with its inputs in in/.
set work_dir [file normalize $work_dir]
set build_dir [file dirname [file normalize build/equiv]]
if {[string first $build_dir/ $work_dir/] != 0 || $work_dir eq $build_dir} {
    fail "the work folder $work_dir is not inside $build_dir"
}
set input_dir $work_dir/in
file delete -force $work_dir
file mkdir $input_dir

# REFERENCE
set reference_command [list gatesyn ref --top $top -o $input_dir/ref.v --findings $input_dir/ref.findings]
foreach library [concat $clock_gate_libraries $kit_macro_libs] {
    lappend reference_command --lib $library
}
foreach port $scan_ports {
    lappend reference_command --remove-port $port
}
if {[catch {exec {*}$reference_command {*}$rtl_files >@ stdout 2>@ stderr}]} {
    fail "the reference was not written"
}

# NETLIST COPY
# scan_out leaves the port list and becomes a wire, as in the reference.
proc without_scan_out {netlist} {
    global top scan_ports
    set text [read_text $netlist]
    if {![regexp -indices "module\\s+$top\\s*\\(" $text header_start]} {
        fail "$netlist has no module $top"
    }
    set header_end [string first ");" $text [lindex $header_start 1]]
    set header [string range $text [lindex $header_start 0] $header_end]
    foreach port $scan_ports {
        set leading [string map [list PORT $port] {\mPORT\M\s*,\s*}]
        set trailing [string map [list PORT $port] {\s*,\s*\mPORT\M}]
        if {![regsub $leading $header "" header] && ![regsub $trailing $header "" header]} {
            fail "$port is not in the port list of $netlist"
        }
    }
    set text [string replace $text [lindex $header_start 0] $header_end $header]
    foreach port $scan_ports {
        set declaration [string map [list PORT $port] {^(\s*)output(\s+\[[^\]]*\])?\s+PORT\s*;}]
        if {![regsub -line $declaration $text "\\1wire\\2 $port;" text]} {
            fail "$port is not declared as an output in $netlist"
        }
    }
    return $text
}
set text [without_scan_out $netlist]

# One AND2 of the netlist becomes an OR2 with the same pins, and the check has to find it.
if {$damaged} {
    if {![regexp {\m(AND2x2_ASAP7_75t_\w+)\s+(\S+)} $text -> cell instance]} {
        fail "$netlist has no AND2x2 to change"
    }
    regsub {\mAND2x2_(ASAP7_75t_\w+)} $text {OR2x2_\1} text
    puts "equiv: instance $instance changed from $cell to OR2x2"
}
write_text $input_dir/net.v $text

if {$against eq ""} {
    file copy $hints_dir $input_dir/hints
    set golden in/ref.v
    set claim [list "mode: replace" "golden_x: free" "hints: \['in/hints'\]"]
} else {
    write_text $input_dir/golden.v [without_scan_out $against]
    set golden in/golden.v
    set claim [list "mode: strict"]
}

# JOB
set threads 4
set budget_seconds 900
set libraries [lmap library [concat $cell_libraries $kit_macro_libs] { format {'%s'} $library }]
write_text $work_dir/job.yaml [join [list \
    "input_paths:" \
    "  - \['$golden', 'in/ref.v.boxes'\]" \
    "  - \['in/net.v', 'in/ref.v.boxes'\]" \
    "verilog_design1_top: '$top'" \
    "verilog_design2_top: '$top'" \
    "liberty_files: \[[join $libraries {, }]\]" \
    {*}$claim \
    "coarse_cells: true" \
    "clock: \['clk_core', 'clk_cfg'\]" \
    "constants: {scan_en: 0}" \
    "control_rule: off" \
    "threads: $threads" \
    "budget_wall_s: $budget_seconds" \
    "report_json: 'report.json'" \
    "log_file: 'eqcheck.log'" \
    ""] \n]

# PROOF
set golden_name [expr {$against eq "" ? "the RTL" : $against}]
# A hang past the budget ends by the timeout, which is a failure like any other lack of an answer.
cd $work_dir
set start [clock milliseconds]
set status [catch {exec timeout [expr {$budget_seconds + 300}] eqcheck --config job.yaml >@ stdout 2>@ stderr}]
set code 0
if {$status} {
    set code -1
    if {[lindex $::errorCode 0] eq "CHILDSTATUS"} {
        set code [lindex $::errorCode 2]
    }
}
set seconds [format %.0f [expr {([clock milliseconds] - $start) / 1000.0}]]

if {$damaged} {
    if {$code == 1} {
        puts "equiv: the damaged netlist was found not equivalent in $seconds s, as it must be"
        exit 0
    }
    fail "the damaged netlist gave exit $code instead of 1 (not equivalent) after $seconds s"
}
if {$code != 0} {
    fail "$netlist is not proved equal to $golden_name (exit $code) after $seconds s, see $work_dir"
}
puts "equiv: PASS: $netlist equals $golden_name, proved in $seconds s"
