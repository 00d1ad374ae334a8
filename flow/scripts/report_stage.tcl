# Timing, clock tree and cell mix of a stage

# Reads KVA_ODB and KVA_SDC with the tree built, estimates parasitics as
# KVA_PARASITICS says (placement, global_routing or extraction), and writes
# the summary and the worst paths to KVA_REPORT.
source [file join [file dirname [info script]] kva_libs.tcl]
read_db $::env(KVA_ODB)
set ::clock_tree_built 1
read_sdc $::env(KVA_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

set parasitics $::env(KVA_PARASITICS)
puts "report_stage: parasitics from $parasitics"
if {$parasitics eq "extraction"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set spef [file rootname $::env(KVA_REPORT)].spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -$parasitics
}

set block [ord::get_db_block]
set report [open $::env(KVA_REPORT) w]
proc line {text} {
    global report
    puts $text
    puts $report $text
}

# count cells by threshold voltage and by origin
set dbu [$block getDbUnitsPerMicron]
set counts {R 0 L 0 SL 0 other 0}
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set clock_cells 0
set clock_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    } else {
        dict incr counts other
    }
    set name [lindex [split [$inst getName] /] end]
    if {[regexp {^hold\d+$} $name]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $cell_area}]
    } elseif {[regexp {^clk(buf|load)} $name]} {
        incr clock_cells
        set clock_area [expr {$clock_area + $cell_area}]
    }
}
line [format "cells %d, area %.1f um2, RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells $area \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]]
line [format "hold buffers %d, %.1f um2 (%.2f%% of cell area)" $hold_cells $hold_area \
    [expr {100.0 * $hold_area / max($area, 1e-9)}]]
line [format "clock tree cells %d, %.1f um2" $clock_cells $clock_area]

# slack at both corners
foreach {corner kind} {slow max fast max slow min fast min} {
    set worst [sta::worst_slack_scene [sta::find_scene $corner] $kind]
    set total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $kind]
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    line [format "%-5s %s: WNS %.1f ps, TNS %.1f ps" $check $corner [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}

# insertion delay and spread of the registers' clock arrivals
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        dict for {corner time} $corners {
            dict lappend arrivals "$clock $corner" [sta::time_sta_ui $time]
        }
    }
}
dict for {key times} $arrivals {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    line [format "clock %s: %d registers, insertion %.1f to %.1f ps, spread %.1f ps" \
        $key [llength $times] $low $high [expr {$high - $low}]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [sta::find_pin "[$inst getName]/clk"]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        dict for {corner time} $corners {
            line [format "clock %s %s: %s/clk at %.1f ps" $clock $corner [$inst getName] [sta::time_sta_ui $time]]
        }
    }
}

sta::redirect_string_begin
report_clock_skew -setup
report_clock_skew -hold
set skew [sta::redirect_string_end]
puts $skew
puts $report $skew

sta::redirect_string_begin
report_checks -scenes slow -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -scenes fast -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
set paths [sta::redirect_string_end]
puts $report $paths
close $report
