# kva_top partition placement

# Two columns of four partitions, stacked flush with the north edge of the
# core above the south strip, with the spine between the columns. The west
# column is the partition as drawn (R0, spine edge east); the east column is
# mirrored (MY) so that its pins face west. From south to north the west
# column serves PC3, PC2, PC1 and PC0 and the east column PC4 to PC7, so that
# the channel whose pins lie furthest out turns highest and no read bus
# crosses another.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kva_part"} {
        lappend partitions [$inst getName]
    }
}
if {[lsort $partitions] ne {u_pc0 u_pc1 u_pc2 u_pc3 u_pc4 u_pc5 u_pc6 u_pc7}} {
    utl::error FLW 951 "expected partitions u_pc0 to u_pc7, found {$partitions}"
}
set master [[ord::get_db] findMaster kva_part]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

foreach k {0 1 2 3 4 5 6 7} {
    set row [expr {$k < 4 ? 3 - $k : $k - 4}]
    set y [expr {$core_north - (4 - $row) * $height}]
    if {$k < 4} {
        place_macro -macro_name u_pc$k -location [list $core_west $y] -orientation R0 -exact
    } else {
        place_macro -macro_name u_pc$k -location [list [expr {$core_east - $width}] $y] -orientation MY -exact
    }
    set inst [$block findInst u_pc$k]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Placed u_pc%d at %.3f %.3f to %.3f %.3f, %s" $k \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$inst getOrient]]
}

# South stations next to their pins

# Each channel's south read and request stations are held in a region of the
# south strip under the channel's pin group. Left free, the placer drew them
# toward the spine, hundreds of micrometres from their pins. The regions are
# inclusive, so other cells may share them.
set strip_top [$core yMax]
foreach k {0 1 2 3 4 5 6 7} {
    set strip_top [expr {min($strip_top, [[[$block findInst u_pc$k] getBBox] yMin])}]
}
set core_south [$core yMin]
foreach k {0 1 2 3 4 5 6 7} {
    set west ""
    set east ""
    foreach bterm [$block getBTerms] {
        if {![string match "pc${k}_*" [$bterm getName]]} {
            continue
        }
        set box [$bterm getBBox]
        set west [expr {$west eq "" ? [$box xMin] : min($west, [$box xMin])}]
        set east [expr {$east eq "" ? [$box xMax] : max($east, [$box xMax])}]
    }

    # The database keeps the netlist's escaped brackets in instance names.
    set prefixes [list "g_channel\\\[$k\\\].u_rd_south/" "g_channel\\\[$k\\\].u_req_south/"]
    set members {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach prefix $prefixes {
            if {[string equal -length [string length $prefix] $prefix $name]} {
                lappend members $inst
            }
        }
    }
    if {[llength $members] == 0} {
        utl::error FLW 952 "no south station cells found for channel $k"
    }

    set region [odb::dbRegion_create $block "south_station_$k"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {max($west, [$core xMin])}] $core_south \
        [expr {min($east, [$core xMax])}] [expr {$strip_top - round(1.0 * $dbu)}]
    set group [odb::dbGroup_create $region "south_station_$k"]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "Region south_station_%d: %.1f to %.1f um, %d cells" $k \
        [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] [llength $members]]
}

