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

# Hang each SRAM clock pin five levels above the nearest leaf buffer of its
# root, near the root of the register tree, through a driver of its own
# placed at the pin. The SRAM is then clocked ahead of the gated registers
# that write it, whose trees are short. Its inputs need 50 ps of hold, which
# the kit's flops cover only with hold buffers at the pin edge, where there
# is the least room. Hung three levels up, the SRAMs were clocked 12 ps
# after the staging registers at FF, and 2,000 hold buffers stood in front
# of the write-data pins, up to 107% dense (run part-route-5). The read
# data, at 109 ps or more from the clock, still meets hold at the capture
# registers. Without the driver, the 25 fF pin at the end of a 67 um branch
# had a 181 ps slew in the placement estimate (run part-route-4).
set ::kva_sram_clock_levels 5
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

# repair setup and hold, then legalize
repair_timing_helper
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
