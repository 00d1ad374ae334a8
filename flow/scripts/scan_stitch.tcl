# Scan chain stitching by location

# Chains are given per clock port as "port {chain ...}" in KVA_SCAN_CHAINS.
# Each chain connects scan_in[chain], the SI and QN of its flops in turn, and
# scan_out[chain]. SDFH has only QN, so every link inverts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains_by_clock {clk {0 1 2 3}}
if {[info exists ::env(KVA_SCAN_CHAINS)]} {
    set chains_by_clock $::env(KVA_SCAN_CHAINS)
}

# Place first when the fixed pins made the flow skip this placement.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    puts "Scan stitch: $unplaced instances unplaced, running global placement without pins"
    global_placement -skip_io -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# trace a clock pin back through clock gates and buffers to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input "NULL"
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} {
                break
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 931 "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc port_location {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Drive scan_out from the chain's last flop. A tie cell left with no load goes.
proc drive_port {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
            foreach iterm [$old getITerms] {
                set driver [$iterm getInst]
                if {[string match TIE* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

# group the scan flops by clock port
set flops_by_clock {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $chains_by_clock $port]} {
        utl::error FLW 932 "scan flop [$inst getName] is clocked from '$port', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend flops_by_clock $port [list $x $y $inst]
}

set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set stripes 4

dict for {port chains} $chains_by_clock {
    if {![dict exists $flops_by_clock $port]} {
        utl::error FLW 933 "no scan flop on clock $port"
    }
    set flops [lsort -integer -index 1 [dict get $flops_by_clock $port]]

    # order the chains by the height of their scan_in pins, south first
    set ranked {}
    foreach chain $chains {
        lassign [port_location "scan_in\[$chain\]"] pin_x pin_y
        lappend ranked [list $pin_y $pin_x $chain]
    }
    set ranked [lsort -integer -index 0 $ranked]

    # one band of rows per chain, each run as a serpentine of stripes that
    # starts and ends on the side of its scan pins
    set count [llength $flops]
    set chain_count [llength $ranked]
    for {set index 0} {$index < $chain_count} {incr index} {
        lassign [lindex $ranked $index] pin_y pin_x chain
        set first [expr {$index * $count / $chain_count}]
        set last [expr {($index + 1) * $count / $chain_count - 1}]
        set band [lrange $flops $first $last]
        set band_count [llength $band]
        set east_start [expr {$pin_x > $die_middle}]
        set order {}
        for {set stripe 0} {$stripe < $stripes} {incr stripe} {
            set part [lrange $band [expr {$stripe * $band_count / $stripes}] \
                [expr {($stripe + 1) * $band_count / $stripes - 1}]]
            set westward [expr {($stripe % 2 == 0) == $east_start}]
            if {$westward} {
                lappend order {*}[lsort -integer -decreasing -index 0 $part]
            } else {
                lappend order {*}[lsort -integer -increasing -index 0 $part]
            }
        }

        # link scan_in, the flops and scan_out
        set net [port_net "scan_in\[$chain\]"]
        set length 0
        set wire 0
        lassign [port_location "scan_in\[$chain\]"] last_x last_y
        foreach entry $order {
            lassign $entry x y inst
            [$inst findITerm SI] connect $net
            set net [output_net $inst QN]
            set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
            set last_x $x
            set last_y $y
            incr length
        }
        drive_port "scan_out\[$chain\]" $net
        puts [format "Scan chain %d on %s: %d flops, %.0f um of links" $chain $port $length \
            [expr {double($wire) / $dbu}]]
    }
}
