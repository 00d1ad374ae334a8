# Hold repair inside a narrow window, one endpoint at a time
#
# Sourced by eco.tcl after the resizer's hold repair, with shift_min_ports
# set. The broadcast inputs reach their registers through one or two
# buffers, and their window is narrow: the resizer's smallest step, one more
# buffer, costs about 26 ps of setup at SS for 12 ps of hold at FF, and where
# that step would cost setup it adds nothing (run part-eco-7). Here each
# endpoint that misses hold from one of the ports is tried with every
# threshold voltage of the cells on its path that drive it alone, and with
# one more small buffer ahead of its pin, and takes the choice that meets
# hold by the most, up to the margin, of those that keep setup at or above
# its margin. An endpoint where no choice keeps that setup is left as it
# was, and every endpoint that still misses is listed. The margins lean
# toward setup: on the broadcast inputs the
# estimated wires gave 2.3 ps less hold slack than the sign-off extraction
# (run part-eco-6), so the extracted paths are likely a little slower.

# slacks and margins in the SDC's time unit (ps)
set hold_margin 1.0
set setup_margin 4.0
set vt_suffixes {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}

# The database keeps the brackets of a name escaped.
proc hw_db_name {name} {
    regsub -all {([][])} $name {\\\1} name
    return $name
}

proc hw_slacks {pin} {
    list [get_property $pin slack_min] [get_property $pin slack_max]
}

proc hw_vt_variant {master suffix} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master $suffix name
    return $name
}

# The cells on the endpoint's earliest path whose output drives that path
# alone (a net of one load), so that a change to one of them moves no other
# endpoint
proc hw_chain {pin} {
    set chain {}
    set path_end [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
    foreach point [get_property $path_end points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} {
            continue
        }
        set net [get_nets -of_objects $point_pin]
        if {[llength [get_pins -of_objects $net -filter "direction == input"]] == 1 &&
                [llength [get_ports -quiet -of_objects $net]] == 0} {
            lappend chain [get_cells -of_objects $point_pin]
        }
    }
    return $chain
}

# every assignment of suffixes to n cells
proc hw_assignments {n suffixes} {
    if {$n == 0} {
        return [list {}]
    }
    set result {}
    foreach rest [hw_assignments [expr {$n - 1}] $suffixes] {
        foreach suffix $suffixes {
            lappend result [concat $rest [list $suffix]]
        }
    }
    return $result
}

# Masters are swapped in the database: replace_cell with a Liberty cell of
# one corner's library gave that corner's delays at the other corner too.
proc hw_swap {inst target} {
    set block [ord::get_db_block]
    set db_inst [$block findInst [hw_db_name [get_full_name $inst]]]
    if {[[$db_inst getMaster] getName] ne $target} {
        $db_inst swapMaster [[ord::get_db] findMaster $target]
        # The swap leaves the cell's nets without parasitics until they are
        # estimated again, and the timer then reads them as bare pins.
        foreach net [get_nets -of_objects $inst] {
            est::estimate_parasitic_net $net
        }
    }
}

proc hw_apply {cells suffixes} {
    foreach inst $cells suffix $suffixes {
        hw_swap $inst [hw_vt_variant [get_property $inst ref_name] $suffix]
    }
}

# best assignment for the cells: {score hold setup suffixes}, or {} if none
# keeps setup at the margin
proc hw_search {pin cells suffixes hold_margin setup_margin} {
    set best {}
    foreach assignment [hw_assignments [llength $cells] $suffixes] {
        hw_apply $cells $assignment
        lassign [hw_slacks $pin] hold setup
        if {$setup < $setup_margin} {
            continue
        }
        set score [expr {min($hold, $hold_margin)}]
        if {$best eq "" || $score > [lindex $best 0] ||
                ($score == [lindex $best 0] && $setup > [lindex $best 2])} {
            set best [list $score $hold $setup $assignment]
        }
    }
    return $best
}

