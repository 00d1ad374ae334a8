# kva_top partition placement

# Two columns of four partitions, stacked from the north edge of the core
# down to the south strip, with the spine between the columns and a plain
# channel between rows. The read buses rise on M7 over their own column, and
# their repeaters stand in the channels, one row of partitions apart. The west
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

# Keep the channel a whole number of 2.16 um, like the partition, so that
# every copy keeps its pins on the tracks. At 6.48 um the buses' repeaters
# and their via stacks crowded the channels where a column of buses crosses
# and the row's own buses turn (run top-grt-7).
set channel 10.8

foreach k {0 1 2 3 4 5 6 7} {
    set row [expr {$k < 4 ? 3 - $k : $k - 4}]
    set y [expr {$core_north - (4 - $row) * $height - (3 - $row) * $channel}]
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

# instances whose names start with one of the prefixes
proc kva_members {block prefixes} {
    set members {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach prefix $prefixes {
            if {[string equal -length [string length $prefix] $prefix $name]} {
                lappend members $inst
                break
            }
        }
    }
    return $members
}

# a region of one box holding the given instances
proc kva_region {block name box members} {
    if {[llength $members] == 0} {
        utl::error FLW 952 "no cells found for region $name"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    set dbu [$block getDbUnitsPerMicron]
    lassign $box x0 y0 x1 y1
    puts [format "Region %s: %.1f %.1f to %.1f %.1f um, %d cells" $name [expr {double($x0) / $dbu}] \
        [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [llength $members]]
}

# South stations next to their pins

# Each channel's south read and request stations are held in a region of the
# south strip under the channel's pin group, in a band along the pins. Left
# free, the placer drew them toward the spine, hundreds of micrometres from
# their pins. The regions are inclusive, so other cells may share them.
set strip_top [$core yMax]
foreach k {0 1 2 3 4 5 6 7} {
    set strip_top [expr {min($strip_top, [[[$block findInst u_pc$k] getBBox] yMin])}]
}
# The band is 12 um deep. At 24 um the stations filled it to about a
# seventh, and the strip logic above it was held in 22.6 um at 57.5%.
set core_south [$core yMin]
set band_top [expr {$core_south + round(12.0 * $dbu)}]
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
    set members [kva_members $block [list "g_channel\\\[$k\\\].u_rd_south/" "g_channel\\\[$k\\\].u_req_south/"]]
    kva_region $block south_station_$k [list [expr {max($west, [$core xMin])}] $core_south \
        [expr {min($east, [$core xMax])}] $band_top] $members
}

# Strip logic above the station band

# The merge, the register port and the reset synchronizers fill the strip
# above the stations. Left free, the placer drew the merge's 22,000 cells
# into the spine between the eight record stations, and global placement
# stopped at 19.5% overflow (run top-place-5). The broadcast unit's
# configuration snapshot joins the register file there. Left free, it stood
# in the spine beside PC0 and PC1, where the router left 5 markers (run
# top-route-9).
set members [kva_members $block {u_merge/ u_regs/ u_reg_port/ u_core_reset/ u_reg_reset/
    u_bc_tx/u_scale_step/ u_bc_tx/g_step}]
kva_region $block strip_logic [list [$core xMin] [expr {$band_top + round(1.0 * $dbu)}] \
    [$core xMax] [expr {$strip_top - round(1.0 * $dbu)}]] $members

# Spine stations beside their partitions

# The spine stations of the two partitions of a row stay in the spine
# between them, where their buses enter the partitions' spine edges. The
# broadcast stations join them. Left free, they were drawn toward the query
# pins. The registers for u_pc0 lay from 13.8 to 322.4 um up the die, below
# its south edge at 380.2 um, and its bc_data pins had up to 505.8 ps of
# slew at SS (run top-final-7).
set spine_west [[[$block findInst u_pc0] getBBox] xMax]
set spine_east [[[$block findInst u_pc7] getBBox] xMin]
foreach row {0 1 2 3} {
    set west_k [expr {3 - $row}]
    set east_k [expr {4 + $row}]
    set box [[$block findInst u_pc$west_k] getBBox]
    set prefixes {}
    foreach k [list $west_k $east_k] {
        foreach station {u_rd_spine u_req_spine u_po_spine} {
            lappend prefixes "g_channel\\\[$k\\\].$station/"
        }
        lappend prefixes "u_bc_tx/g_spine\\\[$k\\\].u_station/"
    }
    kva_region $block spine_row_$row [list $spine_west [$box yMin] $spine_east [$box yMax]] \
        [kva_members $block $prefixes]
}

