# Top global route repair

# The partition's grt_repair.tcl with two changes. New repeaters over the
# partitions are moved to the nearest open edge before each legalization,
# which may move cells as far as in placement, and hold is repaired too.
# Slew is repaired here with a 20% margin. Left out of this stage
# after run top-grt-3 (56 minutes for 364 slew violations, and one of its
# 529 repeaters found no site, DPL-0036, before repeaters were moved off the
# partitions), it fell to the routed top's ECO: 1,255 slew misses and 1,433
# repeaters on the router's database of run top-route-5, after which the
# ECO's router held 16,758 markers halfway through its first pass (run
# top-eco-3), a route as long as the top's own.
set snap [file join [file dirname [info script]] top_snap.tcl]

# Repair slew and capacitance on the routed estimate. The margin is 20%,
# which with the bus layers' capacitance of top_grt_prepare.tcl covers the
# tenth of the long M7 nets with the most coupling.
estimate_parasitics -global_routing
repair_design -slew_margin 20
global_route -start_incremental
source $snap
detailed_placement -max_displacement {300 100}
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# repair setup on the routed estimate
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
source $snap
detailed_placement -max_displacement {300 100}
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Repair hold on the routed estimate too, with the kit's hold cells as in the
# tree stage. Read on the global route's parasitics, the query inputs and the
# register port missed hold by up to 21.6 ps at FF after the setup repair
# (run top-grt-16), which the tree stage had met with 10 ps to spare.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
estimate_parasitics -global_routing
repair_timing_helper -hold
global_route -start_incremental
source $snap
detailed_placement -max_displacement {300 100}
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt

# Repair slew again on the final estimate. The incremental routes after the
# first repair lengthen some nets: of the 303 pins over 320 ps at SS on the
# routed top of run top-final-10, 46 had been estimated over the repair's
# margin at the end of this stage, among them all 30 on the broadcast unit's
# configuration snapshot's wires to its spine stations (kbase_step[35]: 560
# ps estimated and 575 ps after routing, on 218 um of wire between pins 106
# um apart) and 10 on the merge's spine inputs. The hold cells are barred
# again, so that this repair buffers with the platform's buffers.
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
estimate_parasitics -global_routing
repair_design -slew_margin 20
global_route -start_incremental
source $snap
detailed_placement -max_displacement {300 100}
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_final.rpt

# connect new buffers and show the result
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
