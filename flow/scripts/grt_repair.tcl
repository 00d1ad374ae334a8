# Global route repair

# The stage's own repair is skipped, since its incremental reroutes carry no
# -allow_congestion. Repair slew and timing on the routed estimate, with
# each legalization followed by an incremental reroute.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Repair setup only. Hold buffers added here crowd the SRAM pin edges, and
# their reroute overflowed there.
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# connect new buffers and show the result
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
