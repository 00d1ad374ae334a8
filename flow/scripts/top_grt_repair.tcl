# Top global route repair

# The partition's grt_repair.tcl with these changes. New repeaters over the
# partitions are moved to the nearest open edge before each legalization,
# which may move cells as far as in placement; hold is repaired too; and the
# bus and snapshot nets get a slew repair of their own on the dense layer
# values of top_grt_prepare.tcl, repeated on the estimate after each of its
# incremental routes.
#
# Slew is repaired here with a 20% margin. Left out of this stage after run
# top-grt-3 (56 minutes for 364 slew violations, and one of its 529
# repeaters found no site, DPL-0036, before repeaters were moved off the
# partitions), it fell to the routed top's ECO: 1,255 slew misses and 1,433
# repeaters on the router's database of run top-route-5, after which the
# ECO's router held 16,758 markers halfway through its first pass (run
# top-eco-3), a route as long as the top's own.
set ::kva_snap [file join [file dirname [info script]] top_snap.tcl]
set ::kva_hold_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}

# Legalize after a repair and route the changed nets. Given the cells as
# they were before the repair (kva_cells), the unchanged ones stay locked,
# so that only the nets of new and resized cells are routed again.
proc ::kva_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [[$inst getMaster] getName]
    }
    return $cells
}
proc ::kva_reroute {name {before {}}} {
    global_route -start_incremental
    set locked {}
    if {[dict size $before]} {
        foreach inst [[ord::get_db_block] getInsts] {
            set cell [$inst getName]
            if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $cell]
                    && [dict get $before $cell] eq [[$inst getMaster] getName]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    source $::kva_snap
    detailed_placement -max_displacement {300 100}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_$name.rpt
}

# Repair slew and capacitance on the routed estimate, general layer values
estimate_parasitics -global_routing
repair_design -slew_margin 20
kva_reroute post_repair_design

# repair setup on the routed estimate
estimate_parasitics -global_routing
repair_timing_helper -setup
kva_reroute post_repair_timing

# Repair hold on the routed estimate too, with the kit's hold cells as in the
# tree stage. Read on the global route's parasitics, the query inputs and the
# register port missed hold by up to 21.6 ps at FF after the setup repair
# (run top-grt-16), which the tree stage had met with 10 ps to spare.
unset_dont_use [get_lib_cells $::kva_hold_cells]
estimate_parasitics -global_routing
repair_timing_helper -hold
kva_reroute post_repair_hold
set_dont_use [get_lib_cells $::kva_hold_cells]

# Slew on the bus and snapshot nets. The incremental routes after a repair
# lengthen some nets: the configuration snapshot's wires to its spine
# stations were buffered on the estimate before the setup and hold repairs
# of run top-grt-22 and left over 320 ps by the incremental route after them
# (len_step[10]: 787 ps estimated at the end of the stage, 625.5 ps at SS
# after routing, on 250 um of wire between pins 142 um apart, run
# top-final-11). Hence the rounds, and the second pass after setup and hold.
source [file join [file dirname $::kva_snap] top_slew_class.tcl]
kva_class_repair class_first 4

# Setup again, after the repeaters on the buses, with unchanged cells locked
# and a margin of 20 ps: the estimate of the same repair read -5.2 ps at SS
# where the sign-off of the routed top read -20.9 ps (runs top-grt-21 and
# top-final-10).
set before [kva_cells]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
kva_reroute post_repair_timing_final $before

# Hold on the dense values, where the read beats from the strip to the spine
# stations are timed as routed (run top-final-10 missed hold there by 10.5
# ps at FF after a repair on the general values; run top-final-11, repaired
# on the dense values, by 0.2 ps).
unset_dont_use [get_lib_cells $::kva_hold_cells]
kva_layer_rc dense
set before [kva_cells]
estimate_parasitics -global_routing
repair_timing_helper -hold
kva_reroute post_repair_hold_final $before
kva_layer_rc general
set_dont_use [get_lib_cells $::kva_hold_cells]

kva_class_repair class_final 3

# Every net on the dense values, to the limit itself. Repaired to the margin
# on the general values only, 5 pins outside the bus and snapshot nets were
# over 320 ps there in a trial of this repair on the database of run
# top-grt-21, among them a partition's scan input (509 ps).
kva_layer_rc dense
set before [kva_cells]
estimate_parasitics -global_routing
repair_design
kva_reroute post_repair_dense $before
kva_layer_rc general

# connect new buffers and show the result on both sets of layer values
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
kva_layer_rc dense
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
kva_layer_rc general
