# Floorplan and scan check

# Holds a placed database (KVA_ODB) and its flow settings (KVA_CONFIG) to the
# floorplan and scan targets of its level (KVA_LEVEL: kva_part or kva_top).
# KVA_CONFIG lists the level's configuration files.
# KVA_STAGE is gpl (cells not yet legal) or place. Exits 1 on any miss.
set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL: $message"
}
proc pass {message} {
    puts "ok:   $message"
}

set level $::env(KVA_LEVEL)
set stage $::env(KVA_STAGE)
read_db $::env(KVA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# targets
set targets {
    kva_part {
        max_routing_layer M5 pin_layers {M4 M2} supply_pin_layer M5
        utilization {gpl {50 62} place {50 70}} halo 1.0 channel 14.0
        chains {clk {0 1 2 3}}
    }
    kva_top {
        max_routing_layer M7 pin_layers {M5 M4} supply_pin_layer M9
        utilization {gpl {15 65} place {15 75}} halo 1.0 channel 14.0
        chains {clk {32 33 34 35 36 37 38 39} reg_clk {40}}
    }
}
set target [dict get $targets $level]

# flow settings, from the level's ORFS configuration
set settings {}
foreach path $::env(KVA_CONFIG) {
    set config [open $path]
    foreach line [split [read $config] "\n"] {
        if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $config
}

# routing layers
set max_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
if {$max_layer ne [dict get $target max_routing_layer]} {
    fail "MAX_ROUTING_LAYER is $max_layer, not [dict get $target max_routing_layer]"
} else {
    pass "MAX_ROUTING_LAYER $max_layer"
}
set tech [[ord::get_db] getTech]
set max_level [[$tech findLayer [dict get $target max_routing_layer]] getRoutingLevel]

# Utilization: cells and macros over the core in the partition, and in the
# top, where the partitions take most of the core, cells over the core that
# the partitions leave. Taps and fill are left out.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$level eq "kva_part"} {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
} else {
    set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
}
lassign [dict get $target utilization $stage] low high
set summary [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.1f x %.1f um)" \
    $utilization $cell_area $macro_area [um [$core dx]] [um [$core dy]]]
if {$utilization < $low || $utilization > $high} {
    fail "$summary, outside $low to $high%"
} else {
    pass $summary
}

# macros: orientation, halos and channels
set halo [expr {round([dict get $target halo] * $dbu)}]
set channel [expr {round([dict get $target channel] * $dbu)}]
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$level eq "kva_part"} {
        set expected MY
    } else {
        set expected [expr {([$box xMin] + [$box xMax]) / 2 < $die_middle ? "R0" : "MY"}]
    }
    if {$orient ne $expected} {
        fail "macro $name is $orient, not $expected"
    } else {
        pass "macro $name $orient"
    }

    # no row, and once legal no cell, inside the halo
    set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [lindex $keep_out 2] && [lindex $keep_out 0] < [$row_box xMax] &&
            [$row_box yMin] < [lindex $keep_out 3] && [lindex $keep_out 1] < [$row_box yMax]} {
            fail "row [$row getName] enters the halo of $name"
            break
        }
    }
    if {$stage eq "place"} {
        set intruders 0
        foreach other [$block getInsts] {
            if {[[$other getMaster] isBlock]} {
                continue
            }
            set other_box [$other getBBox]
            if {[$other_box xMin] < [lindex $keep_out 2] && [lindex $keep_out 0] < [$other_box xMax] &&
                [$other_box yMin] < [lindex $keep_out 3] && [lindex $keep_out 1] < [$other_box yMax]} {
                incr intruders
            }
        }
        if {$intruders} {
            fail "$intruders cells inside the halo of $name"
        }
    }

    # Gaps east and west of a macro cut the rows short, so they are either
    # closed (flush, or within the halos) or at least a channel wide. Rows
    # above or below a macro keep their length.
    foreach side {west east} {
        switch $side {
            west  { set gap [expr {[$box xMin] - [$core xMin]}] }
            east  { set gap [expr {[$core xMax] - [$box xMax]}] }
        }
        foreach other $macros {
            if {$other eq $inst} {
                continue
            }
            set other_box [$other getBBox]
            set overlap_y [expr {[$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]}]
            if {$side eq "west" && $overlap_y && [$other_box xMax] <= [$box xMin]} {
                set gap [expr {min($gap, [$box xMin] - [$other_box xMax])}]
            } elseif {$side eq "east" && $overlap_y && [$other_box xMin] >= [$box xMax]} {
                set gap [expr {min($gap, [$other_box xMin] - [$box xMax])}]
            }
        }
        if {$gap > 2 * $halo && $gap < $channel} {
            fail [format "macro %s leaves a %.2f um gap on its %s side" $name [um $gap] $side]
        }
    }
}

