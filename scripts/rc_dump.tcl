# Wire capacitance of long nets, for the estimate-against-extraction table

# Writes one line per signal net of KVA_DB: name, guide length (um), wire
# capacitance at SS (fF) and guide length by layer. With KVA_SPEF the
# capacitance is the extraction's, else the global route's estimate, and
# then only nets with 60 um of guides or more are written.
source [file join [file dirname [info script]] .. flow scripts kva_libs.tcl]
read_db $::env(KVA_DB)
source [file join [file dirname [info script]] .. flow scripts read_constraints_built.tcl]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set estimate [expr {![info exists ::env(KVA_SPEF)]}]
if {$estimate} {
    estimate_parasitics -global_routing
} else {
    read_spef -corner slow $::env(KVA_SPEF)
}

set scene [sta::find_scene slow]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(KVA_OUT) w]
set written 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }

    # Sum the guides by layer
    set layers [dict create]
    set total 0.0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {max([$box dx], [$box dy]) / double($dbu)}]
        set layer [[$guide getLayer] getName]
        if {[dict exists $layers $layer]} {
            set length_before [dict get $layers $layer]
        } else {
            set length_before 0.0
        }
        dict set layers $layer [expr {$length_before + $length}]
        set total [expr {$total + $length}]
    }
    if {$estimate && $total < 60} {
        continue
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} {
        continue
    }
    set cap [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
    puts $out [format "%s\t%.1f\t%.3f\t%s" [$net getName] $total $cap $layers]
    incr written
}
close $out
puts "rc_dump: $written nets written to $::env(KVA_OUT)"
