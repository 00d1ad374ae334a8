# H-tree tap skew

# Reads KVA_ODB with the tree built, at the one corner that KVA_CORNER names,
# with the extraction in KVA_TAP_SPEF if it is given, and writes to KVA_REPORT the clock arrival at each partition clock pin, the
# leaf groups behind the taps against the partition's own insertion delay,
# and the verdict on the tap spread. Exits 1 if the taps miss the limit or
# cannot be measured.
source [file join [file dirname [info script]] kva_libs.tcl]
read_db $::env(KVA_ODB)
set ::clock_tree_built 1
read_sdc $::env(KVA_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# Time a routed database on its extraction (KVA_TAP_SPEF), else on estimates
if {[info exists ::env(KVA_TAP_SPEF)] && $::env(KVA_TAP_SPEF) ne ""} {
    if {![file exists $::env(KVA_TAP_SPEF)]} {
        puts "FAIL: no parasitics file $::env(KVA_TAP_SPEF)"
        exit 1
    }
    read_spef $::env(KVA_TAP_SPEF)
    puts "parasitics from $::env(KVA_TAP_SPEF)"
} else {
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
}

set corner $::env(KVA_CORNER)
set limit 15.0
set block [ord::get_db_block]
set report [open $::env(KVA_REPORT) w]
proc line {text} {
    global report
    puts $text
    puts $report $text
}
set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    line "FAIL: $message"
}

proc arrival {pin} {
    global corner
    worst_slack -max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk $corner]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# insertion delay of the partition in this corner's view
set view [open $::env(KVA_VIEWS)/kva_part_$corner.lib]
set text [read $view]
close $view
set paths {}
foreach kind {min max} {
    set pattern [format {pin\("clk"\).*?%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $kind]
    if {[regexp $pattern $text -> value]} {
        dict set paths $kind $value
    }
}
if {[dict size $paths] != 2} {
    fail "no clock tree paths on clk in kva_part_$corner.lib"
    set insertion 0.0
} elseif {[dict get $paths min] > 0} {
    set insertion [expr {([dict get $paths min] + [dict get $paths max]) / 2}]
} else {
    set insertion [dict get $paths max]
}
line [format "corner %s, partition clock tree paths %s, insertion %.1f ps" $corner \
    [lmap kind {min max} {expr {[dict exists $paths $kind] ? [dict get $paths $kind] : "none"}}] $insertion]

# Taps: each partition clock pin alone on a net of its own, driven by one
# buffer
set taps {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "kva_part"} {
        continue
    }
    set name [$inst getName]
    set net [[$inst findITerm clk] getNet]
    set drivers {}
    set partitions 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [[$iterm getInst] getName]
        } elseif {[[[$iterm getInst] getMaster] isBlock]} {
            incr partitions
        }
    }
    if {[llength [$net getBTerms]] || [llength $drivers] != 1 || $partitions != 1} {
        fail "$name/clk is on [$net getName] with drivers {$drivers}, [llength [$net getBTerms]] ports and $partitions partition pins"
        continue
    }
    set time [arrival [sta::find_pin $name/clk]]
    if {$time eq ""} {
        fail "$name/clk has no clk arrival"
        continue
    }
    dict set taps $name [list $time [lindex $drivers 0] [$net getName]]
}
line ""
line [format "%-6s %-26s %-22s %10s" partition driver net "arrival ps"]
foreach name [lsort [dict keys $taps]] {
    lassign [dict get $taps $name] time driver net
    line [format "%-6s %-26s %-22s %10.1f" $name $driver $net $time]
}

# Registers behind a root net, through buffers and clock gates
set registers {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
        dict set registers $iterm $pin
    }
}
proc leaves {root} {
    global registers
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[dict exists $registers $iterm]} {
                lappend found [dict get $registers $iterm]
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

# leaf groups against the taps and the partitions' registers
if {[dict size $taps]} {
    set tap_mean [mean [lmap entry [dict values $taps] {lindex $entry 0}]]
    set target [expr {$tap_mean + $insertion}]
    line ""
    line [format "leaf target: taps %.1f ps plus insertion %.1f ps = %.1f ps" $tap_mean $insertion $target]
    line [format "%-22s %9s %9s %9s %9s %12s" group registers "min ps" "mean ps" "max ps" "mean-target"]
    set all {}
    set groups {}
    set zones {}
    foreach net [$block getNets] {
        if {[regexp {^clk_(strip_\d+)$} [$net getName] -> zone]} {
            lappend zones $zone
        }
    }
    set zones [lsort $zones]
    if {![llength $zones]} {
        fail "no strip zone roots (clk_strip_N)"
    }
    foreach name [concat [lmap name [lsort [dict keys $taps]] {string cat station_$name}] $zones] {
        lappend groups $name ${name}_gates
    }
    foreach group $groups {
        set root [$block findNet clk_$group]
        if {$root eq "NULL"} {
            if {![string match *_gates $group]} {
                fail "no root net clk_$group"
            }
            continue
        }
        set times {}
        foreach pin [leaves $root] {
            set time [arrival $pin]
            if {$time ne ""} {
                lappend times $time
            }
        }
        if {![llength $times]} {
            fail "no registers behind clk_$group"
            continue
        }
        lappend all {*}$times
        line [format "%-22s %9d %9.1f %9.1f %9.1f %+12.1f" $group [llength $times] [tcl::mathfunc::min {*}$times] \
            [mean $times] [tcl::mathfunc::max {*}$times] [expr {[mean $times] - $target}]]
    }
    if {[llength $all] && [dict size $paths] == 2} {
        set early [expr {min([tcl::mathfunc::min {*}$all], $tap_mean + [dict get $paths min])}]
        set late [expr {max([tcl::mathfunc::max {*}$all], $tap_mean + [dict get $paths max])}]
        line [format "top registers %.1f to %.1f ps; with the partitions' registers %.1f to %.1f ps, skew %.1f ps" \
            [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $early $late [expr {$late - $early}]]
    }
}

# verdict on the taps
line ""
if {[dict size $taps] != 8} {
    fail "[dict size $taps] of eight taps measured"
} else {
    set times [lmap entry [dict values $taps] {lindex $entry 0}]
    set skew [spread $times]
    set verdict [expr {$skew <= $limit ? "PASS" : "FAIL"}]
    line [format "tap skew %s: %.1f ps (%.1f to %.1f ps) against %.1f ps, %s" $corner $skew \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $limit $verdict]
    if {$verdict eq "FAIL"} {
        lappend failures "tap skew"
    }
}
close $report
if {[llength $failures]} {
    exit 1
}
