# kva_top bus repeaters in the channels

# Read the committed SDC again: the stage's own SDC has lost the derates and
# the port budgets' reference pins.
source [file join [file dirname [info script]] read_constraints.tcl]

# Each wire between the south strip and a partition row further north gets
# one repeater in every channel that it crosses, at the x of its own lane in
# its channel's pin group. The bus then rises on M7 over its own column and
# turns on M6 at its row. Left to repair, the repeaters followed the
# straight line between the stations and were moved to the spine's edge,
# and the buses of three rows met there (run top-grt-1, 10,372 overflow).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the repeaters that timing-driven placement put on wires from the
# stations and the partitions first, so that each such wire runs from
# end to end again. Repair puts back what the new segments need. The other
# repeaters stay, since repair after placement mends only slew and load
# (with all of them removed, setup fell to -1,765 ps).
proc kva_origin {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set iterm [$inst findITerm A]
    }
    return ""
}
# Keep the port buffers. Removed with the rest, they left 32 scan_out ports
# driven straight from a partition pin (sign-off electrical, run top-route-3).
set repeaters {}
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isFixed]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getBTerms]] > 0} {
            continue
        }
        set origin [kva_origin [$inst findITerm A]]
        if {[regexp {^u_pc\d$|g_channel\\?\[|g_input\\?\[} $origin]} {
            lappend repeaters [$inst getName]
        }
    }
}
puts "top_buses: removing [llength $repeaters] repeaters from station and partition wires"
if {[llength $repeaters]} {
    remove_buffers {*}$repeaters
}

# partition rows and columns
set rows {}
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kva_part"} {
        lappend partitions $inst
        lappend rows [[$inst getBBox] yMin]
    }
}
set rows [lsort -integer -unique $rows]
if {[llength $rows] != 4} {
    utl::error FLW 961 "expected four partition rows, found [llength $rows]"
}
set height [[[lindex $partitions 0] getBBox] getDY]
set strip_top [lindex $rows 0]
set spine_middle 0
foreach inst $partitions {
    set box [$inst getBBox]
    set spine_middle [expr {$spine_middle + ([$box xMin] + [$box xMax]) / 2}]
}
set spine_middle [expr {$spine_middle / [llength $partitions]}]
set west_column [list [[[$block findInst u_pc0] getBBox] xMin] [[[$block findInst u_pc0] getBBox] xMax]]
set east_column [list [[[$block findInst u_pc7] getBBox] xMin] [[[$block findInst u_pc7] getBBox] xMax]]

# placement rows of each channel
set channel_rows [dict create]
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    for {set channel 0} {$channel < 3} {incr channel} {
        set bottom [expr {[lindex $rows $channel] + $height}]
        set top [lindex $rows [expr {$channel + 1}]]
        if {$y >= $bottom && $y < $top} {
            dict lappend channel_rows $channel [list $y [$row getOrient]]
        }
    }
}
for {set channel 0} {$channel < 3} {incr channel} {
    if {![dict exists $channel_rows $channel]} {
        utl::error FLW 962 "no placement rows in channel $channel"
    }
    dict set channel_rows $channel [lsort -integer -index 0 [dict get $channel_rows $channel]]
    puts "top_buses: channel $channel has [llength [dict get $channel_rows $channel]] rows"
}

# lane span of each channel's pin group on the south edge
set spans [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^pc(\d)_} [$bterm getName] -> k]} {
        continue
    }
    set box [$bterm getBBox]
    if {[dict exists $spans $k]} {
        lassign [dict get $spans $k] west east
        dict set spans $k [list [expr {min($west, [$box xMin])}] [expr {max($east, [$box xMax])}]]
    } else {
        dict set spans $k [list [$box xMin] [$box xMax]]
    }
}

# the row of a point above the strip, the channel below a row counting as
# the row
set gap [expr {[lindex $rows 1] - [lindex $rows 0] - $height}]
proc kva_row {y rows gap} {
    set row -1
    foreach bottom $rows {
        if {$y >= $bottom - $gap} {
            incr row
        }
    }
    return $row
}

