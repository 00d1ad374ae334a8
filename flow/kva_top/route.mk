# kva_top routing settings

export PRE_GLOBAL_ROUTE_TCL = $(KVA_ROOT)/flow/scripts/top_grt_prepare.tcl

# Five extra iterations, and the detailed router resolves the rest. The first
# routing leaves an overflow of 2,425, mostly on M6 and M4 where the rows'
# buses turn into the spine. Thirty iterations brought it to 7 but stretched
# 427 two-pin nets to over twice their length (1.2 ns on one spine wire, run
# top-grt-11); five leave 589 with one such net (run top-grt-14).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -allow_congestion -verbose

# The stage's own repair reroutes incrementally without -allow_congestion,
# so the hook repairs instead.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(KVA_ROOT)/flow/scripts/top_grt_repair.tcl
export POST_FILLCELL_TCL = $(KVA_ROOT)/flow/scripts/connect_supplies.tcl
export PRE_FINAL_REPORT_TCL = $(KVA_ROOT)/flow/scripts/top_final_prepare.tcl

# The kit has no antenna rules.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_PRE_GRT = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
