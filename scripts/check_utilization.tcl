# Partition utilization

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL: $message"
}

set root [file dirname [file dirname [file normalize [info script]]]]
set results [file join $root build flow kva_part results asap7 kva_part base]
set floorplan_path [expr {[info exists ::env(KVA_ODB)] ? $::env(KVA_ODB) : "$results/2_floorplan.odb"}]
set final_path [expr {[info exists ::env(KVA_FINAL_ODB)] ? $::env(KVA_FINAL_ODB) : "$results/6_final.odb"}]
set low 52.5
set high 53.5

# Taps, fillers and decaps are physical only and never count as cell area.
proc physical_only {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} ||
                  [string match ENDCAP* [$master getType]]}]
}

# Measure one database in a session of its own, so that the floorplan and
# the final layout can be read one after the other.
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
    if {[$block getName] ne "kva_part"} {
        set name [$block getName]
        odb::dbDatabase_destroy $db
        error "$path holds $name, not kva_part"
    }
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cells 0
    set cell_area 0.0
    set macros 0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
        } elseif {![physical_only $master]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set width [expr {double([$core dx]) / $dbu}]
    set height [expr {double([$core dy]) / $dbu}]
    odb::dbDatabase_destroy $db
    if {$core_area <= 0 || $cells == 0} {
        error "$path has an empty core or no cells"
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    return [list $utilization [format "%.2f%% (%d cells %.1f um2, %d macros %.1f um2, core %.3f x %.3f um)" \
        $utilization $cells $cell_area $macros $macro_area $width $height]]
}

# judge the floorplan after the scan swap
puts "check_utilization: floorplan $floorplan_path"
if {[catch {measure $floorplan_path} result]} {
    fail "can't measure: $result"
} else {
    lassign $result utilization summary
    puts "floorplan utilization $summary"
    if {$utilization < $low || $utilization > $high} {
        fail [format "floorplan utilization %.2f%%, outside %.1f to %.1f%%" $utilization $low $high]
    } else {
        puts [format "ok:   floorplan utilization %.2f%% within %.1f to %.1f%%" $utilization $low $high]
    }
}

# report the final layout for information
if {![file exists $final_path]} {
    puts "final layout not built ($final_path), not measured"
} elseif {[catch {measure $final_path} result]} {
    fail "can't measure the final layout: $result"
} else {
    puts "final utilization [lindex $result 1], for information"
}

if {$failures} {
    puts "check_utilization: FAIL"
    exit 1
}
puts "check_utilization: PASS"
