# Flat timing of kva_top with its partitions

set failures 0
proc fail {message} {
    global failures
    incr failures
    line "FAIL: $message"
}
proc give_up {message} {
    puts "FAIL: can't measure: $message"
    puts "flat_timing: FAIL"
    exit 1
}

set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set timing_corner [setting KVA_CORNER SS]
set mode [setting KVA_MODE func]
if {$timing_corner ni {SS FF} || $mode ni {func shift}} {
    give_up "KVA_CORNER must be SS or FF and KVA_MODE func or shift, not $timing_corner and $mode"
}
set top_netlist [setting KVA_TOP_NETLIST $root/build/signoff/kva_top/layout/final.v]
set part_netlist [setting KVA_PART_NETLIST $root/build/signoff/kva_part/layout/final.v]
set top_spef [setting KVA_TOP_SPEF $root/build/signoff/kva_top/parasitics/$timing_corner.spef]
set part_spef [setting KVA_PART_SPEF $root/build/signoff/kva_part/parasitics/$timing_corner.spef]
set report_path [setting KVA_REPORT $root/build/flat_timing/${mode}_$timing_corner.rpt]
set with_spef [expr {$top_spef ne "none"}]
if {$with_spef != ($part_spef ne "none")} {
    give_up "give both SPEF files, or none for both"
}

set skew_limit 100.0
set insertion_limit 595.0
set setup_uncertainty 30.0
set sram_cells {fakeram7_64x256 fakeram7_128x64}

set inputs [list $top_netlist $part_netlist]
if {$with_spef} {
    lappend inputs $top_spef $part_spef
}
foreach path $inputs {
    if {![file readable $path]} {
        give_up "no file $path"
    }
}
file mkdir [file dirname $report_path]
set report [open $report_path w]
proc line {text} {
    puts $text
    puts $::report $text
}
line "flat_timing: mode $mode, corner $timing_corner"
line "kva_top netlist $top_netlist"
line "kva_part netlist $part_netlist"

# The kit's Liberty puts timing groups on some output pins, and OpenSTA
# warns about each. Silence that message only.
suppress_msg 1212

# read the corner's Liberty, both netlists and the partition as a module
set ::env(KVA_CORNER) [dict get {SS slow FF fast} $timing_corner]
unset -nocomplain ::env(KVA_LEVEL)
source $root/flow/scripts/kva_libs.tcl
set scene [sta::find_scene $::env(KVA_CORNER)]
read_verilog $part_netlist
read_verilog $top_netlist
link_design kva_top
set partitions {}
foreach k {0 1 2 3 4 5 6 7} {
    set inst [sta::find_instance u_pc$k]
    if {$inst eq "NULL" || [[$inst cell] name] ne "kva_part" || [$inst is_leaf]} {
        give_up "u_pc$k is not linked to the kva_part netlist"
    }
    lappend partitions u_pc$k
}

proc read_parasitics {} {
    global top_spef part_spef partitions
    read_spef $top_spef
    foreach partition $partitions {
        read_spef -path $partition $part_spef
    }
}
if {$with_spef} {
    line "parasitics $top_spef, and $part_spef for each partition"
    read_parasitics
} else {
    line "parasitics: none read, so every wire is ideal and the figures are for development only"
}

# The SDC is read with the tree built, so that its port budgets count from
# the propagated mean clock arrival. Note that in this session the mean is
# taken over the registers of both levels, not over the top's own as in the
# top's sign-off, so the port delays differ slightly.
set ::clock_tree_built 1
read_sdc $root/constraints/kva_top_$mode.sdc

# The top's constraints carry no SRAM derates, because the top has no SRAM
# of its own. Set the partition's here, as its constraints do.
set_timing_derate -early 0.5 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.5 -cell_delay [get_lib_cells */fakeram7_*]

# The SDC sets port loads after the parasitics were read, and OpenSTA times
# such loads wrongly until the SPEF is read again.
if {$with_spef} {
    read_parasitics
    sta::redirect_string_begin
    report_parasitic_annotation
    line [string trim [sta::redirect_string_end]]
}

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}
proc partition_of {inst} {
    set top [sta::top_instance]
    if {$inst eq $top || [$inst parent] eq $top} {
        return ""
    }
    while {[$inst parent] ne $top} {
        set inst [$inst parent]
    }
    return [sta::get_full_name $inst]
}

# slack of the whole design
foreach {check min_max} {setup max hold min} {
    set worst [ps [sta::worst_slack_scene $scene $min_max]]
    set total [ps [sta::total_negative_slack_scene_cmd $scene $min_max]]
    set text [format "%s %s %s: WNS %.1f ps, TNS %.1f ps" $check $mode $timing_corner $worst $total]
    if {$worst < 0} {
        fail $text
    } else {
        line "ok:   $text"
    }
}

# registers of the top and of each partition
set registers [dict create "" {}]
foreach partition $partitions {
    dict set registers $partition {}
}
foreach inst [all_registers -cells] {
    dict lappend registers [partition_of $inst] $inst
}
line [format "registers: top %d, partitions %s" [llength [dict get $registers ""]] \
    [join [lmap partition $partitions {llength [dict get $registers $partition]}] " "]]

