# Partition views for the top

# One session a corner (KVA_CORNER): with several corners loaded, every
# Liberty view gets the slow clock-to-output. The LEF is written with the
# slow view. The SDC is read without set_driving_cell, because
# write_timing_model counts the clock port's driver into every arc.
source [file join [file dirname [info script]] kva_libs.tcl]
read_db $::env(KVA_ODB)

# A routed partition has its tree and extracted parasitics. One read after
# the tree (KVA_TREE) has its tree and estimated parasitics.
set routed [expr {[info exists ::env(KVA_SPEF)] && $::env(KVA_SPEF) ne ""}]
set tree [expr {$routed || ([info exists ::env(KVA_TREE)] && $::env(KVA_TREE) eq "1")}]
if {$tree} {
    set ::clock_tree_built 1
}

set source [open $::env(KVA_SDC)]
set lines {}
foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* $line]} {
        lappend lines $line
    }
}
close $source
set stripped [file join $::env(KVA_VIEWS) constraints_$::env(KVA_CORNER).sdc]
set sdc [open $stripped w]
puts $sdc [join $lines "\n"]
close $sdc
read_sdc $stripped

if {$routed} {
    read_spef $::env(KVA_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    if {$tree} {
        set_wire_rc -clock -layer M5
    }
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(KVA_CORNER)
write_timing_model -scene $corner $::env(KVA_VIEWS)/kva_part_$corner.lib
puts "Wrote $::env(KVA_VIEWS)/kva_part_$corner.lib"
if {$corner eq "slow"} {
    set lef_path $::env(KVA_VIEWS)/kva_part.lef
    write_abstract_lef -bloat_occupied_layers $lef_path

    # Obstruct one fixed box on every layer the partition can use: the core,
    # widened to the die's south edge and to its east edge, where the pins
    # are, and 0.1 um above the core. The writer's obstructions follow the
    # occupied shapes, so the placed and the routed partition gave different
    # abstracts (sign-off macros check, run top-route-3). The whole die was
    # obstructed next, which also took from the top the free M1 to M5 strip
    # above each partition's core, along the channels, and the top's global
    # routes after that overflowed in the channels (runs top-grt-5 and
    # top-grt-6). The routed partition's own abstract ended 0.023 um above the
    # core (run part-eco-2).
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set box [format "%.3f %.3f %.3f %.3f" [expr {double([$core xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
        [expr {double([$die xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu + 0.1}]]
    set source [open $lef_path]
    set text [read $source]
    close $source
    set start [string first "  OBS\n" $text]
    set end [string first "  END\nEND kva_part" $text]
    if {$start < 0 || $end < 0} {
        error "no obstruction section in $lef_path"
    }
    set obstructions "  OBS\n"
    foreach layer {LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5} {
        append obstructions "    LAYER $layer ;\n     RECT  $box ;\n"
    }
    set lef [open $lef_path w]
    puts -nonewline $lef "[string range $text 0 [expr {$start - 1}]]$obstructions[string range $text $end end]"
    close $lef
    puts "Wrote $lef_path"
}
