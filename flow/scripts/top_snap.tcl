# kva_top cells off the partitions, regions released

# Timing-driven placement and repair put repeaters on the straight line of
# long nets, and 5,306 of them landed over the partitions, where there are
# no rows. Legalization then searched for one site at a time across the die
# and did not finish in two hours (run top-place-9). Move each such cell to
# the nearest open edge first (the spine, the channel above or below, or
# the strip), so that legalization only spreads them locally.
global_connect

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kva_part"} {
        lappend boxes [$inst getBBox]
    }
}
set margin [expr {round(1.0 * $dbu)}]
set core_north [[$block getCoreArea] yMax]
set spine_middle 0
foreach box $boxes {
    set spine_middle [expr {$spine_middle + ([$box xMin] + [$box xMax]) / 2}]
}
set spine_middle [expr {$spine_middle / [llength $boxes]}]
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
        if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
            continue
        }

        # Open edges: the column's spine side, the channel or strip below,
        # and the channel above unless the row is the top one.
        if {[$box xMax] <= $spine_middle} {
            set side_x [expr {[$box xMax] + $margin}]
        } else {
            set side_x [expr {[$box xMin] - $margin - [$master getWidth]}]
        }
        set below_y [expr {[$box yMin] - $margin - [$master getHeight]}]
        set above_y [expr {[$box yMax] + $margin}]
        set best [list [expr {abs($side_x - $x)}] $side_x $y]
        if {abs($y - $below_y) < [lindex $best 0]} {
            set best [list [expr {abs($y - $below_y)}] $x $below_y]
        }
        if {$above_y + [$master getHeight] < $core_north - $margin && abs($above_y - $y) < [lindex $best 0]} {
            set best [list [expr {abs($above_y - $y)}] $x $above_y]
        }
        $inst setLocation [lindex $best 1] [lindex $best 2]
        incr moved
        break
    }
}
puts "top_snap: moved $moved cells from over the partitions to the spine, a channel or the strip"

# Release the regions. Global placement has put each group inside its
# region, and legalization with the regions in place took more than 40
# minutes on one thread (run top-place-10), against 9 s without them, with
# no cell moved more than 7.2 um.
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
puts "top_snap: regions released for legalization"
