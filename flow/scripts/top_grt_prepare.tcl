# Top global routing preparation

# Read the committed SDC again: the stage's own SDC has lost the derates and
# the port budgets' reference pins.
source [file join [file dirname [info script]] read_constraints_built.tcl]

# Reserve what pin access and the rails take. With 0.25 on M2 and 0.1
# above, global routing of run top-grt-4 had no overflow, but the first
# detailed pass left 13,569 markers on M2 and 14,523 on M3, most in the
# strip. The spine buses and the H-tree cross the partitions on M6 and M7,
# where the detailed router kept to the plan. Run top-grt-8 ended its 30
# extra iterations with an overflow of 7 on M6 (13% used), where the buses
# of a row turn toward the spine over a crossing column. 0.05 on M6 gave the
# same M6 resources (19.33% below the raw tracks, the straps included) and
# the same congestion at every fifth iteration (run top-grt-9), so M6 keeps
# 0.1.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
set_routing_layers -signal M2-M7 -clock M4-M7

# Layer values of the estimate. The stage repairs with two sets, applied by
# kva_layer_rc.
#
# general: the platform's values, with M6 and M7 at 0.21 fF/um for the
# buses that cross the partitions there (run top-route-7: the extraction gave
# a median of 0.194 and 0.183 fF/um on nets with four fifths of their length
# on M6 or M7, scripts/rc_dump.tcl and scripts/rc_fit.py). Setup and the
# first repairs read these, as in run top-grt-21, whose routed top met setup
# to -20.9 ps at SS (run top-final-10).
#
# dense: the tail of the buses packed at the minimum pitch. Of the 303 pins
# over 320 ps at SS on run top-final-10, 254 lay on buses whose extracted
# capacitance was 1.23 to 1.24 times the general estimate: a median of 0.262
# fF/um on the south read buses (M7) and 0.249 on the channel and spine buses
# (M4 and M6), scripts/slew_compare.tcl and scripts/slew_table.py. M5 takes
# the tenth of its nets with the most coupling (0.221 fF/um). Applied to
# every net in the first slew repair (run top-grt-22), these values put 4,136
# repeaters in the top, against 1,280 on the general values, and setup at SS
# read -56.5 ps inside the merge after routing, against -20.9 ps (runs
# top-final-11 and top-final-10). top_grt_repair.tcl therefore repairs the
# bus and snapshot nets to its margin on them, and every other net only to
# the limit itself. The resistance stays the platform's in both sets.
set ::kva_layer_rc_sets {
    general {M4 {2.03083E-02 1.89434E-01} M5 {1.93005E-02 1.71593E-01}
             M6 {1.18619E-02 2.1E-01} M7 {1.25311E-02 2.1E-01}}
    dense {M4 {2.03083E-02 2.4E-01} M5 {1.93005E-02 2.2E-01}
           M6 {1.18619E-02 2.5E-01} M7 {1.25311E-02 2.5E-01}}
}
proc ::kva_layer_rc {set} {
    dict for {layer rc} [dict get $::kva_layer_rc_sets $set] {
        set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
    }
}
kva_layer_rc general

# The global route may end with a few overflowing cells (-allow_congestion in
# GLOBAL_ROUTE_ARGS), which the detailed router then resolves. The flow's
# incremental routes after it (power recovery, the repair in
# top_grt_repair.tcl) allow no congestion, and run top-grt-8 stopped in the
# first of them (GRT-0116) with an overflow of 7 on M6. Every incremental
# route of the stage therefore ends with the same allowance.
if {[info commands ::kva_global_route] eq ""} {
    rename ::global_route ::kva_global_route
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        uplevel 1 [list ::kva_global_route {*}$args]
    }
}
