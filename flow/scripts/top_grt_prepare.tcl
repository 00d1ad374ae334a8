# Top global routing preparation

# Read the committed SDC again: the stage's own SDC has lost the derates and
# the port budgets' reference pins.
source [file join [file dirname [info script]] read_constraints_built.tcl]

# Reserve more of M2, where the rails and most pin access are. The spine
# buses and the H-tree cross the partitions on M6 and M7, and the clock
# keeps off the lowest layers.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.1
set_global_routing_layer_adjustment M7 0.1
set_routing_layers -signal M2-M7 -clock M4-M7
