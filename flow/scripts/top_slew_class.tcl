# Slew repair of the top's bus and snapshot nets, for top_grt_repair.tcl

# The dense layer values of top_grt_prepare.tcl (kva_layer_rc) hold for
# the buses packed at the minimum pitch, not for the rest of the top, so
# these nets are repaired on their own.

# The bus and snapshot nets: the buses by name (the read, request and merge
# input buses of the channels and the spine) and by the repeaters of
# top_buses.tcl, and the nets that leave the configuration snapshot's banks
# for the spine stations; each with the nets that repeaters and inverters
# chain to it, both ways along a bus and onward from a bank.
proc ::kva_class_nets {} {
    set class [dict create]
    set both {}
    set onward {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set name [$net getName]
        if {[regexp {^(south_rd_|bus_wire_|spine_req_|spine_rd_|spine_po_)} $name]} {
            dict set class $name $net
            lappend both $net
            continue
        }
        set repeated 0
        set from_bank 0
        set leaves 0
        foreach iterm [$net getITerms] {
            set cell [string map {\\ ""} [[$iterm getInst] getName]]
            if {[string match bus_repeater_* $cell]} {
                set repeated 1
            } elseif {[regexp {^u_bc_tx/(g_step\[\d+\]\.u_\w+_step|u_scale_step)/} $cell]} {
                if {[$iterm isOutputSignal]} {
                    set from_bank 1
                }
            } else {
                set leaves 1
            }
        }
        if {$repeated} {
            dict set class $name $net
            lappend both $net
        } elseif {$from_bank && $leaves} {
            dict set class $name $net
            lappend onward $net
        }
    }
    foreach {queue backward} [list $both 1 $onward 0] {
        while {[llength $queue]} {
            set net [lindex $queue end]
            set queue [lrange $queue 0 end-1]
            foreach iterm [$net getITerms] {
                if {!$backward && [$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    continue
                }
                foreach other [$inst getITerms] {
                    set next [$other getNet]
                    if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"
                            || [dict exists $class [$next getName]]} {
                        continue
                    }
                    dict set class [$next getName] $next
                    lappend queue $next
                }
            }
        }
    }
    return $class
}

# Count the pins of these nets over 256 ps, the repair's 20% margin below
# the library's 320 ps, and over 320 ps, on the present estimate.
proc ::kva_class_report {class tag} {
    set over_margin 0
    set over_limit 0
    set worst 0.0
    set worst_pin ""
    dict for {name net} $class {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
            if {$slew > 256.0} {
                incr over_margin
            }
            if {$slew > 320.0} {
                incr over_limit
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [$iterm getName]
            }
        }
    }
    puts [format "kva_class %s: %d nets, %d pins over 256 ps, %d over 320 ps, worst %.1f ps at %s" \
        $tag [dict size $class] $over_margin $over_limit $worst $worst_pin]
    return $over_margin
}

# Repair slew on the bus and snapshot nets alone, every other signal net
# held by dont_touch, on the dense layer values and the global route's
# estimate. Rounds repeat while the estimate after the last incremental
# route still holds pins over the margin. A first round on the placement
# estimate (Steiner trees at 0.25 fF/um and M4's resistance), tried on the
# database of run top-grt-22, put 385 repeaters on 200 nets that the global
# route's estimate held within the margin, so every round reads the global
# route.
proc ::kva_class_repair {tag rounds} {
    kva_layer_rc dense
    for {set round 1} {$round <= $rounds} {incr round} {
        set class [kva_class_nets]
        estimate_parasitics -global_routing
        if {[kva_class_report $class "$tag round $round before"] == 0} {
            break
        }
        set held {}
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]
                    && ![dict exists $class [$net getName]]} {
                $net setDoNotTouch 1
                lappend held $net
            }
        }
        set before [kva_cells]
        repair_design -slew_margin 20
        foreach net $held {
            $net setDoNotTouch 0
        }
        kva_reroute ${tag}_$round $before
    }
    estimate_parasitics -global_routing
    kva_class_report [kva_class_nets] "$tag after"
    kva_layer_rc general
}
