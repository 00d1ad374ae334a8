# Placed timing at both corners

# Setup at the slow corner, hold at both, from placement parasitics, with the
# committed SDC (derates included). Reads KVA_ODB and KVA_SDC, writes the
# summary and the worst paths to KVA_REPORT.
source [file join [file dirname [info script]] kva_libs.tcl]
read_db $::env(KVA_ODB)
read_sdc $::env(KVA_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $::env(KVA_REPORT) w]
proc line {text} {
    global report
    puts $text
    puts $report $text
}

# cells by threshold voltage
set counts {R 0 L 0 SL 0 other 0}
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    } else {
        dict incr counts other
    }
}
line [format "cells %d, area %.1f um2, RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells $area \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]]

foreach {corner kind} {slow max slow min fast min} {
    set worst [sta::worst_slack_scene [sta::find_scene $corner] $kind]
    set total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $kind]
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    line [format "%-5s %s: WNS %.1f ps, TNS %.1f ps" $check $corner [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}

sta::redirect_string_begin
report_checks -scenes slow -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -scenes fast -path_delay min -group_path_count 2 -format full_clock_expanded -digits 1
set paths [sta::redirect_string_end]
puts $report $paths
close $report
