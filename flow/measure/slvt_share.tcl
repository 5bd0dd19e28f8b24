# Share of SLVT cells among the standard cells, taps and fill apart.
set measure_name slvt_share_pct
set measure_limit 25
source flow/measure/database.tcl

set counts {}
foreach inst [[block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        continue
    }
    if {![regexp {_75t_(L|R|SL)$} $cell -> threshold]} {
        puts "cell $cell of [$inst getName] has no known threshold voltage"
        measure - 0
    }
    dict incr counts $threshold
}
set total [tcl::mathop::+ {*}[dict values $counts]]
foreach threshold {L R SL} {
    set count [expr {[dict exists $counts $threshold] ? [dict get $counts $threshold] : 0}]
    puts [format "%-3s %7d cells %5.1f%%" $threshold $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * ([dict exists $counts SL] ? [dict get $counts SL] : 0) / $total}]
measure [format %.1f $share] [expr {$share <= $measure_limit}]
