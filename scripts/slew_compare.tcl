# Slew misses after routing, against the global route's estimate

# For each pin of KVA_PINS (one a line, named as in the sign-off slew
# report) writes one tab-separated line to KVA_OUT. With KVA_GRT_DB: the
# pin, its slew at SS in ps and its net's wire capacitance in fF on the
# global route's estimate, with the layer values of
# flow/scripts/top_grt_prepare.tcl. With KVA_ROUTED_DB: the
# pin, its net, the net's driver and driver cell, and the routed wire length
# by layer in um. KVA_VIEWS and KVA_SDC as for the flow's top stages. Fails
# on a pin or net that it cannot find. scripts/slew_table.py joins the two.
set ::env(KVA_CORNER) slow
set ::env(KVA_LEVEL) kva_top
source [file join [file dirname [info script]] .. flow scripts kva_libs.tcl]

set pins {}
set handle [open $::env(KVA_PINS)]
while {[gets $handle pin] >= 0} {
    if {$pin ne ""} {
        lappend pins $pin
    }
}
close $handle
if {[llength $pins] == 0} {
    utl::error FLW 990 "no pins in $::env(KVA_PINS)"
}
set out [open $::env(KVA_OUT) w]

if {[info exists ::env(KVA_GRT_DB)]} {
    read_db $::env(KVA_GRT_DB)
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    source [file join [file dirname [info script]] .. flow scripts top_grt_prepare.tcl]
    set_wire_rc -clock -layer M5
    estimate_parasitics -global_routing
    set scene [sta::find_scene slow]
    foreach pin $pins {
        set sta_pin [get_pins -quiet $pin]
        if {$sta_pin eq ""} {
            utl::error FLW 993 "no pin $pin in $::env(KVA_GRT_DB)"
        }
        set net [sta::find_net [get_full_name [get_nets -of_objects $sta_pin]]]
        puts $out [format "%s\t%.1f\t%.2f" $pin [get_property $sta_pin slew_max] \
            [expr {[$net wire_capacitance $scene max] * 1e15}]]
    }
} else {
    read_db $::env(KVA_ROUTED_DB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach pin $pins {
        set cut [string last / $pin]
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$cut - 1}]]]]
        if {$inst eq "NULL"} {
            utl::error FLW 991 "no instance for pin $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 992 "no net at pin $pin"
        }
        set net [$iterm getNet]
        set driver -
        set driver_cell -
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [[$other getInst] getName]
                set driver_cell [[[$other getInst] getMaster] getName]
            }
        }

        # wire length by layer, from the wire's paths
        set lengths [dict create]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set decoder [odb::dbWireDecoder]
            $decoder begin $wire
            set last ""
            set layer ""
            while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
                    || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
                    set layer [[$decoder getLayer] getName]
                    set last ""
                } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                    lassign [$decoder getPoint] x y
                    if {$last ne ""} {
                        lassign $last x0 y0
                        dict incr lengths $layer [expr {abs($x - $x0) + abs($y - $y0)}]
                    }
                    set last [list $x $y]
                } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
                    set layer [[[$decoder getTechVia] getTopLayer] getName]
                    set last ""
                }
            }
        }
        set words {}
        foreach layer [lsort [dict keys $lengths]] {
            lappend words $layer [format %.1f [expr {double([dict get $lengths $layer]) / $dbu}]]
        }
        puts $out [join [list $pin [$net getName] $driver $driver_cell [join $words " "]] "\t"]
    }
}
close $out
puts "slew_compare: [llength $pins] pins written to $::env(KVA_OUT)"
