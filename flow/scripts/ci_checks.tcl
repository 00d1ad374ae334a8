# Checks after placement

# Fails on an SDC object that matches nothing, an unconstrained endpoint or
# other check_setup finding, an illegal macro placement and an unconnected
# supply pin or grid, and once legalized an illegal cell placement. Reads
# KVA_ODB, KVA_SDC and KVA_STAGE (gpl or place).
set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

source [file join [file dirname [info script]] kva_libs.tcl]
read_db $::env(KVA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record every SDC query pattern that finds nothing. OpenSTA only warns about
# them, and a list of patterns still returns the others. The global names are
# imports of the sta namespace, so both are wrapped.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
proc check_patterns {command arguments} {
    set flags {}
    set patterns {}
    set expect_value 0
    foreach argument $arguments {
        if {$expect_value} {
            lappend flags $argument
            set expect_value 0
        } elseif {$argument in {-filter -of_objects -hsc}} {
            if {$argument eq "-of_objects"} {
                return
            }
            lappend flags $argument
            set expect_value 1
        } elseif {[string match -* $argument]} {
            if {$argument ne "-quiet"} {
                lappend flags $argument
            }
        } else {
            lappend patterns {*}$argument
        }
    }
    foreach pattern $patterns {
        if {[llength [::sta::kva_$command {*}$flags -quiet $pattern]] == 0} {
            lappend ::unmatched "$command $pattern"
        }
    }
}
foreach command $queries {
    rename ::sta::$command ::sta::kva_$command
    catch {rename ::$command {}}
    proc ::$command {args} "::sta::$command {*}\$args"
    proc ::sta::$command {args} [string map [list COMMAND $command] {
        if {"-quiet" ni $args} {
            ::check_patterns COMMAND $args
        }
        return [::sta::kva_COMMAND {*}$args]
    }]
}
puts "Reading $::env(KVA_SDC)"
read_sdc $::env(KVA_SDC)
foreach command $queries {
    rename ::sta::$command {}
    rename ::sta::kva_$command ::sta::$command
}
foreach query $unmatched {
    fail "SDC query matches nothing: $query"
}

# timing setup: unconstrained endpoints, unclocked registers, loops
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops \
    -generated_clocks -multiple_clock
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
    puts $setup_report
    fail "check_setup reports findings"
} else {
    puts "check_setup: clean"
}
sta::redirect_string_begin
report_checks -unconstrained -path_delay max -group_path_count 5 -format end
set unconstrained [sta::redirect_string_end]
puts "Endpoints: [llength [sta::endpoints]]"

# macros: placed and fixed, inside the core, on the grid, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $macro_boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            fail "macros $name and $other overlap"
        }
    }
    lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "Macros: [expr {[llength $macro_boxes] / 2}] checked"

# supplies: every supply pin on VDD or VSS, and both grids whole
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] not on $expected"
            }
        }
    }
}
if {$open_supplies} {
    fail "$open_supplies supply pins not on their net"
} else {
    puts "Supply pins: all connected"
}
# Before legalization cells sit off the rails, so only the grid and the
# macros are traced then.
set grid_mode {}
if {$::env(KVA_STAGE) eq "gpl"} {
    set grid_mode -floorplanning
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_mode} message]} {
        fail "check_power_grid $net: $message"
    } else {
        puts "check_power_grid $net: clean"
    }
}

# legal placement, once cells are legalized
if {$::env(KVA_STAGE) ne "gpl"} {
    if {[catch {check_placement -verbose} message]} {
        fail "check_placement: $message"
    } else {
        puts "check_placement: clean"
    }
}

set report [open $::env(KVA_REPORT) w]
puts $report "design [$block getName], [llength [$block getInsts]] instances"
puts $report $setup_report
puts $report $unconstrained
foreach message $failures {
    puts $report "FAIL: $message"
}
close $report

if {[llength $failures]} {
    puts "CI checks: [llength $failures] failures"
    exit 1
}
puts "CI checks: pass"
