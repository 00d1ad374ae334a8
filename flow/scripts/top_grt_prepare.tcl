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

# Estimate the bus layers' capacitance from the routed top. On the global
# route's guides the platform's values are 0.176 fF/um on M6 and 0.147 on
# M7. On nets with four fifths of their length on one of them, the
# extraction of the routed top gave a median of 0.194 and 0.183 fF/um, and
# 0.249 and 0.248 at the tenth with the most (run top-route-7, 97 and 3,330
# nets, scripts/rc_dump.tcl and scripts/rc_fit.py). These are the spine and
# read buses, packed at the minimum pitch. Repaired to a 10% margin on the
# platform's values, 651 pins were over 320 ps at SS after routing.
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.1E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 2.1E-01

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
