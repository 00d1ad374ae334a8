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

# Estimate the bus layers' capacitance at the dense tail of the routed top.
# The spine, read and channel buses are packed at the minimum pitch, and
# their coupling puts them far above the platform's values of 0.189, 0.172,
# 0.176 and 0.147 fF/um on M4 to M7. Of the 303 pins over 320 ps at SS on
# the routed top of run top-final-10, 257 had been estimated within the
# repair's margin at the end of global routing (M6 and M7 then at 0.21),
# 254 of them on buses. On those nets the extraction gave a median of 0.262
# fF/um on the south read buses (M7) and 0.249 on the channel and spine buses
# (M4 and M6), 1.24 and 1.23 times the estimate (scripts/slew_compare.tcl
# and scripts/slew_table.py). M4, M6 and M7 are therefore estimated at that
# tail, and M5 at the tenth of its nets with the most coupling (0.221 fF/um,
# scripts/rc_dump.tcl and scripts/rc_fit.py). The resistance stays the
# platform's.
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.4E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 2.2E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.5E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 2.5E-01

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
