# kva_top leaf tree balance

# The stage has built and legalized the leaf trees under the roots that
# its PRE_CTS hook drew, in this same session, whose procedures and groups
# this hook uses.
estimate_parasitics -placement

# Clock arrival at a pin, in ps at the slow corner, midway between early
# and late
proc kva_arrival {pin} {
    worst_slack -max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk slow]} {
        utl::error FLW 967 "no clk arrival at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [dict get $times clk slow]]
}

proc kva_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Put one delay stage in front of a group's head, or take the last one out
# and hang what it drove on its input
proc kva_add_stage {name} {
    set head [dict get $::kva_groups $name head]
    set count [dict get $::kva_groups $name stages]
    set input [[$head findITerm A] getNet]
    set output [kva_net clk_${name}_stage_$count]
    set stage [odb::dbInst_create $::kva_block $::kva_stage_buffer clkbuf_${name}_stage_$count]
    [$stage findITerm A] connect $input
    [$stage findITerm Y] connect $output
    [$head findITerm A] disconnect
    [$head findITerm A] connect $output
    lassign [$head getLocation] x y
    $stage setLocation $x $y
    $stage setOrient [$head getOrient]
    $stage setPlacementStatus PLACED
    dict set ::kva_groups $name stages [expr {$count + 1}]
}

proc kva_remove_stage {name} {
    set head [dict get $::kva_groups $name head]
    set count [expr {[dict get $::kva_groups $name stages] - 1}]
    set stage [$::kva_block findInst clkbuf_${name}_stage_$count]
    set output [[$stage findITerm Y] getNet]
    set input [[$stage findITerm A] getNet]
    foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
            $load disconnect
            $load connect $input
        }
    }
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    dict set ::kva_groups $name stages $count
}

# Start every group with no stages and a guess at the step
dict for {name group} $::kva_groups {
    dict set ::kva_groups $name stages 0
    dict set ::kva_groups $name step 20.0
}

proc kva_group_arrival {name} {
    return [kva_mean [lmap pin [dict get $::kva_groups $name registers] {kva_arrival $pin}]]
}

# Balance every group to the target with whole stages. Every group is
# measured before any changes, since each change sends the next query
# through a full timing update. The first stages measure each group's step.
proc kva_balance {target} {
    for {set pass 0} {$pass < 6} {incr pass} {
        set arrivals [dict map {name group} $::kva_groups {kva_group_arrival $name}]
        set changed 0
        dict for {name group} $::kva_groups {
            set arrival [dict get $arrivals $name]
            set stages [dict get $group stages]
            if {![dict exists $group start]} {
                dict set ::kva_groups $name start $arrival
            } elseif {$stages > 0} {
                dict set ::kva_groups $name step [expr {max(5.0, ($arrival - [dict get $group start]) / $stages)}]
            }
            set step [dict get $::kva_groups $name step]
            set change [expr {max(round(($target - $arrival) / $step), -$stages)}]
            for {set count 0} {$count < abs($change)} {incr count} {
                if {$change > 0} {
                    kva_add_stage $name
                } else {
                    kva_remove_stage $name
                }
            }
            set changed [expr {$changed || $change != 0}]
        }
        if {!$changed} {
            return
        }
        detailed_placement
        estimate_parasitics -placement
    }
}

# Registers far from their leaf buffer. The leaf trees cluster each tree's
# sinks, but placement can draw a register away from its tree: two
# broadcast registers of PC3's and PC4's stations stood in the south strip,
# 127 and 136 um from their partition's leaf buffers (clock slew 142.6 ps at
# TT against 60 ps, run top-route-5), and part_rst_pipe[5] stood 74 um from
# the leaf buffer of PC1's station tree with no strip leaf nearer (78.2 ps,
# run top-final-8). A register farther than KVA_LEAF_REACH from its leaf
# buffer moves to the nearest leaf that carries the same clock: for a
# register of a station or strip group, a leaf of any such group, since
# every group is balanced to the same target; for a register under a clock
# gate, a leaf of the same gated net. Where no such leaf lies within the
# reach, the register itself moves beside the nearest one, and the next
# legalization puts it on a site. The rule runs before balancing and again
# after the stage's last legalization, and the stage fails if a register is
# still beyond the reach.
set ::kva_leaf_reach [expr {$::env(KVA_LEAF_REACH) * $::kva_dbu}]
set ::kva_register_roots {}
dict for {name group} $::kva_groups {
    if {![string match *_gates $name]} {
        lappend ::kva_register_roots [[dict get $group root] getName]
    }
}

proc kva_leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The clock that a leaf carries: one class for every group's registers, and
# each other root net a class of its own
proc kva_leaf_class {net} {
    set root [regsub {^clknet_leaf_[0-9]+_} [$net getName] {}]
    if {$root in $::kva_register_roots} {
        return groups
    }
    return $root
}

# Every leaf net with its class and its driver's location
proc kva_leaves {} {
    set leaves {}
    foreach net [$::kva_block getNets] {
        if {![string match clknet_leaf_* [$net getName]]} {
            continue
        }
        set driver [kva_leaf_driver $net]
        if {$driver eq ""} {
            continue
        }
        lappend leaves [list $net [kva_leaf_class $net] {*}[$driver getLocation]]
    }
    return $leaves
}

