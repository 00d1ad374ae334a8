# Channels between partitions

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL: $message"
}

set root [file dirname [file dirname [file normalize [info script]]]]
set path [expr {[info exists ::env(KVA_ODB)] ? $::env(KVA_ODB) :
    "$root/build/flow/kva_top/results/asap7/kva_top/base/6_final.odb"}]
set limit 12.0

puts "check_channels: $path"
if {![file readable $path]} {
    puts "FAIL: can't measure: no database $path"
    puts "check_channels: FAIL"
    exit 1
}
read_db $path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# find the partitions
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kva_part"} {
        dict set partitions [$inst getName] $inst
    }
}
if {[lsort [dict keys $partitions]] ne {u_pc0 u_pc1 u_pc2 u_pc3 u_pc4 u_pc5 u_pc6 u_pc7}} {
    puts "FAIL: can't measure: expected partitions u_pc0 to u_pc7, found {[lsort [dict keys $partitions]]}"
    puts "check_channels: FAIL"
    exit 1
}

# The spine is the gap that the pin edges of both neighbours face. Find each
# partition's pin edge from the mean position of its signal pins.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        set x [expr {$x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        set y [expr {$y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr count
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}
set edges {}
dict for {name inst} $partitions {
    dict set edges $name [pin_edge $inst]
    set box [$inst getBBox]
    puts [format "%s at %.3f %.3f to %.3f %.3f, %s, pins on the %s edge" $name [um [$box xMin]] [um [$box yMin]] \
        [um [$box xMax]] [um [$box yMax]] [$inst getOrient] [dict get $edges $name]]
}

# Measure the gap to the nearest partition north and east of each one. A
# gap of 0 is an abutment, and a negative one an overlap.
set gaps 0
dict for {name inst} $partitions {
    set box [$inst getBBox]
    foreach side {north east} {
        set nearest ""
        dict for {other other_inst} $partitions {
            if {$other eq $name} {
                continue
            }
            set other_box [$other_inst getBBox]
            set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
            set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
            if {$overlap_x > 0 && $overlap_y > 0} {
                if {[string compare $name $other] < 0} {
                    fail "$name and $other overlap"
                }
                continue
            }
            if {$side eq "north" && $overlap_x > 0 && [$other_box yMin] >= [$box yMax]} {
                set gap [expr {[$other_box yMin] - [$box yMax]}]
            } elseif {$side eq "east" && $overlap_y > 0 && [$other_box xMin] >= [$box xMax]} {
                set gap [expr {[$other_box xMin] - [$box xMax]}]
            } else {
                continue
            }
            if {$nearest eq "" || $gap < [lindex $nearest 1]} {
                set nearest [list $other $gap]
            }
        }
        if {$nearest eq ""} {
            continue
        }
        lassign $nearest other gap
        incr gaps
        set facing [expr {$side eq "north" ? {north south} : {east west}}]
        set spine [expr {[dict get $edges $name] eq [lindex $facing 0] && [dict get $edges $other] eq [lindex $facing 1]}]
        set text [format "%s to %s, %s: %.3f um" $name $other $side [um $gap]]
        if {$spine} {
            puts "spine $text, not judged"
        } elseif {[um $gap] > $limit} {
            fail "channel $text, wider than $limit um"
        } else {
            puts "ok:   channel $text"
        }
    }
}
if {$gaps == 0} {
    fail "no neighbouring partitions found"
}

if {$failures} {
    puts "check_channels: FAIL"
    exit 1
}
puts "check_channels: PASS"
