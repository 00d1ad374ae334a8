# kva_part macro placement

# The partition is drawn as the west column: spine edge east, read beats
# entering there and flowing west through the lanes to the buffers. Every
# SRAM is mirrored (MY) so that its pins, on the west edge of the LEF, face
# east toward the lanes. The query and tile buffers stack flush with the west
# core edge, query south and tile north, so their pin edges face the whole
# core, and the two rows between them carry the rails that join the straps
# over the buffers to the rest of the grid. The partial-output buffer stands flush north, far enough east that
# the tile buffer's pins keep an open field in front of them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# open field in front of the tile buffer's pins
set pin_field 40.0

# The SRAM pins are 36 nm stubs on M4. Their origins stay on the M4 tracks
# (48 nm in y) and where the sites and the M3 and M5 tracks meet (432 nm in
# x), or the detailed router finds no access to them.
set pitch_x 0.432
set pitch_y 0.048
proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}
proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort $found]
}

proc macro_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set wide [macros_of $block fakeram7_64x256]
set narrow [macros_of $block fakeram7_128x64]
if {[llength $wide] != 2 || [llength $narrow] != 1} {
    utl::error FLW 911 "expected two fakeram7_64x256 and one fakeram7_128x64, found {$wide} and {$narrow}"
}
lassign [macro_size fakeram7_64x256] wide_w wide_h
lassign [macro_size fakeram7_128x64] narrow_w narrow_h

# the core must hold both 64x256 buffers in one column, with rows between
if {$core_top - $core_y < 2 * $wide_h + 2.5} {
    utl::error FLW 912 "core height [expr {$core_top - $core_y}] um leaves no rows between two buffers ($wide_h um each)"
}

# query buffer, flush with the west and south core edges
set x [snap_up $core_x $pitch_x]
place_macro -macro_name [lindex $wide 0] -location [list $x [snap_up $core_y $pitch_y]] -orientation MY -exact

# tile buffer, flush with the west and north core edges
place_macro -macro_name [lindex $wide 1] -location [list $x [snap_down [expr {$core_top - $wide_h}] $pitch_y]] \
    -orientation MY -exact

# partial-output buffer, flush north, with the open field before it
set x [snap_up [expr {$core_x + $wide_w + $pin_field}] $pitch_x]
place_macro -macro_name [lindex $narrow 0] -location [list $x [snap_down [expr {$core_top - $narrow_h}] $pitch_y]] \
    -orientation MY -exact

foreach name [concat $wide $narrow] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Placed %s (%s) at %.3f %.3f to %.3f %.3f, %s" $name [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$inst getOrient]]
}

# Keep cells out of the strip in front of each 64x256 pin band. A band holds
# a pin on every M4 track for 12.3 um, so a net whose first load sits a few
# rows off its pin can only move up or down after its escape. With rows 1 um
# from the edge the router moved those nets on the M5 track over the pins and
# came down on a neighbour's track (runs part-route-11 and part-eco-2). The
# strip reaches to just short of the first M5 strap, whose via stacks hold
# M4 tracks, and leaves the moves to M3 over empty rows. It starts past the
# row-end caps, which sit on the rows' first sites.
set band_start 1.2
set band_depth 4.5
foreach name $wide {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    foreach group {rd_out wd_in} {
        set low ""
        set high ""
        foreach pin [$inst getITerms] {
            if {![string match "${group}\\\[*" [[$pin getMTerm] getName]]} {
                continue
            }
            set pin_box [$pin getBBox]
            if {$low eq "" || [$pin_box yMin] < $low} {
                set low [$pin_box yMin]
            }
            if {$high eq "" || [$pin_box yMax] > $high} {
                set high [$pin_box yMax]
            }
        }
        if {$low eq ""} {
            utl::error FLW 913 "$name has no $group pins"
        }
        set margin [expr {round(0.5 * $dbu)}]
        set x_low [expr {[$box xMax] + round($band_start * $dbu)}]
        set x_high [expr {[$box xMax] + round($band_depth * $dbu)}]
        odb::dbBlockage_create $block $x_low [expr {$low - $margin}] $x_high [expr {$high + $margin}]
        puts [format "Kept cells out of %.3f %.3f to %.3f %.3f in front of %s/%s" \
            [expr {double($x_low) / $dbu}] [expr {double($low - $margin) / $dbu}] \
            [expr {double($x_high) / $dbu}] [expr {double($high + $margin) / $dbu}] $name $group]
    }
}
