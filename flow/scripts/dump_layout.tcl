# Layout outline dump

# Writes the die, core, macros, cells, signal pins and supply straps of KVA_ODB
# as rectangles in um, one a line, to KVA_DUMP, for layout_png.py.
read_db $::env(KVA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(KVA_DUMP) w]
proc rect {kind box} {
    global out dbu
    puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
rect die [$block getDieArea]
rect core [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        rect macro [$inst getBBox]
    } elseif {[string match SDFH* [$master getName]]} {
        rect scan [$inst getBBox]
    } else {
        rect cell [$inst getBBox]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            rect pin $box
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            if {$layer in {M5 M6 M7 M8 M9}} {
                rect "strap_$layer" $wire
            }
        }
    }
}
close $out
puts "Wrote $::env(KVA_DUMP)"