# The resizer's insert_buffer stops on the parasitics' state after its
# repairs (EST-0104), so the buffer is made in the database, and the wires
# are estimated again after all insertions.
set hw_count 0
proc hw_insert {pin} {
    global hw_count
    set block [ord::get_db_block]
    set name [hw_db_name [get_full_name $pin]]
    set slash [string last / $name]
    set flop [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set iterm [$flop findITerm [string range $name [expr {$slash + 1}] end]]
    set old_net [$iterm getNet]
    incr hw_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] hold_window_$hw_count]
    set new_net [odb::dbNet_create $block hold_window_net_$hw_count]
    $iterm disconnect
    $iterm connect $new_net
    [$buffer findITerm A] connect $old_net
    [$buffer findITerm Y] connect $new_net
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    return [get_cells hold_window_$hw_count]
}

proc hw_remove {pin buffer} {
    set block [ord::get_db_block]
    set inst [$block findInst [hw_db_name [get_full_name $buffer]]]
    set name [hw_db_name [get_full_name $pin]]
    set slash [string last / $name]
    set iterm [[$block findInst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
    set old_net [[$inst findITerm A] getNet]
    set new_net [$iterm getNet]
    $iterm disconnect
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $new_net
    $iterm connect $old_net
}

set endpoints {}
foreach path_end [find_timing_paths -path_delay min -from $shift_min_ports -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1] {
    dict set endpoints [get_full_name [get_property $path_end endpoint]] 1
}
puts "hold_window: [dict size $endpoints] endpoints miss hold from [llength $shift_min_ports] ports"

# First the threshold voltages of the buffers already on each path. The
# database edits of an insertion are kept apart from these swaps: with
# insertions and removals between the searches, the timer gave the same
# choice slacks up to 12 ps apart at different times.
set pending {}
set chains [dict create]
foreach name [dict keys $endpoints] {
    set pin [get_pins $name]
    lassign [hw_slacks $pin] hold setup
    dict set before $name [list $hold $setup]
    if {$hold >= 0} {
        continue
    }
    set chain [hw_chain $pin]
    set original [lmap inst $chain {get_property $inst ref_name}]
    set best [hw_search $pin $chain $vt_suffixes $hold_margin $setup_margin]
    if {$best ne ""} {
        hw_apply $chain [lindex $best 3]
    } else {
        foreach inst $chain master $original {
            hw_swap $inst $master
        }
    }
    if {$best eq "" || [lindex $best 1] < 0} {
        lappend pending $name
        dict set chains $name [list $chain $original $best]
    }
}

# Then one more small buffer ahead of each pin still missing, placed on its
# register and legalized with the ECO's other new cells, and the searches
# again with it. Where the buffer gives no better choice, it is taken out.
set buffers [dict create]
foreach name $pending {
    dict set buffers $name [hw_insert [get_pins $name]]
}
estimate_parasitics -placement
set removed 0
foreach name $pending {
    set pin [get_pins $name]
    lassign [dict get $chains $name] chain original best
    set buffer [dict get $buffers $name]
    set cells [concat $chain [list $buffer]]
    set with [hw_search $pin $cells $vt_suffixes $hold_margin $setup_margin]
    if {$with ne "" && ($best eq "" || [lindex $with 0] > [lindex $best 0])} {
        hw_apply $cells [lindex $with 3]
    } else {
        hw_remove $pin $buffer
        incr removed
        if {$best ne ""} {
            hw_apply $chain [lindex $best 3]
        } else {
            foreach inst $chain master $original {
                hw_swap $inst $master
            }
        }
    }
}
if {$removed} {
    estimate_parasitics -placement
}

set fixed 0
set missed {}
foreach name [dict keys $endpoints] {
    set pin [get_pins $name]
    lassign [dict get $before $name] hold_before setup_before
    lassign [hw_slacks $pin] hold setup
    set chain [hw_chain $pin]
    puts [format "hold_window: %s hold %.1f -> %.1f ps, setup %.1f -> %.1f ps, %s" $name \
        $hold_before $hold $setup_before $setup [join [lmap inst $chain {get_property $inst ref_name}] " "]]
    if {$hold >= 0 && $setup >= 0} {
        incr fixed
    } else {
        lappend missed $name
    }
}
puts "hold_window: [llength $pending] buffers tried, [expr {[llength $pending] - $removed}] kept;\
    $fixed endpoints meet hold and setup, [llength $missed] miss"
