# kva_top strip logic spread after global placement

# The flow's global placement of the top stops on divergence and goes back to
# a snapshot in which the strip logic has not yet spread: its region starts
# with every cell at the centre, its density penalty starts about a hundred
# times lower than the other regions', and at the snapshot it is still at
# 48% to 93% overflow (run top-place-25). The strip's cells then gathered at
# up to 280% of a 5.4 um bin before legalization, and the first detailed
# route left most of its markers there (run top-route-3).
#
# This step spreads the strip alone, from where the timing-driven placement
# left it. Every cell outside the strip logic's region and every station is
# fixed, the other regions are released (top_snap.tcl releases them after
# repair anyway), and the free cells inside the region join its group.
# Global placement then runs without its initial placement and without
# timing weights to the target density KVA_SPREAD_DENSITY. On the database
# of run top-place-25, with the region stretched over the station band, the
# strip's 5.4 um bins over 50% fell from 123 to 63 at a density of 0.45, the
# fullest from 280% to 132% (where the region met the fixed stations), and
# setup on estimated wires went from -58.0 to -109.7 ps before repair. Reads
# and writes KVA_ODB.
read_db $::env(KVA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set density $::env(KVA_SPREAD_DENSITY)

set region [$block findRegion strip_logic]
if {$region eq "NULL"} {
    utl::error FLW 960 "no strip_logic region in $::env(KVA_ODB)"
}
set group [lindex [$region getGroups] 0]
foreach inst [$group getInsts] {
    set member([$inst getName]) 1
}
set boxes [$region getBoundaries]
if {[llength $boxes] != 1} {
    utl::error FLW 961 "strip_logic region has [llength $boxes] boxes, expected 1"
}
set y0 [[lindex $boxes 0] yMin]
set y1 [[lindex $boxes 0] yMax]

# Release the other regions, keeping the names of their members
set released 0
foreach other [$block getRegions] {
    foreach other_group [$other getGroups] {
        foreach inst [$other_group getInsts] {
            set held([$inst getName]) 1
        }
    }
    if {[$other getName] ne "strip_logic"} {
        odb::dbRegion_destroy $other
        incr released
    }
}

# Fix every placed cell but the strip's; free cells inside the strip join it
set frozen {}
set added 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [info exists member([$inst getName])]} {
        continue
    }
    set inst_box [$inst getBBox]
    if {![info exists held([$inst getName])] && [[$inst getMaster] getType] eq "CORE"
        && [$inst_box yMin] >= $y0 && [$inst_box yMax] <= $y1} {
        $group addInst $inst
        incr added
        continue
    }
    $inst setPlacementStatus FIRM
    lappend frozen $inst
}
puts [format "top_spread: strip region %.2f to %.2f um, %d strip cells, %d free cells added, %d fixed, %d regions released" \
    [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] [llength [array names member]] $added \
    [llength $frozen] $released]

global_placement -skip_initial_place -density $density -overflow 0.1

foreach inst $frozen {
    $inst setPlacementStatus PLACED
}
write_db $::env(KVA_ODB)