# Worst path of each crossing between the spine stations and a partition,
# in both directions.
proc worst_path {from to min_max} {
    set ends [find_timing_paths -from $from -to $to -path_delay $min_max -group_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]

    # Report the path at once: the next search frees it.
    sta::redirect_string_begin
    sta::report_path_end $end
    append ::crossing_paths [sta::redirect_string_end]
    return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
}
line ""
line [format "%-16s %10s %10s  %s" crossing setup hold "worst hold path"]
set crossing_paths ""
set negative 0
foreach partition $partitions {
    set inside [dict get $registers $partition]
    set outside [dict get $registers ""]
    foreach {label from to} [list "top to $partition" $outside $inside "$partition to top" $inside $outside] {
        set slacks {}
        set hold_path ""
        foreach min_max {max min} {
            set worst [worst_path $from $to $min_max]
            if {![llength $worst]} {
                lappend slacks none
                continue
            }
            lassign $worst slack start end
            lappend slacks [format %.1f $slack]
            if {$slack < 0} {
                incr negative
            }
            if {$min_max eq "min"} {
                set hold_path "$start to $end"
            }
        }
        line [format "%-16s %10s %10s  %s" $label {*}$slacks $hold_path]
    }
}
if {$negative} {
    fail "$negative crossings between the spine and the partitions have negative slack"
}

# Clock arrival at every register clock pin of both levels, SRAM pins aside:
# the latency midway between early and late, as the port budgets count it,
# and the late arrival for the insertion delay.
set latencies [::clock_arrival::latencies $sram_cells]
set means {}
line ""
dict for {clock pins} $latencies {
    set groups {}
    set late 0.0
    set late_pin ""
    dict for {pin corners} $pins {
        set midway [ps [lindex [dict values $corners] 0]]
        dict lappend groups [partition_of [$pin instance]] $midway
        dict lappend groups all $midway
        set vertex [lindex [$pin vertices] 0]
        dict for {key time} [::clock_arrival::edges $vertex rise max] {
            if {[lindex $key 0] eq $clock && [ps $time] > $late} {
                set late [ps $time]
                set late_pin [sta::get_full_name $pin]
            }
        }
    }
    foreach group [concat all [list ""] $partitions] {
        if {![dict exists $groups $group]} {
            continue
        }
        set times [dict get $groups $group]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set means $clock $group $mean
        set label [expr {$group eq "all" ? "both levels" : $group eq "" ? "top" : $group}]
        line [format "clock %s %s, %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
            $clock $timing_corner $label [llength $times] $low $high $mean [expr {$high - $low}]]
    }
    if {$clock ne "clk"} {
        continue
    }
    set times [dict get $groups all]
    set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set text [format "core skew %.1f ps, target %.0f ps" $skew $skew_limit]
    if {$skew > $skew_limit} {
        fail $text
    } else {
        line "ok:   $text"
    }
    set text [format "insertion delay %.1f ps at %s, target %.0f ps" $late $late_pin $insertion_limit]
    if {$late > $insertion_limit} {
        fail $text
    } else {
        line "ok:   $text"
    }
}
if {![dict exists $latencies clk]} {
    fail "no register clock pin has a propagated clk arrival"
}