# location and channel of a pin
proc kva_end {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        lassign [$inst getLocation] x y
    }
    set channel ""
    set name [$inst getName]
    if {![regexp {^u_pc(\d)$} $name -> channel]} {
        regexp {g_(?:channel|input)\\?\[(\d)\\?\]} $name -> channel
    }
    return [list $x $y $channel]
}

set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set placed [dict create]
set count 0
set wires 0
set skipped 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
        continue
    }

    # The driver's own end may have more loads (the next register of a scan
    # chain). The loads at the other end (a skid station's two registers)
    # must lie in one row.
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] == 0} {
        continue
    }
    lassign [kva_end $driver] driver_x driver_y driver_channel
    set driver_south [expr {$driver_y < $strip_top}]
    set far {}
    set far_rows {}
    set far_x 0
    set load_channel ""
    foreach iterm $loads {
        lassign [kva_end $iterm] x y channel
        if {($y < $strip_top) != $driver_south} {
            lappend far $iterm
            lappend far_rows [kva_row $y $rows $gap]
            set far_x [expr {$far_x + $x}]
            if {$channel ne ""} {
                set load_channel $channel
            }
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set far {}
            break
        }
    }
    if {[llength $far] == 0 || [llength [lsort -unique $far_rows]] != 1} {
        continue
    }
    set far_x [expr {$far_x / [llength $far]}]

    # one end in the strip and the other in a row above the first
    if {$driver_south} {
        set south_x $driver_x
        set row [lindex $far_rows 0]
        set northward 1
    } else {
        set south_x $far_x
        set far_x $driver_x
        set row [kva_row $driver_y $rows $gap]
        set northward 0
    }
    if {$row < 1} {
        continue
    }
    set channel [expr {$driver_channel ne "" ? $driver_channel : $load_channel}]
    if {$channel eq "" || ![dict exists $spans $channel]} {
        incr skipped
        continue
    }

    # lane: the south end's x inside the pin group, and inside the column
    lassign [dict get $spans $channel] west east
    lassign [expr {$far_x < $spine_middle ? $west_column : $east_column}] column_west column_east
    set west [expr {max($west, $column_west + 2 * $dbu)}]
    set east [expr {min($east, $column_east - 2 * $dbu)}]
    set lane [expr {min(max($south_x, $west), $east)}]
    set lane [expr {($lane / $site_width) * $site_width}]

    # one repeater in each channel crossed, in order from the driver
    set crossed {}
    for {set k 0} {$k < $row} {incr k} {
        lappend crossed $k
    }
    if {!$northward} {
        set crossed [lreverse $crossed]
    }
    foreach load $far {
        $load disconnect
    }
    set input_net $net
    foreach k $crossed {
        set side [expr {$far_x < $spine_middle ? "west" : "east"}]
        set used [expr {[dict exists $placed $k,$side] ? [dict get $placed $k,$side] : 0}]
        dict set placed $k,$side [expr {$used + 1}]
        set channel_row [lindex [dict get $channel_rows $k] [expr {$used % [llength [dict get $channel_rows $k]]}]]
        lassign $channel_row y orient
        set buffer [odb::dbInst_create $block $master "bus_repeater_$count"]
        $buffer setOrient $orient
        $buffer setLocation $lane $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input_net
        set output_net [odb::dbNet_create $block "bus_wire_$count"]
        [$buffer findITerm Y] connect $output_net
        set input_net $output_net
        incr count
    }
    foreach load $far {
        $load connect $input_net
    }
    incr wires
}
puts "top_buses: $count repeaters on $wires wires, $skipped wires without a channel left to repair"
foreach key [lsort [dict keys $placed]] {
    puts "top_buses: channel $key, [dict get $placed $key] repeaters"
}
global_connect
