# Read latency through both levels

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL: $message"
}
proc give_up {message} {
    puts "FAIL: can't measure: $message"
    puts "check_read_latency: FAIL"
    exit 1
}

set root [file dirname [file dirname [file normalize [info script]]]]
set top_netlist [expr {[info exists ::env(KVA_TOP_NETLIST)] ? $::env(KVA_TOP_NETLIST) :
    "$root/build/signoff/kva_top/layout/final.v"}]
set part_netlist [expr {[info exists ::env(KVA_PART_NETLIST)] ? $::env(KVA_PART_NETLIST) :
    "$root/build/signoff/kva_part/layout/final.v"}]
set limit 5
set search_depth 7

foreach path [list $part_netlist $top_netlist] {
    if {![file readable $path]} {
        give_up "no netlist $path"
    }
}

# The kit's Liberty puts timing groups on some output pins, and OpenSTA
# warns about each. Silence that message only.
suppress_msg 1212

# read both levels and link the partition as a module
set ::env(KVA_CORNER) slow
unset -nocomplain ::env(KVA_LEVEL)
source $root/flow/scripts/kva_libs.tcl
puts "check_read_latency: $top_netlist with kva_part from $part_netlist"
read_verilog $part_netlist
read_verilog $top_netlist
link_design kva_top
foreach k {0 1 2 3 4 5 6 7} {
    set inst [sta::find_instance u_pc$k]
    if {$inst eq "NULL" || [[$inst cell] name] ne "kva_part" || [$inst is_leaf]} {
        give_up "u_pc$k is not linked to the kva_part netlist"
    }
}

# A load is a register input when the timer checks setup at it, which holds
# for flops, latches and SRAM pins alike. Scan enable and scan input are
# left out, because the chains are no read path.
proc register_input {pin} {
    if {[sta::get_name [$pin port]] in {SI SE}} {
        return 0
    }
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    set found 0
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "setup"} {
            set found 1
            break
        }
    }
    $edges finish
    return $found
}

proc output_vertices {inst} {
    set vertices {}
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_driver]} {
            lappend vertices [lindex [$pin vertices] end]
        }
    }
    $pins finish
    return $vertices
}

# the partition that holds an instance, or nothing for the top's own
proc partition_of {inst} {
    set top [sta::top_instance]
    if {$inst eq $top || [$inst parent] eq $top} {
        return ""
    }
    while {[$inst parent] ne $top} {
        set inst [$inst parent]
    }
    return [sta::get_full_name $inst]
}

# the loads inside the partition that a partition pin drives
proc pin_loads {pin} {
    set loads {}
    set partition [sta::get_full_name [$pin instance]]
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {![$other is_hierarchical] && [$other is_load] && [partition_of [$other instance]] eq $partition} {
            dict set loads $other 1
        }
    }
    $pins finish
    return $loads
}

# Trace from a top pin to the partition pin with the fewest registers on the
# way. Registers cost one, wires and gates nothing, so the search finishes
# one register count before it starts the next. Returns the register count,
# the registers passed and the load behind the partition pin, for each way in.
proc trace_top {port_name target} {
    set targets [pin_loads [get_pins $target]]
    set start [lindex [[sta::get_port_pin [get_ports $port_name]] vertices] end]
    set current [list [list $start {}]]
    set seen [dict create $start 1]
    set found {}
    for {set level 0} {$level <= $::search_depth && [llength $current] && ![llength $found]} {incr level} {
        set next {}
        for {set index 0} {$index < [llength $current]} {incr index} {
            lassign [lindex $current $index] vertex chain
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                set role [$edge role]
                if {$role ni {wire combinational}} {
                    continue
                }
                set to [$edge to_pin]
                if {$role eq "wire"} {
                    if {[partition_of [$to instance]] ne ""} {
                        if {[dict exists $targets $to]} {
                            lappend found [list $level $chain $to]
                        }
                        continue
                    }
                    if {[register_input $to]} {
                        set inst [$to instance]
                        foreach output [output_vertices $inst] {
                            if {![dict exists $seen $output]} {
                                dict set seen $output 1
                                lappend next [list $output [concat $chain [list [sta::get_full_name $inst]]]]
                            }
                        }
                        continue
                    }
                }
                set to_vertex [lindex [$to vertices] end]
                if {![dict exists $seen $to_vertex]} {
                    dict set seen $to_vertex 1
                    lappend current [list $to_vertex $chain]
                }
            }
            $edges finish
        }
        set current $next
    }
    return $found
}

