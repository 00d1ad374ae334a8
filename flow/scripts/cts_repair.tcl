# Clock tree closure

set block [ord::get_db_block]

# collect the ungated leaf nets of each SRAM's clock
proc kva_leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set has_register 0
        foreach pin [$net getITerms] {
            if {[$pin getIoType] ne "INPUT"} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[string match SDF* $master] || [string match DFF* $master]} {
                set has_register 1
            }
        }
        if {$has_register} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Hang each SRAM clock pin four levels above the nearest leaf buffer of its
# root, through a driver of its own placed at the pin. The SRAM views do not
# scale with the corner, so the pin's place in the tree trades hold on the
# write side at FF (50 ps of hold against a fast staging register on a short
# gated tree) against hold on the read side at SS (109 ps from the clock
# against a slow capture tree). Three levels up left 2,000 hold buffers in
# front of the write-data pins (run part-route-5), five levels up moved 400
# of them to the read-data pins. Without the driver, the 25 fF pin at the
# end of a 67 um branch had a 181 ps slew in the placement estimate (run
# part-route-4).
set ::kva_sram_clock_levels 4
set driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach entry $::kva_sram_clocks {
    lassign $entry inst_name root_name
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach net [kva_leaf_nets [$block findNet $root_name]] {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "cts_repair: no leaf net of $root_name for $inst_name"
    }

    # climb toward the root
    set net $best
    for {set level 0} {$level < $::kva_sram_clock_levels} {incr level} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }

    # add the pin's own driver just outside the macro's halo
    set name [string map {/ _} $inst_name]
    set buffer [odb::dbInst_create $block $driver_master "clkbuf_${name}"]
    set pin_net [odb::dbNet_create $block "clknet_${name}"]
    $pin_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pin_net
    $pin connect $pin_net
    set box [$inst getBBox]
    if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMax] + round(2.0 * $dbu)}]
    } else {
        set x [expr {[$box xMin] - round(2.0 * $dbu) - [$driver_master getWidth]}]
    }
    set y [expr {min($pin_y, [$core yMax] - [$driver_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts_repair: %s/clk driven from %s, %d levels above leaf %s %.1f um away" $inst_name \
        [$net getName] $level [$best getName] [expr {$best_distance / double($dbu)}]]
}

# read the constraints against the built tree
source [file join [file dirname [info script]] read_constraints_built.tcl]
estimate_parasitics -placement

# repair setup and hold
repair_timing_helper

# Give the cells on the SRAM data pins two sites of room on each side. Each
# pin band holds a pin on every M4 track for 12 um, and at full density in
# front of it the router found no access (runs part-route-2 and part-route-5).
proc kva_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}
set padded {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$pin isInputSignal]} {
            # walk back through the buffers to the driver
            while {$net ne "NULL"} {
                set driver ""
                foreach candidate [$net getITerms] {
                    if {[$candidate isOutputSignal]} {
                        set driver [$candidate getInst]
                    }
                }
                if {$driver eq ""} {
                    break
                }
                lappend padded $driver
                if {![kva_buffer $driver]} {
                    break
                }
                set net [[$driver findITerm A] getNet]
            }
        } elseif {[$pin isOutputSignal]} {
            # walk forward through the buffers to the loads
            set nets [list $net]
            while {[llength $nets]} {
                set next {}
                foreach net $nets {
                    foreach load [$net getITerms] {
                        if {![$load isInputSignal] || [$load getInst] eq $inst} {
                            continue
                        }
                        lappend padded [$load getInst]
                        if {[kva_buffer [$load getInst]]} {
                            lappend next [[[$load getInst] findITerm Y] getNet]
                        }
                    }
                }
                set nets $next
            }
        }
    }
}
set padded [lsort -unique $padded]
puts "cts_repair: padding [llength $padded] cells on the SRAM data pins"
foreach inst $padded {
    dpl::set_padding_inst $inst 2 2
}

# legalize
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup once more: legalizing the hold buffers moved cells by up to
# 16 um and cost 45 ps at the slow corner.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
