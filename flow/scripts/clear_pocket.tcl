# Empty the pocket above the query buffer

# The tile buffer stands flush north and the query buffer flush south-west,
# so the area above the query buffer and west of the tile buffer opens only
# through the 16 um channel between them. Global routing overflowed there
# and across the tile buffer, which leaves no horizontal track on M2 and
# M4. Block the pocket and let the placer spread its cells outside.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set query [[$block findInst u_query_ram/u_macro] getBBox]
set tile [[$block findInst u_tile_ram/u_macro] getBBox]
set core [$block getCoreArea]
set blockage [odb::dbBlockage_create $block [$core xMin] [$query yMax] [$tile xMin] [$core yMax]]
puts [format "clear_pocket: blocking %.3f %.3f %.3f %.3f" [expr {double([$core xMin]) / $dbu}] \
    [expr {double([$query yMax]) / $dbu}] [expr {double([$tile xMin]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]

# place the pocket's cells again among the rest, then legalize
set unplaced 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x < [$tile xMin] && $y >= [$query yMax]} {
        $inst setPlacementStatus UNPLACED
        incr unplaced
    }
}
puts "clear_pocket: placing $unplaced cells again"
global_placement -incremental -density 0.65 -pad_left 0 -pad_right 0
estimate_parasitics -placement
repair_design_helper
detailed_placement

# Lift the blockage again: the taps inside it fail the row check under a
# blockage, and the few cells that later legalization puts there do no harm.
odb::dbBlockage_destroy $blockage
check_placement -verbose
global_connect
