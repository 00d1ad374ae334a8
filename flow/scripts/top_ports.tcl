# kva_top port buffers at their pins

# Global placement pulls each port buffer toward its loads. The buffer of
# q_valid stood 150 um from its south-edge pin, next to the broadcast unit in
# the spine, and the wire from the pin on the SDC's driving cell took 96.4 ps
# at SS on the worst setup path (run top-final-7). Put every port buffer back
# on its pin, inside the core, so that the port's own wire stays short and
# the repair that follows buffers the rest. Reads and writes KVA_ODB.
read_db $::env(KVA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clocks {clk reg_clk}

set moved 0
set far 0.0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clocks} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {![string match {BUF*} [$master getName]] || [$inst isFixed]} {
        continue
    }

    # Clamp the pin's centre into the core
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    lassign [$inst getLocation] old_x old_y
    set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
    set far [expr {max($far, $distance)}]
    $inst setLocation $x $y
    incr moved
}
if {$moved == 0} {
    utl::error FLW 961 "top_ports: no port buffer found in $::env(KVA_ODB)"
}
puts [format "top_ports: %d port buffers put on their pins, the farthest moved %.1f um" $moved $far]
write_db $::env(KVA_ODB)
