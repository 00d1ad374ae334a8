# kva_top clock H-tree

# Read the SDC again for its derates, which the leaves are balanced with
source [file join [file dirname [info script]] read_constraints.tcl]
set_wire_rc -clock -layer M5
set ::kva_scripts [file dirname [info script]]

set ::kva_block [ord::get_db_block]
set ::kva_dbu [$::kva_block getDbUnitsPerMicron]
set ::kva_htree_buffer [[ord::get_db] findMaster $::env(KVA_HTREE_BUFFER)]
set ::kva_tap_buffer [[ord::get_db] findMaster $::env(KVA_TAP_BUFFER)]
set ::kva_stage_buffer [[ord::get_db] findMaster $::env(KVA_STAGE_BUFFER)]
foreach {name master} [list KVA_HTREE_BUFFER $::kva_htree_buffer KVA_TAP_BUFFER $::kva_tap_buffer \
        KVA_STAGE_BUFFER $::kva_stage_buffer] {
    if {$master eq "NULL"} {
        utl::error FLW 960 "$name names no cell: $::env($name)"
    }
}

# Place a cell with its middle at x y (um) on the nearest row and site, fixed
proc kva_place {inst x y} {
    set block $::kva_block
    set master [$inst getMaster]
    set want_x [expr {round($x * $::kva_dbu) - [$master getWidth] / 2}]
    set want_y [expr {round($y * $::kva_dbu) - [$master getHeight] / 2}]
    set best ""
    set best_distance 1e30
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set column [expr {round(double($want_x - [$box xMin]) / $site_width)}]
        set column [expr {max(0, min($column, ([$box xMax] - [$box xMin] - [$master getWidth]) / $site_width))}]
        set row_x [expr {[$box xMin] + $column * $site_width}]
        set distance [expr {abs($row_x - $want_x) + abs([$box yMin] - $want_y)}]
        if {$distance < $best_distance} {
            set best [list $row_x [$box yMin] [$row getOrient]]
            set best_distance $distance
        }
    }
    lassign $best row_x row_y orient
    $inst setOrient $orient
    $inst setLocation $row_x $row_y
    $inst setPlacementStatus FIRM
}

proc kva_buffer {name master input output x y} {
    set inst [odb::dbInst_create $::kva_block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    kva_place $inst $x $y
    return $inst
}

proc kva_net {name} {
    set net [odb::dbNet_create $::kva_block $name]
    $net setSigType CLOCK
    return $net
}

# Find the clock port and the partitions
set clock_net [$::kva_block findNet clk]
set port [$::kva_block findBTerm clk]
if {$clock_net eq "NULL" || $port eq "NULL"} {
    utl::error FLW 961 "no clk port"
}
lassign [$port getFirstPinLocation] found port_x port_y
set port_x [expr {double($port_x) / $::kva_dbu}]
set port_y [expr {double($port_y) / $::kva_dbu}]

set partitions {}
foreach inst [$::kva_block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "kva_part"} {
        lappend partitions $inst
    }
}
if {[llength $partitions] != 8} {
    utl::error FLW 962 "expected eight kva_part instances, found [llength $partitions]"
}

# Group the partition clock pins into rows by height, and the rows into the
# west and east column by the side of the spine.
set pins {}
foreach inst $partitions {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
        utl::error FLW 963 "[$inst getName]/clk is not on clk"
    }
    lassign [$pin getAvgXY] found x y
    lappend pins [list [$inst getName] [expr {double($x) / $::kva_dbu}] [expr {double($y) / $::kva_dbu}] $inst]
}
set pins [lsort -real -index 2 $pins]
set spine_x 0.0
foreach entry $pins {
    set spine_x [expr {$spine_x + [lindex $entry 1] / 8.0}]
}
set rows {}
for {set row 0} {$row < 4} {incr row} {
    lassign [lsort -real -index 1 [lrange $pins [expr {2 * $row}] [expr {2 * $row + 1}]]] west east
    if {abs([lindex $west 2] - [lindex $east 2]) > 0.01 ||
            abs(([lindex $west 1] + [lindex $east 1]) / 2 - $spine_x) > 0.01} {
        utl::error FLW 964 "partition clock pins [lindex $west 0] and [lindex $east 0] are not mirrored about the spine"
    }
    lappend rows [list [lindex $west 2] $west $east]
}
set row_y [lmap row $rows {lindex $row 0}]
set pair_y [list [expr {([lindex $row_y 0] + [lindex $row_y 1]) / 2}] [expr {([lindex $row_y 2] + [lindex $row_y 3]) / 2}]]
set center_y [expr {([lindex $pair_y 0] + [lindex $pair_y 1]) / 2}]
puts [format "top_htree: spine at x %.3f, rows at y %s, pairs at %s, center at %.3f; clk pin at %.3f %.3f" \
    $spine_x [lmap y $row_y {format %.3f $y}] [lmap y $pair_y {format %.3f $y}] $center_y $port_x $port_y]

