# kva_part pins on the spine edge

# Keep this order equal to the partition ports table, south to north. The
# clock takes the middle of the edge, away from the data buses.
set pin_order {
    rst_n rd_data[255:0] rd_valid rd_tag[4:0]
    req_data[27:0] req_valid req_ready
    bc_data[63:0] bc_addr[7:0] bc_valid bc_sel
    po_data[63:0] po_last po_valid po_ready
    part_busy part_err scan_en scan_in[3:0] scan_out[3:0]
}

# expand buses, bit 0 first
set pin_names {}
foreach entry $pin_order {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> base high low]} {
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend pin_names "$base\[$bit\]"
        }
    } else {
        lappend pin_names $entry
    }
}

# check the list against the netlist
set block [ord::get_db_block]
set netlist_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend netlist_pins [$bterm getName]
    }
}
set ordered [concat $pin_names clk]
set missing {}
foreach name $netlist_pins {
    if {$name ni $ordered} {
        lappend missing $name
    }
}
set extra {}
foreach name $ordered {
    if {$name ni $netlist_pins} {
        lappend extra $name
    }
}
if {[llength $missing] || [llength $extra]} {
    utl::error FLW 901 "spine pin list differs from the netlist: missing {$missing}, unknown {$extra}"
}

# M4 tracks: offset 0.012 um, pitch 0.048 um, three tracks a pin
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_east [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set track_pitch 0.048
set track_offset 0.012
set pin_pitch [expr {3 * $track_pitch}]
set clock_gap 4

# center the pin field and open a gap at its middle for the clock
set pin_count [llength $pin_names]
set field [expr {($pin_count - 1) * $pin_pitch + 2 * $clock_gap}]
if {$field > $die_height - 2.0} {
    utl::error FLW 902 "spine edge too short: $pin_count pins need $field um of $die_height um"
}
set middle [expr {$die_height / 2.0}]
set first_track [expr {round(($middle - $field / 2.0 - $track_offset) / $track_pitch)}]
set y [expr {$track_offset + $first_track * $track_pitch}]
set half [expr {$pin_count / 2}]
set index 0
foreach name $pin_names {
    if {$index == $half} {
        set y [expr {$y + $clock_gap - $pin_pitch}]
        set clock_track [expr {round(($y - $track_offset) / $track_pitch)}]
        place_pin -pin_name clk -layer M4 -location [list $die_east [expr {$track_offset + $clock_track * $track_pitch}]] \
            -pin_size {0.240 0.024} -force_to_die_boundary
        set y [expr {$y + $clock_gap}]
    }
    set track [expr {round(($y - $track_offset) / $track_pitch)}]
    place_pin -pin_name $name -layer M4 -location [list $die_east [expr {$track_offset + $track * $track_pitch}]] \
        -pin_size {0.240 0.024} -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
    incr index
}
puts "Placed [expr {$pin_count + 1}] pins on the east edge, M4, pitch $pin_pitch um"
