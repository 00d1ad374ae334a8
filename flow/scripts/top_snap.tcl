# kva_top cells off the partitions, regions released

# Timing-driven placement and repair put repeaters on the straight line of
# long nets, and 5,306 of them landed over the partitions, where there are
# no rows. Legalization then searched for one site at a time across the die
# and did not finish in two hours (run top-place-9). Move each such cell to
# the nearest edge of the spine or the south strip first, so that
# legalization only spreads them locally.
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
set strip_top [[$block getCoreArea] yMax]
set spine_middle 0
foreach box $boxes {
    set strip_top [expr {min($strip_top, [$box yMin])}]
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

        # The open sides are the spine side of the column and the strip.
        if {[$box xMax] <= $spine_middle} {
            set side_x [expr {[$box xMax] + $margin}]
        } else {
            set side_x [expr {[$box xMin] - $margin - [$master getWidth]}]
        }
        set strip_y [expr {$strip_top - $margin - [$master getHeight]}]
        if {abs($side_x - $x) <= abs($y - $strip_y)} {
            $inst setLocation $side_x $y
        } else {
            $inst setLocation $x $strip_y
        }
        incr moved
        break
    }
}
puts "top_snap: moved $moved cells from over the partitions to the spine or the strip"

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