# Read the partition's insertion delay, the middle of its registers' clock
# arrivals behind the clk pin, from the slow view unless given. A view written
# before the partition's tree has a zero minimum, and then the maximum is
# taken.
if {[info exists ::env(KVA_PART_INSERTION)] && $::env(KVA_PART_INSERTION) ne ""} {
    set insertion $::env(KVA_PART_INSERTION)
} else {
    set view [open $::env(KVA_VIEWS)/kva_part_slow.lib]
    set text [read $view]
    close $view
    set paths {}
    foreach kind {min max} {
        set pattern [format {pin\("clk"\).*?%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $kind]
        if {![regexp $pattern $text -> value]} {
            utl::error FLW 965 "no ${kind}_clock_tree_path on clk in $::env(KVA_VIEWS)/kva_part_slow.lib"
        }
        dict set paths $kind $value
    }
    if {[dict get $paths min] > 0} {
        set insertion [expr {([dict get $paths min] + [dict get $paths max]) / 2}]
    } else {
        set insertion [dict get $paths max]
    }
    puts [format "top_htree: partition clock tree paths %.1f to %.1f ps in the slow view" \
        [dict get $paths min] [dict get $paths max]]
}
puts [format "top_htree: partition insertion delay %.1f ps" $insertion]

# Collect the top's registers and their clock pins

# The partitions count as registers in all_registers; they are taps, not
# sinks of the top's trees.
set ::kva_registers {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    dict set ::kva_registers $inst $iterm
    dict set ::kva_sta_pins $iterm $pin
}

# Walk from a pin through combinational cells to the first registers: back
# from an input, forward from an output.
proc kva_trace {start} {
    set found {}
    set visited {}
    set pending [list [list [$start getNet] 0]]
    set backward [$start isInputSignal]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $visited $net] || $depth > 24} {
            continue
        }
        dict set visited $net 1
        foreach iterm [$net getITerms] {
            if {$backward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $::kva_registers $inst]} {
                dict set found $inst 1
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            foreach next [$inst getITerms] {
                if {$backward ? [$next isInputSignal] : [$next isOutputSignal]} {
                    lappend pending [list [$next getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return [dict keys $found]
}

# Sinks on the clock net: a register's clock pin, or the clock pin of the
# gate in front of it
proc kva_sink {register clock_net} {
    set pin [dict get $::kva_registers $register]
    set net [$pin getNet]
    if {$net eq $clock_net} {
        return $pin
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        foreach input [[$driver getInst] getITerms] {
            if {[$input getNet] eq $clock_net} {
                return $input
            }
        }
    }
    return ""
}

# Find each partition's stations, the registers on both sides of its ports
set owners {}
foreach entry $pins {
    set inst [lindex $entry 3]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq $clock_net || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        foreach register [kva_trace $iterm] {
            set sink [kva_sink $register $clock_net]
            if {$sink ne ""} {
                dict set owners $sink $entry 1
            }
        }
    }
}

# Choose a tree by place, one of four zones of the south strip below the
# partitions and else the nearest tap's. The zones keep each leaf tree
# within about 100 um, and a clock gate whose registers span two zones is
# copied into each.
set ::kva_strip_top 1e30
foreach inst $partitions {
    set ::kva_strip_top [expr {min($::kva_strip_top, double([[$inst getBBox] yMin]) / $::kva_dbu)}]
}
set ::kva_strip_zones 4
set ::kva_strip_west [expr {double([[$::kva_block getCoreArea] xMin]) / $::kva_dbu}]
set ::kva_zone_width [expr {double([[$::kva_block getCoreArea] dx]) / $::kva_dbu / $::kva_strip_zones}]
set ::kva_taps $pins
proc kva_tree {x y} {
    if {$y < $::kva_strip_top} {
        set zone [expr {int(($x - $::kva_strip_west) / $::kva_zone_width)}]
        return strip_[expr {max(0, min($zone, $::kva_strip_zones - 1))}]
    }
    set nearest ""
    set nearest_distance 1e30
    foreach entry $::kva_taps {
        set distance [expr {abs($x - [lindex $entry 1]) + abs($y - [lindex $entry 2])}]
        if {$distance < $nearest_distance} {
            set nearest [lindex $entry 0]
            set nearest_distance $distance
        }
    }
    return $nearest
}

proc kva_location {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $::kva_dbu}] [expr {double($y) / $::kva_dbu}]]
}

