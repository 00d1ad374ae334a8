# Hold-buffer area at each level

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
set limit 8.0

proc physical_only {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} ||
                  [string match ENDCAP* [$master getType]]}]
}

# Sum the standard-cell area of one database and the part of it that hold
# repair inserted. OpenROAD names each hold buffer hold<N>, in the scope of
# the instance it serves.
proc measure {path} {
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
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    set buffers 0
    set buffer_area 0.0
    set masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master]} {
            continue
        }
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr cells
        set area [expr {$area + $cell_area}]
        if {[regexp {^hold\d+$} [lindex [split [$inst getName] /] end]]} {
            incr buffers
            set buffer_area [expr {$buffer_area + $cell_area}]
            dict incr masters [$master getName]
        }
    }
    set name [$block getName]
    odb::dbDatabase_destroy $db
    return [list $name $cells $area $buffers $buffer_area $masters]
}

foreach path $paths {
    puts "check_hold_buffers: $path"
    if {[catch {measure $path} result]} {
        fail "can't measure: $result"
        continue
    }
    lassign $result level cells area buffers buffer_area masters
    if {$cells == 0} {
        fail "$level: no standard cells in $path"
        continue
    }
    set share [expr {100.0 * $buffer_area / $area}]
    puts [format "%s: %d cells %.1f um2, %d hold buffers %.1f um2" $level $cells $area $buffers $buffer_area]
    foreach {master count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $masters] 0 11] {
        puts [format "  %-24s %6d" $master $count]
    }
    if {$buffers == 0} {
        puts "note: $level has no hold<N> cells, so either hold repair has not run or it names its buffers otherwise"
    }
    if {$share >= $limit} {
        fail [format "%s hold buffers %.2f%% of cell area, not under %.0f%%" $level $share $limit]
    } else {
        puts [format "ok:   %s hold buffers %.2f%% of cell area, under %.0f%%" $level $share $limit]
    }
}

if {$failures} {
    puts "check_hold_buffers: FAIL"
    exit 1
}
puts "check_hold_buffers: PASS"
