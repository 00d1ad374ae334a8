# kva_top pins

# Functional pins on the south edge (M5), west to east: the channel groups of
# PC0 to PC3, the query and register ports, clk and rst_n at the middle, the
# result port, then PC4 to PC7. Scan pins on the west edge (M4).
proc expand {entries} {
    set names {}
    foreach entry $entries {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> base high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend names "$base\[$bit\]"
            }
        } else {
            lappend names $entry
        }
    }
    return $names
}
proc channel {k} {
    return [expand [list pc${k}_rd_data\[255:0\] pc${k}_rd_valid pc${k}_rd_tag\[4:0\] \
        pc${k}_req_data\[27:0\] pc${k}_req_valid pc${k}_req_ready]]
}

set west_of_middle {}
foreach k {0 1 2 3} {
    lappend west_of_middle {*}[channel $k]
}
lappend west_of_middle {*}[expand {q_data[63:0] q_valid q_ready reg_clk reg_rst_n reg_req reg_write
    reg_addr[7:0] reg_wdata[31:0] reg_ack reg_rdata[31:0]}]
set middle_pins {clk rst_n}
set east_of_middle [expand {res_data[63:0] res_valid res_ready}]
foreach k {4 5 6 7} {
    lappend east_of_middle {*}[channel $k]
}
set west_edge_pins {scan_en}
for {set chain 0} {$chain <= 40} {incr chain} {
    lappend west_edge_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# check the lists against the netlist
set block [ord::get_db_block]
set listed [concat $west_of_middle $middle_pins $east_of_middle $west_edge_pins]
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
        lappend missing [$bterm getName]
    }
}
set unknown {}
foreach name $listed {
    if {[$block findBTerm $name] eq "NULL"} {
        lappend unknown $name
    }
}
if {[llength $missing] || [llength $unknown]} {
    utl::error FLW 941 "top pin lists differ from the netlist: missing {$missing}, unknown {$unknown}"
}

# M5 tracks: offset 0.012 um, pitch 0.048 um; M4 tracks the same in y
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_west [expr {double([$die xMin]) / $dbu}]
set die_south [expr {double([$die yMin]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set pin_pitch 0.144
set clock_gap 2.0

# ORFS sources this file inside a procedure, so the helpers take every value
# as an argument.
proc on_track {value} {
    return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]
}
proc south_pin {name x y} {
    place_pin -pin_name $name -layer M5 -location [list [on_track $x] $y] \
        -pin_size {0.024 0.240} -force_to_die_boundary
}

# clk at the exact middle of the edge, rst_n beside it
set middle [on_track [expr {$die_west + $die_width / 2.0}]]
south_pin clk $middle $die_south
south_pin rst_n [expr {$middle + $pin_pitch}] $die_south

set x [expr {$middle - $clock_gap}]
foreach name [lreverse $west_of_middle] {
    south_pin $name $x $die_south
    set x [expr {$x - $pin_pitch}]
}
if {$x < $die_west + 1.0} {
    utl::error FLW 942 "south edge too short west of the middle"
}
set x [expr {$middle + $pin_pitch + $clock_gap}]
foreach name $east_of_middle {
    south_pin $name $x $die_south
    set x [expr {$x + $pin_pitch}]
}
if {$x > $die_west + $die_width - 1.0} {
    utl::error FLW 943 "south edge too short east of the middle"
}

# scan pins, centered on the west edge
set y [expr {$die_south + ($die_height - [llength $west_edge_pins] * $pin_pitch) / 2.0}]
foreach name $west_edge_pins {
    place_pin -pin_name $name -layer M4 -location [list $die_west [on_track $y]] \
        -pin_size {0.240 0.024} -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
}
puts "Placed [llength $listed] pins: [expr {[llength $west_of_middle] + [llength $east_of_middle] + 2}] south, [llength $west_edge_pins] west"
