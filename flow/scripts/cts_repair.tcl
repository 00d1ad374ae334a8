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

# Hang each SRAM clock pin two levels above the nearest leaf buffer of its
# root, through a driver of its own placed at the pin. The SRAM views do not
# scale with the corner, so the pin's place in the tree trades hold on the
# write side at FF (50 ps of hold) against hold on the read side at SS (109
# ps from the clock against the capture register's tree). On the balanced
# tree below, four levels up put the pins 100 ps ahead of the registers and
# every read-data bit of the 64x256 buffers missed hold by up to 36 ps, which
# filled the rows in front of their pins with two or three hold buffers a
# bit. Two levels up, 60 ps ahead, leaves the read side with 31 ps of slack
# and the write side with 6 ps at FF (tree built on the placement of run
# part-route-11, placement parasitics). Without the
# driver, the 25 fF pin at the end of a 67 um branch had a 181 ps slew in the
# placement estimate (run part-route-4).
set ::kva_sram_clock_levels 2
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

# Bring every branch of the tree to the latest one by delay buffers at its
# head, each clock gate or each buffer above the leaf buffers. The tree
# builder leaves the gated branches about 35 ps early, because it stops at
# the gates, and the ungated branches farthest west, in front of the SRAMs, 40
# ps later than those near the clock pin, because they lie farthest from its
# root and carry up to three times the leaves (run part-route-11). Only early
# branches are delayed, so the latest register stays where it was.
set ::kva_branch_tolerance 10.0
set balance_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc kva_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}

proc kva_clock_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# registers and clock gates below one net
proc kva_branch_sinks {net} {
    set sinks {}
    set gates {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[kva_clock_buffer $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[string match ICG* $master]} {
                lappend gates $inst
            } elseif {[string match SDF* $master] || [string match DFF* $master]} {
                lappend sinks "[$inst getName]/[[$pin getMTerm] getName]"
            }
        }
    }
    return [list $sinks $gates]
}

proc kva_mean_arrival {pins} {
    set times {}
    foreach name $pins {
        set pin [sta::find_pin $name]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $arrival clk slow]} {
            lappend times [sta::time_sta_ui [dict get $arrival clk slow]]
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

# find the branch heads
set heads {}
set branch_heads {}
lassign [kva_branch_sinks [$block findNet clk]] all_sinks gates
foreach gate $gates {
    lappend heads [list [$gate findITerm CLK] [lindex [kva_branch_sinks [[$gate findITerm GCLK] getNet]] 0]]
}
foreach leaf [kva_leaf_nets [$block findNet clk_regs]] {
    set leaf_driver [kva_driver $leaf]
    if {$leaf_driver eq "" || ![kva_clock_buffer $leaf_driver]} {
        continue
    }
    set branch_driver [kva_driver [[$leaf_driver findITerm A] getNet]]
    if {$branch_driver ne "" && [kva_clock_buffer $branch_driver]} {
        dict set branch_heads [$branch_driver getName] $branch_driver
    }
}
dict for {name driver} $branch_heads {
    lappend heads [list [$driver findITerm A] [lindex [kva_branch_sinks [[$driver findITerm Y] getNet]] 0]]
}

set target ""
set inserted 0
for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set means {}
    foreach head $heads {
        lassign $head pin sinks
        dict set means $pin [kva_mean_arrival $sinks]
    }
    set measured [lsearch -all -inline -not [dict values $means] {}]
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}$measured]
    }
    set low [tcl::mathfunc::min {*}$measured]
    set high [tcl::mathfunc::max {*}$measured]
    set count 0
    dict for {pin mean} $means {
        if {$mean eq ""} {
            continue
        }
        if {$target - $mean <= $::kva_branch_tolerance} {
            continue
        }
        set inst [$pin getInst]
        set net [$pin getNet]
        set buffer [odb::dbInst_create $block $balance_master "clkbalance_$inserted"]
        set output [odb::dbNet_create $block "clkbalance_net_$inserted"]
        $output setSigType CLOCK
        $pin disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $pin connect $output
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr inserted
        incr count
    }
    puts [format "cts_repair: round %d, %d branches at %.1f to %.1f ps, %d delayed" $round [llength $heads] $low $high $count]
    if {$count == 0} {
        break
    }
}
puts "cts_repair: $inserted balance buffers"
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