# Registers beyond the reach, each with its location, its leaf's class and
# its distance from its leaf buffer
proc kva_far_registers {leaves} {
    set far {}
    foreach leaf $leaves {
        lassign $leaf net class driver_x driver_y
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential]} {
                continue
            }
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance > $::kva_leaf_reach} {
                lappend far [list $iterm $x $y $class $distance]
            }
        }
    }
    return $far
}

# Move each far register to the nearest leaf of its class, and beside that
# leaf's buffer if it is still beyond the reach. Returns the number of
# registers placed anew, which then need legalizing.
proc kva_rehome {} {
    set leaves [kva_leaves]
    set far [kva_far_registers $leaves]
    set moved 0
    foreach entry $far {
        lassign $entry iterm x y class distance
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set best [$iterm getNet]
        set best_distance $distance
        set best_x ""
        set best_y ""
        foreach leaf $leaves {
            lassign $leaf net leaf_class leaf_x leaf_y
            if {$leaf_class ne $class} {
                continue
            }
            set leaf_distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
            if {$net eq [$iterm getNet]} {
                lassign [list $leaf_x $leaf_y] own_x own_y
            }
            if {$leaf_distance < $best_distance} {
                lassign [list $net $leaf_distance $leaf_x $leaf_y] best best_distance best_x best_y
            }
        }
        if {$best ne [$iterm getNet]} {
            puts [format "top_leaves: %s moved from %s (%.1f um) to %s (%.1f um)" $name \
                [[$iterm getNet] getName] [expr {$distance / double($::kva_dbu)}] [$best getName] \
                [expr {$best_distance / double($::kva_dbu)}]]
            $iterm disconnect
            $iterm connect $best
        } else {
            lassign [list $own_x $own_y] best_x best_y
        }
        if {$best_distance > $::kva_leaf_reach} {
            $inst setLocation $best_x $best_y
            puts [format "top_leaves: %s placed beside the buffer of %s, %.1f um from (%.1f, %.1f) um" \
                $name [$best getName] [expr {$best_distance / double($::kva_dbu)}] \
                [expr {$x / double($::kva_dbu)}] [expr {$y / double($::kva_dbu)}]]
            incr moved
        }
    }
    puts "top_leaves: [llength $far] registers over $::env(KVA_LEAF_REACH) um from their leaf buffer, $moved placed beside a leaf buffer"
    return $moved
}

if {[kva_rehome]} {
    detailed_placement
}
estimate_parasitics -placement

set tap_arrivals [lmap entry $::kva_taps {kva_arrival [sta::find_pin "[lindex $entry 0]/clk"]}]
set target [expr {[kva_mean $tap_arrivals] + $::kva_insertion}]
puts [format "top_leaves: taps at %.1f to %.1f ps, leaves to %.1f ps" \
    [tcl::mathfunc::min {*}$tap_arrivals] [tcl::mathfunc::max {*}$tap_arrivals] $target]
kva_balance $target

# Clock gates

# A gate whose registers still come early gets up to three stages of its
# own in front of it. One that comes late is left where it is. Moving it up
# its tree adds wire that the estimate cannot foresee, and in trials the
# gates then swung from late to early from one pass to the next.
set delays {}
dict for {name group} $::kva_groups {
    dict for {gate registers} [dict get $group gates] {
        set early [expr {$target - [kva_mean [lmap pin $registers {kva_arrival $pin}]]}]
        set stages [expr {min(3, round($early / [dict get $group step]))}]
        if {$stages > 0} {
            lappend delays $gate $stages
        }
    }
}
set count 0
foreach {gate stages} $delays {
    set net [$gate getNet]
    lassign [[$gate getInst] getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [odb::dbInst_create $::kva_block $::kva_stage_buffer clkbuf_gate_stage_$count]
        set output [kva_net clk_gate_stage_$count]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $output
        incr count
    }
    $gate disconnect
    $gate connect $net
}
detailed_placement
estimate_parasitics -placement
puts "top_leaves: [expr {[llength $delays] / 2}] clock gates delayed by $count stages"

# Report every group
dict for {name group} $::kva_groups {
    set times [lmap pin [dict get $group registers] {kva_arrival $pin}]
    puts [format "top_leaves: %s, %d stages of %.1f ps, %d registers at %.1f to %.1f ps, mean %.1f" $name \
        [dict get $group stages] [dict get $group step] [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [kva_mean $times]]
}

# Free the hold-buffer cells (HB*xp67), which the platform's *xp* pattern
# bars. Each read-beat input needs about 50 ps of hold at SS, most of it the
# 5% derate on about 490 ps of clock on both sides, and BUFx2 cells gave
# 10,094 hold buffers and 8.45% of the cell area.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# Repair setup and hold against the built tree. Hold repair can run out of
# buffers (RSZ-0060) while the port budgets and scan links still miss, and
# the stage then goes on, so that its timing report shows what is left.
source [file join $::kva_scripts read_constraints_built.tcl]
estimate_parasitics -placement
if {[catch {repair_timing_helper} message]} {
    utl::warn FLW 968 "repair stopped: $message"
}
detailed_placement

# The reach again, after the last legalization
if {[kva_rehome]} {
    detailed_placement
}
set far [kva_far_registers [kva_leaves]]
if {[llength $far]} {
    foreach entry $far {
        lassign $entry iterm x y class distance
        puts [format "top_leaves: %s/%s is %.1f um from its leaf buffer" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [expr {$distance / double($::kva_dbu)}]]
    }
    utl::error FLW 969 "[llength $far] registers are over $::env(KVA_LEAF_REACH) um from their leaf buffer"
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