# Split each clock gate by the trees that its registers fall under, and put
# each copy in the middle of its registers. The placer can spread a gate's
# registers far apart. The merge's 587 spanned the strip and 170 um of the
# spine, and one gated tree over them had 104 ps of skew of its own.
set gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock] && ![dict exists $::kva_registers $inst]} {
        lappend gates $inst
    }
}
set copies 0
foreach gate $gates {
    set output ""
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
        }
    }
    if {$output eq ""} {
        continue
    }
    set buckets {}
    foreach load [[$output getNet] getITerms] {
        if {[dict exists $::kva_sta_pins $load]} {
            dict lappend buckets [kva_tree {*}[kva_location [$load getInst]]] $load
        }
    }
    set order [lsort -integer -decreasing -index 1 [lmap {tree loads} $buckets {list $tree [llength $loads]}]]
    foreach entry $order {
        set loads [dict get $buckets [lindex $entry 0]]
        if {$entry eq [lindex $order 0]} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $::kva_block [$gate getMaster] clkgate_copy_$copies]
            set net [kva_net clk_gated_copy_$copies]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal]} {
                    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            [$copy findITerm [[$output getMTerm] getName]] connect $net
            foreach load $loads {
                $load disconnect
                $load connect $net
            }
            $copy setOrient [$gate getOrient]
            incr copies
        }
        set xs [lmap load $loads {lindex [[$load getInst] getLocation] 0}]
        set ys [lmap load $loads {lindex [[$load getInst] getLocation] 1}]
        $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $copy setPlacementStatus PLACED
    }
}
puts "top_htree: [llength $gates] clock gates, $copies copies added where their registers span several trees"

# Hang every sink on a compact tree. A station register stays on its own
# partition's tree unless another tap is nearer by more than the reach.
# Synthesis merges equal registers, and a broadcast or reset flop that
# serves several partitions takes the nearest of them. Every other sink
# goes to the tree of its place. All trees end at the same target, so this
# costs no skew and keeps each tree short.
set reach $::env(KVA_STATION_REACH)
set station_sinks {}
set strip_sinks {}
set kept 0
set moved 0
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    lassign [kva_location [$iterm getInst]] x y
    set tree [kva_tree $x $y]
    set own ""
    set own_distance 1e30
    set nearest_distance 1e30
    foreach entry $pins {
        set distance [expr {abs($x - [lindex $entry 1]) + abs($y - [lindex $entry 2])}]
        set nearest_distance [expr {min($nearest_distance, $distance)}]
        if {[dict exists $owners $iterm $entry] && $distance < $own_distance} {
            set own [lindex $entry 0]
            set own_distance $distance
        }
    }
    if {$own ne "" && $own_distance <= $nearest_distance + $reach} {
        dict lappend station_sinks $own $iterm
        incr kept
        continue
    }
    if {[string match strip_* $tree]} {
        dict lappend strip_sinks $tree $iterm
    } else {
        dict lappend station_sinks $tree $iterm
    }
    incr moved [expr {$own ne ""}]
}
foreach entry $pins {
    set name [lindex $entry 0]
    puts [format "top_htree: %s tree, %d sinks" $name [llength [dict get $station_sinks $name]]]
}
dict for {zone sinks} $strip_sinks {
    puts "top_htree: south strip tree $zone, [llength $sinks] sinks"
}
puts "top_htree: $kept station sinks on their own partition's tree, $moved on another tree"

