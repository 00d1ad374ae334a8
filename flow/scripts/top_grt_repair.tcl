# Top global route repair

# The partition's grt_repair.tcl with two changes. Slew repair is left out:
# on the routed estimate it took 56 minutes for 364 slew violations, and one
# of its 529 repeaters then found no site (DPL-0036, run top-grt-3). New
# repeaters over the partitions are moved to the nearest open edge before
# each legalization, which may move cells as far as in placement.
set snap [file join [file dirname [info script]] top_snap.tcl]

# repair setup on the routed estimate
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
source $snap
detailed_placement -max_displacement {300 100}
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# connect new buffers and show the result
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