# From the load behind the partition pin to the first register, counting
# the gates in between. The search stays inside the partition.
proc trace_partition {load} {
    set partition [partition_of [$load instance]]
    if {[register_input $load]} {
        return [list 0 [sta::get_full_name [$load instance]]]
    }
    set start [lindex [$load vertices] end]
    set current [list $start]
    set seen [dict create $start 1]
    for {set gates 0} {$gates <= 64 && [llength $current]} {incr gates} {
        set next {}
        for {set index 0} {$index < [llength $current]} {incr index} {
            set edges [[lindex $current $index] out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                set role [$edge role]
                set to [$edge to_pin]
                set to_vertex [lindex [$to vertices] end]
                if {$role eq "wire"} {
                    if {[partition_of [$to instance]] ne $partition} {
                        continue
                    }
                    if {[register_input $to]} {
                        $edges finish
                        return [list $gates [sta::get_full_name [$to instance]]]
                    }
                    if {![dict exists $seen $to_vertex]} {
                        dict set seen $to_vertex 1
                        lappend current $to_vertex
                    }
                } elseif {$role eq "combinational" && ![dict exists $seen $to_vertex]} {
                    dict set seen $to_vertex 1
                    lappend next $to_vertex
                }
            }
            $edges finish
        }
        set current $next
    }
    return {}
}

proc span {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [expr {$low == $high ? $low : "$low to $high"}]
}

# trace every read pin of every channel
set groups {rd_data 256 rd_valid 0 rd_tag 5}
puts [format "%-8s %-15s %5s  %-13s %-14s %s" channel pins count "top registers" "gates inside" cycles]
foreach k {0 1 2 3 4 5 6 7} {
    set channel_worst 0
    set channel_example ""
    foreach {group width} $groups {
        set names [list $group]
        if {$width} {
            set names {}
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend names "$group\[$bit\]"
            }
        }
        set top_counts {}
        set gate_counts {}
        set worst 0
        foreach name $names {
            set port_name "pc${k}_$name"
            set target "u_pc$k/$name"
            if {![llength [get_ports -quiet $port_name]]} {
                fail "no top pin $port_name"
                continue
            }
            if {![llength [get_pins -quiet $target]]} {
                fail "no partition pin $target"
                continue
            }
            set found [trace_top $port_name $target]
            if {![llength $found]} {
                fail "$port_name does not reach $target within $::search_depth registers"
                continue
            }
            set best ""
            foreach entry $found {
                lassign $entry registers chain to
                set inside [trace_partition $to]
                if {![llength $inside]} {
                    continue
                }
                lassign $inside gates first
                set cycles [expr {$registers + 1}]
                if {$best eq "" || $cycles < [lindex $best 0] ||
                    ($cycles == [lindex $best 0] && $gates < [lindex $best 1])} {
                    set best [list $cycles $gates $registers [concat $chain [list $target $first]]]
                }
            }
            if {$best eq ""} {
                fail "$target reaches no register inside the partition"
                continue
            }
            lassign $best cycles gates registers path
            lappend top_counts $registers
            lappend gate_counts $gates
            if {$cycles > $worst} {
                set worst $cycles
            }
            if {$cycles > $channel_worst || $channel_example eq ""} {
                set channel_worst [expr {max($channel_worst, $cycles)}]
                set channel_example [concat [list $port_name] $path]
            }
        }
        if {![llength $top_counts]} {
            continue
        }
        set label [expr {$width ? "$group\[[expr {$width - 1}]:0\]" : $group}]
        puts [format "%-8s %-15s %5d  %-13s %-14s %d" pc$k $label [llength $top_counts] \
            [span $top_counts] [span $gate_counts] $worst]
    }
    puts "  worst path: [join $channel_example { -> }]"
    if {$channel_worst > $limit} {
        fail "pc$k read data takes $channel_worst cycles, more than $limit"
    } elseif {$channel_worst > 0} {
        puts "ok:   pc$k read data reaches the partition's first register in $channel_worst cycles, at most $limit"
    }
}

if {$failures} {
    puts "check_read_latency: FAIL"
    exit 1
}
puts "check_read_latency: PASS"
