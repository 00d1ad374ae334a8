# SLVT share at each level

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL: $message"
}

set root [file dirname [file dirname [file normalize [info script]]]]
set paths {}
foreach level {kva_part kva_top} {
    lappend paths $root/build/flow/$level/results/asap7/$level/base/6_final.odb
}
if {[info exists ::env(KVA_ODB)]} {
    set paths $::env(KVA_ODB)
}
set limit 32.0

proc physical_only {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} ||
                  [string match ENDCAP* [$master getType]]}]
}

# Count the standard cells of one database by threshold voltage. Macros and
# partitions are no standard cells, and physical-only cells are left out.
proc count_cells {path} {
    if {![file readable $path]} {
        error "no database $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        odb::dbDatabase_destroy $db
        error "$path holds no design"
    }
    set block [$chip getBlock]
    set counts {R 0 L 0 SL 0 other 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
            dict incr counts $vt
        } else {
            dict incr counts other
        }
    }
    set name [$block getName]
    odb::dbDatabase_destroy $db
    return [list $name $counts]
}

foreach path $paths {
    puts "check_vt_share: $path"
    if {[catch {count_cells $path} result]} {
        fail "can't measure: $result"
        continue
    }
    lassign $result level counts
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    if {$cells == 0} {
        fail "$level: no standard cells in $path"
        continue
    }
    set share [expr {100.0 * [dict get $counts SL] / $cells}]
    puts [format "%s: %d cells, RVT %d, LVT %d, SLVT %d, other %d" $level $cells \
        [dict get $counts R] [dict get $counts L] [dict get $counts SL] [dict get $counts other]]
    if {$share > $limit} {
        fail [format "%s SLVT share %.2f%%, above %.0f%%" $level $share $limit]
    } else {
        puts [format "ok:   %s SLVT share %.2f%%, at most %.0f%%" $level $share $limit]
    }
}

if {$failures} {
    puts "check_vt_share: FAIL"
    exit 1
}
puts "check_vt_share: PASS"
