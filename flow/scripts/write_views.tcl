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
set lib_path $::env(KVA_VIEWS)/kva_part_$corner.lib
write_timing_model -scene $corner $lib_path

# Give every input pin the slew limit of the kit's cells that it drives. The
# model's checks and arcs are scalars taken with a sharp input edge, so a
# slower edge at the pin is outside what the view was made for; without a
# limit neither the top's repair nor a slew check looks at these pins, and
# the top's router database left 84 partition inputs over 320 ps at SS (a
# scan input at 1,082 ps, broadcast data up to 624 ps; run top-route-5). The
# kit's Liberty gives 320 ps to every cell input (default_max_transition) at
# each corner.
set kit_input_slew_limit 320
set source [open $lib_path]
set text [read $source]
close $source
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "write_views: $lib_path does not give its times in ps"
}
set limited 0
set lines {}
foreach line [split $text "\n"] {
    lappend lines $line
    if {[regexp {^(\s*)direction\s*:\s*input\s*;\s*$} $line -> indent]} {
        lappend lines "${indent}max_transition : $kit_input_slew_limit;"
        incr limited
    }
}
if {$limited == 0} {
    error "write_views: no input pin found in $lib_path"
}
set sink [open $lib_path w]
puts -nonewline $sink [join $lines "\n"]
close $sink
puts "Wrote $lib_path, $limited input pins limited to $kit_input_slew_limit ps of slew"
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