# pins: side, layer and order
set pin_layers [dict get $target pin_layers]
set signal_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins $bterm
    } else {
        lappend signal_pins $bterm
    }
}
proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}
proc pin_layer {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [[$box getTechLayer] getName]
        }
    }
    return none
}
proc pin_center {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set misplaced 0
foreach bterm $signal_pins {
    set name [$bterm getName]
    if {$level eq "kva_part"} {
        set expected east
    } else {
        set expected [expr {[string match scan_* $name] ? "west" : "south"}]
    }
    set side [pin_side $bterm]
    set layer [pin_layer $bterm]
    if {$side ne $expected || $layer ni $pin_layers} {
        incr misplaced
        if {$misplaced <= 10} {
            fail "pin $name on the $side edge on $layer, not the $expected edge on $pin_layers"
        }
    }
}
if {$misplaced == 0} {
    pass "[llength $signal_pins] signal pins on their edges, on $pin_layers"
} elseif {$misplaced > 10} {
    fail "$misplaced pins misplaced in all"
}

# The partition's pins follow the ports table from south to north, with the
# clock near the middle of the edge.
if {$level eq "kva_part"} {
    set table {
        rst_n rd_data[255:0] rd_valid rd_tag[4:0] req_data[27:0] req_valid req_ready
        bc_data[63:0] bc_addr[7:0] bc_valid bc_sel po_data[63:0] po_last po_valid po_ready
        part_busy part_err scan_en scan_in[3:0] scan_out[3:0]
    }
    set last -1
    set out_of_order 0
    foreach entry $table {
        set names $entry
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> base high low]} {
            set names {}
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend names "$base\[$bit\]"
            }
        }
        foreach name $names {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                fail "no pin $name"
                continue
            }
            set y [lindex [pin_center $bterm] 1]
            if {$y <= $last} {
                incr out_of_order
            }
            set last $y
        }
    }
    if {$out_of_order} {
        fail "$out_of_order pins out of the table order"
    } else {
        pass "pins in the table order, south to north"
    }
    set clock_y [lindex [pin_center [$block findBTerm clk]] 1]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    if {abs($clock_y - $middle) > 5 * $dbu} {
        fail [format "clk %.1f um from the middle of the edge" [um [expr {abs($clock_y - $middle)}]]]
    } else {
        pass "clk at the middle of the spine edge"
    }
} else {
    # The top's clock sits at the exact middle of the south edge, with the
    # reset on the next pin.
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    foreach {name tolerance} {clk 0.001 rst_n 0.2} {
        set x [lindex [pin_center [$block findBTerm $name]] 0]
        if {abs($x - $middle) > $tolerance * $dbu} {
            fail [format "%s %.3f um from the middle of the south edge" $name [um [expr {abs($x - $middle)}]]]
        } else {
            pass [format "%s %.3f um from the middle of the south edge" $name [um [expr {abs($x - $middle)}]]]
        }
    }
}

foreach bterm $supply_pins {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne [dict get $target supply_pin_layer]} {
                fail "supply pin [$bterm getName] on $layer"
                break
            }
        }
    }
}
if {[llength $supply_pins]} {
    pass "supply pins on [dict get $target supply_pin_layer]"
} else {
    fail "no supply pins"
}

# scan chains: stitched from scan_in to scan_out, every scan flop once
set scan_flops {}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL" || $scan_enable eq "NULL"} {
            fail "scan flop [$inst getName] has no scan enable"
        }
    }
}
if {[dict size $scan_flops] == 0} {
    fail "no scan flops"
}
# Next link from a net: scan_out, or the SI of a scan flop. Repair may have
# buffered the link, so the search passes through buffers.
proc next_link {net out_name} {
    set frontier [list $net]
    for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
        set buffers {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $out_name} {
                    return [list port $bterm]
                }
            }
            set loads {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                    lappend loads $inst
                } elseif {[$iterm isInputSignal] && [string match BUF* $master]} {
                    lappend buffers [[$inst findITerm Y] getNet]
                }
            }
            if {[llength $loads] == 1} {
                return [list flop [lindex $loads 0]]
            } elseif {[llength $loads] > 1} {
                return [list fork [llength $loads]]
            }
        }
        set frontier [lsearch -all -inline -not -exact $buffers NULL]
    }
    return [list open {}]
}

dict for {clock chains} [dict get $target chains] {
    foreach chain $chains {
        set in_term [$block findBTerm "scan_in\[$chain\]"]
        set out_term [$block findBTerm "scan_out\[$chain\]"]
        if {$in_term eq "NULL" || $out_term eq "NULL"} {
            fail "chain $chain has no scan ports"
            continue
        }
        set net [$in_term getNet]
        set length 0
        set broken ""
        set last_flop ""
        while 1 {
            if {$net eq "NULL"} {
                set broken "an open link after $length flops"
                break
            }
            lassign [next_link $net [$out_term getName]] kind item
            if {$kind eq "port"} {
                break
            } elseif {$kind ne "flop"} {
                set broken "a link that ends in $kind after $length flops"
                break
            }
            set name [$item getName]
            if {[dict get $scan_flops $name]} {
                set broken "a loop at $name"
                break
            }
            dict set scan_flops $name 1
            set last_flop $name
            incr length
            set net [[$item findITerm QN] getNet]
        }
        if {$broken ne ""} {
            fail "chain $chain: $broken"
        } elseif {$length == 0} {
            fail "chain $chain is empty"
        } elseif {[string match *sync*stage1* $last_flop]} {
            fail "chain $chain ends on the synchronizer stage $last_flop"
        } else {
            pass "chain $chain ($clock): $length flops"
        }
    }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} {
    fail "$unchained scan flops on no chain"
} else {
    pass "every scan flop on a chain ([dict size $scan_flops])"
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: pass"