# Port budgets seen from inside each partition: the latest and earliest
# arrival at every input and the earliest required time at every output,
# from the partition's own mean clock arrival. An input's latest arrival is
# the external delay its SDC should give, and an output's external delay is
# the period, less the setup uncertainty, less the required time.
proc port_figures {partition} {
    set figures {}
    foreach pin [get_pins $partition/*] {
        regsub {\[\d+\]$} [lindex [split [sta::get_full_name $pin] /] end] {} group
        if {$group eq "clk"} {
            continue
        }
        set direction [get_property $pin direction]
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set leaf [$connected next]
            if {[$leaf is_hierarchical] || [partition_of [$leaf instance]] ne $partition} {
                continue
            }
            set vertex [lindex [$leaf vertices] end]
            if {($direction eq "input" && [$leaf is_load]) || ($direction eq "output" && [$leaf is_driver])} {
                foreach {min_max check} {max setup min hold} {
                    set path [sta::vertex_worst_slack_path $vertex $min_max]
                    if {$path ne "NULL"} {
                        dict lappend figures "$group $check" [ps [$path slack]]
                    }
                }
            }
            if {$direction eq "input" && [$leaf is_load]} {
                foreach min_max {max min} {
                    set path [sta::vertex_worst_arrival_path $vertex $min_max]
                    if {$path ne "NULL"} {
                        dict lappend figures "$group $min_max" [ps [$path arrival]]
                    }
                }
            } elseif {$direction eq "output" && [$leaf is_driver]} {
                set path [sta::vertex_worst_slack_path $vertex max]
                if {$path ne "NULL"} {
                    dict lappend figures "$group required" [ps [expr {[$path arrival] + [$path slack]}]]
                }
            }
        }
        $connected finish
    }
    return $figures
}
if {$mode eq "func" && [dict exists $latencies clk]} {
    sta::find_requireds
    set period [get_property [get_clocks clk] period]
    puts $report ""
    puts $report [format "%-9s %-10s %3s %10s %10s %10s %10s %10s" partition group dir latest earliest external setup hold]
    set rows {}
    foreach partition $partitions {
        set mean [dict get $means clk $partition]
        set figures [port_figures $partition]
        foreach group [lsort -unique [lmap key [dict keys $figures] {lindex $key 0}]] {
            foreach check {setup hold} {
                if {![dict exists $figures "$group $check"]} {
                    give_up "no $check path through a pin of $partition's port group $group"
                }
                set $check [tcl::mathfunc::min {*}[dict get $figures "$group $check"]]
            }
            if {[dict exists $figures "$group required"]} {
                set required [expr {[tcl::mathfunc::min {*}[dict get $figures "$group required"]] - $mean}]
                set row [list $group out "" "" [expr {$period - $setup_uncertainty - $required}] $partition $setup $hold]
            } else {
                set latest [expr {[tcl::mathfunc::max {*}[dict get $figures "$group max"]] - $mean}]
                set earliest [expr {[tcl::mathfunc::min {*}[dict get $figures "$group min"]] - $mean}]
                set row [list $group in $latest $earliest $latest $partition $setup $hold]
            }
            lappend rows $row
            lassign $row group direction latest earliest external
            puts $report [format "%-9s %-10s %3s %10s %10s %10.1f %10.1f %10.1f" $partition $group $direction \
                [expr {$latest eq "" ? "" : [format %.1f $latest]}] \
                [expr {$earliest eq "" ? "" : [format %.1f $earliest]}] $external $setup $hold]
        }
    }

    # summarize each group by its worst partition
    line ""
    line "port groups from each partition's mean clk arrival, worst partition of each group, with the worst setup and hold slack through the group's pins"
    line [format "%-10s %3s %10s %-7s %10s %10s %10s  %s" group dir external at earliest setup hold note]
    foreach group [lsort -unique [lmap row $rows {lindex $row 0}]] {
        set members [lsearch -all -inline -index 0 -exact $rows $group]
        lassign [lindex [lsort -real -decreasing -index 4 $members] 0] group direction latest earliest external at
        set setup [tcl::mathfunc::min {*}[lmap row $members {lindex $row 6}]]
        set hold [tcl::mathfunc::min {*}[lmap row $members {lindex $row 7}]]
        set note {}
        if {$direction eq "in"} {
            set earliest [tcl::mathfunc::min {*}[lmap row $members {lindex $row 3}]]
            if {$earliest < 0} {
                lappend note "earlier than the mean clock"
            }
            set earliest [format %.1f $earliest]
        }
        line [format "%-10s %3s %10.1f %-7s %10s %10.1f %10.1f  %s" $group $direction $external $at $earliest $setup $hold [join $note ", "]]
    }
}

# The top's own ports, by group (the port name without its bit index): the
# worst setup and hold slack of the constrained paths from the group's
# inputs or to its outputs, against the budgets of the level's SDC in this
# mode. Here the budgets count from the register nearest the mean clock
# arrival of both levels' registers, where the top's sign-off takes the
# top's registers alone. The clock ports carry no data path and are left
# out; a group that no constrained path crosses (hold on an asynchronous
# reset, or every path of a mode held off by its constants) is marked
# "none", and a port wired to nothing is counted apart.
set clock_ports [lmap clock [all_clocks] {sta::get_full_name [lindex [get_property $clock sources] 0]}]
set port_groups [dict create]
set unconnected [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [sta::get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    regsub {\[\d+\]$} $name {} group
    set key [list $group [get_property $port direction]]
    dict incr unconnected $key 0
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        give_up "no pin for the top's port $name"
    }
    set connected 0
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
        set other [$others next]
        if {$other ne $pin && ![$other is_hierarchical]} {
            incr connected
        }
    }
    $others finish
    if {$connected} {
        dict lappend port_groups $key $port
    } else {
        dict incr unconnected $key
    }
}
line ""
line "top ports by group, worst slack of the constrained paths through them in mode $mode at $timing_corner"
line [format "%-20s %6s %10s %10s %12s" group dir setup hold unconnected]
dict for {key count} $unconnected {
    lassign $key group direction
    set cells {}
    foreach min_max {max min} {
        set slacks {}
        if {[dict exists $port_groups $key]} {
            set ports [dict get $port_groups $key]
            set side [expr {$direction eq "output" ? "-to" : "-from"}]
            foreach end [find_timing_paths $side $ports -path_delay $min_max -group_path_count 1 \
                    -endpoint_path_count 1] {
                lappend slacks [get_property $end slack]
            }
        }
        lappend cells [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
    }
    line [format "%-20s %6s %10s %10s %12d" $group $direction {*}$cells $count]
}

# worst paths, to the report only
puts $report $crossing_paths
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
set paths [sta::redirect_string_end]
puts $report $paths

if {$failures} {
    line "flat_timing $mode $timing_corner: FAIL"
    close $report
    exit 1
}
line "flat_timing $mode $timing_corner: PASS"
close $report
