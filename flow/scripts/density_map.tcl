# Cell density map

# Writes one line a bin: x0 y0 x1 y1, the cells' share of the bin's area and
# their pins per um2. KVA_ODB names the database, KVA_REPORT the output and
# KVA_BIN the bin size in um (5.4 by default).
read_db $::env(KVA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {[info exists ::env(KVA_BIN)] ? $::env(KVA_BIN) : 5.4}]
set die [$block getDieArea]
set columns [expr {int(ceil([$die xMax] / double($dbu) / $bin))}]
set rows [expr {int(ceil([$die yMax] / double($dbu) / $bin))}]

# Sum cell area and pins by the bin of each cell's centre
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set column [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $bin)}]
    set row [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $bin)}]
    set key $column,$row
    if {![info exists area($key)]} {
        set area($key) 0.0
        set pins($key) 0
    }
    set area($key) [expr {$area($key) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr pins($key) [llength [$inst getITerms]]
    incr cells
}

# Write every bin, empty ones too
set out [open $::env(KVA_REPORT) w]
puts $out "# cell density: x0 y0 x1 y1 share pins_per_um2, bin $bin um, $cells cells"
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set key $column,$row
        set share [expr {[info exists area($key)] ? $area($key) / ($bin * $bin) : 0.0}]
        set density [expr {[info exists pins($key)] ? $pins($key) / ($bin * $bin) : 0.0}]
        puts $out [format "%.3f %.3f %.3f %.3f %.4f %.2f" [expr {$column * $bin}] [expr {$row * $bin}] \
            [expr {($column + 1) * $bin}] [expr {($row + 1) * $bin}] $share $density]
    }
}
close $out
puts "density_map: $cells cells in $columns by $rows bins, written to $::env(KVA_REPORT)"
