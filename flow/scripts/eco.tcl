# Timing ECO on a routed level

# The level's own settings come from the environment: KVA_ECO_PREPARE is its
# global-route preparation (constraints, layer adjustments), KVA_ECO_SNAP a
# script that moves new cells to open rows before legalization,
# KVA_ECO_DISPLACEMENT the legalizer's limit, KVA_ECO_HOLD_CELLS the hold
# cells that the repair may use, and KVA_ECO_SHIFT_MIN_PORTS the inputs whose
# earliest arrival in mode shift lies below func's.
source [file join [file dirname [info script]] kva_libs.tcl]
read_db $::env(KVA_ECO_IN)
source $::env(KVA_ECO_PREPARE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(KVA_DONT_USE)
set_thread_count $::env(KVA_THREADS)
set block [ord::get_db_block]

# time the routed level on its extracted parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $::env(KVA_ECO_SPEF)
}
foreach corner {slow fast} {
    foreach side {max min} {
        puts [format "eco: %s %s worst slack %.1f ps before" $corner $side [worst_slack -$side -corner $corner]]
    }
}
report_check_types -max_slew -max_capacitance -violators

# note every cell as it is before the repair
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair in an incremental global route. Slew gets a 10% margin, because
# sign-off found 330 ps against its 320 ps limit where the flow saw none.
remove_fillers
global_route -start_incremental -allow_congestion
repair_design -slew_margin 10
repair_timing -setup -setup_margin 5 -skip_pin_swap

# Hold does not depend on the period, so it is repaired against the earlier
# of the two modes' earliest arrivals: on the partition's broadcast inputs
# that is mode shift's 0 ps, 10 ps below func's, and the repair that met func
# alone left -7.5 ps at FF in shift (run part-eco-6). This is a flow setting;
# the SDC of each mode stays as it is. The budget keeps the SDC's reference
# register, since the sign-off SDC helper refuses a second reference on a
# port.
if {[info exists ::env(KVA_ECO_SHIFT_MIN_PORTS)] && $::env(KVA_ECO_SHIFT_MIN_PORTS) ne ""} {
    set shift_min_ports [get_ports $::env(KVA_ECO_SHIFT_MIN_PORTS)]
    set references [array names ::clock_arrival::chosen clk,*]
    if {[llength $references] != 1} {
        error "eco: expected one reference register for the port budgets, found [llength $references]"
    }
    set reference [sta::get_full_name $::clock_arrival::chosen([lindex $references 0])]
    puts "eco: earliest arrival 0 ps from $reference on [llength $shift_min_ports] inputs"
    set_input_delay -clock clk -reference_pin [get_pins $reference] -min 0 $shift_min_ports
}
# Hold repair may not cost setup. Allowed to, it put a hold buffer on a
# broadcast input that met hold by 0.2 ps and took setup from +1.2 ps to
# -2.7 ps at SS (run part-eco-5). The level's hold cells serve this repair
# only: free from the start, they became repeaters of the slew repair on
# long bus wires (an HB1xp67 with 490 ps of slew, top ECO probe on run
# top-route-4).
set hold_cells {}
if {[info exists ::env(KVA_ECO_HOLD_CELLS)] && $::env(KVA_ECO_HOLD_CELLS) ne ""} {
    set hold_cells [get_lib_cells $::env(KVA_ECO_HOLD_CELLS)]
    unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin 5
if {[llength $hold_cells]} {
    set_dont_use $hold_cells
}
if {[info exists shift_min_ports]} {
    source [file join [file dirname [info script]] hold_window.tcl]
}

# Legalize the new and resized cells only. A full route after a repair
# crashed the router on broken connections around moved cells (run
# part-route-9), so the unchanged cells stay locked.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [$inst getPlacementStatus] eq "PLACED" &&
            [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[info exists ::env(KVA_ECO_SNAP)] && $::env(KVA_ECO_SNAP) ne ""} {
    source $::env(KVA_ECO_SNAP)
}
if {[info exists ::env(KVA_ECO_DISPLACEMENT)] && $::env(KVA_ECO_DISPLACEMENT) ne ""} {
    detailed_placement -max_displacement $::env(KVA_ECO_DISPLACEMENT)
} else {
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# collect the nets of new, resized or moved cells
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq
            [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
set repaired [dict size $touched]

# add the nets at the router's markers
set report [open $::env(KVA_ECO_DRC)]
foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:} $line]} {
        continue
    }
    # The report writes names as the database keeps them, with escaped
    # brackets, so the line is split on blanks and not read as a Tcl list.
    foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
        if {[string match net:* $source]} {
            set name [string range $source 4 end]
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched $name 1
            }
        }
    }
}
close $report
puts "eco: $repaired nets at repaired cells, [expr {[dict size $touched] - $repaired}] more at router markers"

# take their wires off and route them again
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
# The incremental route's repair of overflow takes the level's own number of
# iterations where it gives one (KVA_ECO_CONGESTION_ITERATIONS). The top's
# global route leaves some overflow to the detailed router, and with the
# default count the top's incremental route spent over 15 minutes in maze
# routing before it was stopped (run top-eco-2).
set incremental_args {-end_incremental -allow_congestion}
if {[info exists ::env(KVA_ECO_CONGESTION_ITERATIONS)] && $::env(KVA_ECO_CONGESTION_ITERATIONS) ne ""} {
    lappend incremental_args -congestion_iterations $::env(KVA_ECO_CONGESTION_ITERATIONS)
}
global_route {*}$incremental_args

# Route. A cell that the repair placed can leave a pin of an untouched net
# without an access point, and the router then stops (DRT-1231, run
# part-eco-4). Take that net's wires off too and route again.
set route_log [file join $::env(KVA_ECO_DIR) eco_route.log]
set attempt 0
while 1 {
    incr attempt
    utl::teeFileBegin $route_log
    set failed [catch {
        detailed_route -droute_end_iter $::env(KVA_ROUTE_ITERATIONS) -verbose 1 \
            -output_drc [file join $::env(KVA_ECO_DIR) eco_route_drc.rpt]
    } message]
    utl::teeFileEnd
    if {!$failed} {
        break
    }
    set channel [open $route_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$attempt >= 4 || [llength $pins] == 0} {
        error "eco: detailed route failed ($message)"
    }
    foreach {match pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        puts "eco: no access point at $pin, routing [$net getName] again"
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# fill the block
set fillers {}
foreach vt {R L SL} {
    foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${base}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
write_db $::env(KVA_ECO_OUT)

# time the result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef [file join $::env(KVA_ECO_DIR) eco_extracted.spef]
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
foreach corner {slow fast} {
    foreach side {max min} {
        puts [format "eco: %s %s worst slack %.1f ps after" $corner $side [worst_slack -$side -corner $corner]]
    }
}
report_check_types -max_slew -max_capacitance -violators