# Draw the H-tree. A root buffer sits over the clk pin, repeaters run up the
# spine to the middle of the partition array, one level splits to the row
# pairs and one to the rows, and a tap buffer sits beside each partition's
# clock pin.
set core [$::kva_block getCoreArea]
set root_y [expr {double([$core yMin]) / $::kva_dbu + 1.0}]
set trunk_length [expr {abs($port_x - $spine_x) + $center_y - $root_y}]
set segments [expr {max(1, int(ceil($trunk_length / $::env(KVA_HTREE_SEGMENT))))}]

set ::kva_htree_nets {}
proc kva_htree_net {name} {
    set net [kva_net $name]
    lappend ::kva_htree_nets $net
    return $net
}

set input [kva_htree_net clk_htree_trunk_0]
kva_buffer clkbuf_htree_root $::kva_htree_buffer $clock_net $input $port_x $root_y
set return_net $input
set return_top $root_y
for {set segment 1} {$segment < $segments} {incr segment} {
    set output [kva_htree_net clk_htree_trunk_$segment]
    set y [expr {$root_y + $segment * ($center_y - $root_y) / $segments}]
    kva_buffer clkbuf_htree_trunk_$segment $::kva_htree_buffer $input $output $spine_x $y
    if {$segment == 1} {
        set return_net $output
        set return_top $y
    }
    set input $output
}
set center [kva_htree_net clk_htree_center]
kva_buffer clkbuf_htree_center $::kva_htree_buffer $input $center $spine_x $center_y

# Return branch from the trunk's first repeater back down to the south
# strip, beside the trunk, then one level across the strip to the middle of
# each half. The strip's trees then start ahead of the taps, and their leaf
# roots get delay stages like the stations'. Taken off the root, the strip
# needed about 220 ps of stages, whose cells speed up at the fast corner by
# far more than the H-tree's wire, and the strip then clocked 60 ps ahead of
# the stations there. Taken from the middle of the array, the strip started
# 105 ps after the taps (130 ps in the last stage alone, 190 um of wire), and
# its gated registers came 100 ps after the stations' target with no stage
# to remove (run top-route-3).
set strip_y [expr {$root_y + 4.0}]
set return_x [expr {$spine_x + $::env(KVA_TAP_OFFSET)}]
for {set level 0} {$level < 3} {incr level} {
    set output [kva_htree_net clk_htree_return_$level]
    kva_buffer clkbuf_htree_return_$level $::kva_htree_buffer $return_net $output \
        $return_x [expr {$return_top - $level * ($return_top - $strip_y) / 2}]
    set return_net $output
}
set half_nets {}
for {set half 0} {$half < 2} {incr half} {
    set output [kva_htree_net clk_htree_strip_$half]
    set half_x [expr {$::kva_strip_west + (2 * $half + 1) * $::kva_strip_zones * $::kva_zone_width / 4}]
    kva_buffer clkbuf_htree_strip_$half $::kva_htree_buffer $return_net $output $half_x $strip_y
    lappend half_nets $output
}

# Tap buffers sit beside the pins, clear of the partitions' halos.
set tap_offset $::env(KVA_TAP_OFFSET)
set tap_nets {}
for {set pair 0} {$pair < 2} {incr pair} {
    set pair_net [kva_htree_net clk_htree_pair_$pair]
    kva_buffer clkbuf_htree_pair_$pair $::kva_htree_buffer $center $pair_net $spine_x [lindex $pair_y $pair]
    for {set row [expr {2 * $pair}]} {$row < 2 * $pair + 2} {incr row} {
        set row_net [kva_htree_net clk_htree_row_$row]
        kva_buffer clkbuf_htree_row_$row $::kva_htree_buffer $pair_net $row_net $spine_x [lindex $row_y $row]
        foreach entry [lrange [lindex $rows $row] 1 2] side {1 -1} {
            lassign $entry name pin_x pin_y inst
            set tap_net [kva_htree_net clk_tap_$name]
            kva_buffer clkbuf_htree_tap_$name $::kva_tap_buffer $row_net $tap_net \
                [expr {$pin_x + $side * $tap_offset}] $pin_y
            set pin [$inst findITerm clk]
            $pin disconnect
            $pin connect $tap_net
            dict set tap_nets $name $tap_net
        }
    }
}
puts "top_htree: [llength $::kva_htree_nets] H-tree buffers, trunk of $segments segments over [format %.1f $trunk_length] um"

