# kva_part macro placement

# The partition is drawn as the west column: spine edge east, read beats
# entering there and flowing west through the lanes to the buffers. Every
# SRAM is mirrored (MY) so that its pins, on the west edge of the LEF, face
# east toward the lanes. The two 64x256 buffers do not stack in the core
# height: one sits in the south-west corner, the other flush with the north
# edge one channel further east, and the 128x64 partial-output buffer follows
# one more channel east, also flush north.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Channels stay wider than 14 um so that their rows get taps.
set channel 16.2
set site_width 0.054

proc snap {value pitch origin} {
    return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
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

# south-west buffer, flush with the west and south core edges
set x [expr {$core_x}]
set y [expr {$core_y}]
place_macro -macro_name [lindex $wide 0] -location [list $x $y] -orientation MY -exact

# second buffer, flush north, one channel east of the first
set x [snap [expr {$x + $wide_w + $channel}] $site_width $core_x]
set y [expr {$core_top - $wide_h}]
place_macro -macro_name [lindex $wide 1] -location [list $x $y] -orientation MY -exact

# partial-output buffer, flush north, one channel further east
set x [snap [expr {$x + $wide_w + $channel}] $site_width $core_x]
set y [expr {$core_top - $narrow_h}]
place_macro -macro_name [lindex $narrow 0] -location [list $x $y] -orientation MY -exact

foreach name [concat $wide $narrow] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Placed %s (%s) at %.3f %.3f to %.3f %.3f, %s" $name [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$inst getOrient]]
}