# Leaf roots

# Each group's registers move to a root net of their own behind a head
# buffer, and its clock gates to a second one, since a gated register comes
# a gate and a tree later than its ungated neighbour. The stations hang on
# their partition's tap, the south strip on the return branch. Delay stages
# go in front of the heads once the leaf trees are built.
proc kva_group {name input sinks x y} {
    set registers {}
    set gates {}
    foreach sink $sinks {
        if {[dict exists $::kva_registers [$sink getInst]]} {
            lappend registers $sink
        } else {
            lappend gates $sink
        }
    }
    set roots {}
    foreach branch {registers gates} suffix {"" _gates} {
        set members [set $branch]
        if {![llength $members]} {
            continue
        }
        set root [kva_net clk_$name$suffix]
        set head [kva_buffer clkbuf_$name${suffix}_head $::kva_stage_buffer $input $root $x $y]
        $head setPlacementStatus PLACED
        set pins {}
        set gated {}
        foreach sink $members {
            if {$branch eq "registers"} {
                lappend pins [dict get $::kva_sta_pins $sink]
            } else {
                set loads {}
                foreach output [[$sink getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        foreach load [[$output getNet] getITerms] {
                            if {[dict exists $::kva_sta_pins $load]} {
                                lappend loads [dict get $::kva_sta_pins $load]
                            }
                        }
                    }
                }
                dict set gated $sink $loads
                lappend pins {*}$loads
            }
            $sink disconnect
            $sink connect $root
        }
        dict set ::kva_groups $name$suffix [dict create head $head root $root input $input registers $pins gates $gated]
        lappend roots $root
    }
    return $roots
}

set ::kva_groups {}
set leaf_roots {}
foreach entry $pins {
    lassign $entry name pin_x pin_y
    set side [expr {$pin_x < $spine_x ? 1 : -1}]
    lappend leaf_roots {*}[kva_group station_$name [dict get $tap_nets $name] [dict get $station_sinks $name] \
        [expr {$pin_x + $side * 2 * $tap_offset}] $pin_y]
}
# Each strip zone's head sits amid its registers, fed from its half.
dict for {zone sinks} $strip_sinks {
    set index [string range $zone 6 end]
    set half_net [lindex $half_nets [expr {2 * $index / $::kva_strip_zones}]]
    set xs [lmap sink $sinks {lindex [kva_location [$sink getInst]] 0}]
    set ys [lmap sink $sinks {lindex [kva_location [$sink getInst]] 1}]
    lappend leaf_roots {*}[kva_group $zone $half_net $sinks \
        [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# List the gated nets as roots too, or they get no tree
set gated {}
dict for {register pin} $::kva_registers {
    set net [$pin getNet]
    if {$net ne "NULL" && $net ne $clock_net && [$net getName] ne "reg_clk" && $net ni $leaf_roots} {
        dict set gated $net 1
    }
}
puts "top_htree: [dict size $gated] gated nets"

# Give the H-tree wires triple spacing on every clock layer, M4 to M7. With
# double spacing on M6 and M7 alone, the feeds of the broadcast stations ran
# beside the trunk up the spine and put 32.7 fF of coupling on
# clk_htree_center (13.4 fF before them), which the global route's estimate
# does not see: the taps came about 50 ps later than the tree was balanced
# to (run top-final-8).
create_ndr -name kva_htree -spacing {M4:M7 *3}
foreach net $::kva_htree_nets {
    assign_ndr -ndr kva_htree -net [$net getName]
}

# Hand the leaf roots to the stage's own tree builder, which then builds
# the leaf trees. It runs only once a session (a second call stops at
# CTS-0065), so the hook does not call it.
set reg_clock [$::kva_block findNet reg_clk]
# The tree builder splits -clk_nets at blanks and takes each word as the
# database name, so the escaped names must go in as one word.
set clock_nets [join [lmap net [concat $leaf_roots [dict keys $gated] [list $reg_clock]] {$net getName}] " "]
set ::env(CTS_ARGS) [list -clk_nets $clock_nets -buf_list $::env(CTS_BUF_LIST) -sink_clustering_enable]
set_propagated_clock [all_clocks]
set ::kva_insertion $insertion
