# kva_part routing settings

export PRE_GLOBAL_ROUTE_TCL = $(KVA_ROOT)/flow/scripts/grt_prepare.tcl

# A few overflowing gcells at the SRAM pin edges are left to the detailed
# router rather than stopping the run. The stage's log shows the residue.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# The stage's own repair reroutes incrementally without -allow_congestion
# and stopped on GRT-0116, so the hook repairs instead.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(KVA_ROOT)/flow/scripts/grt_repair.tcl
export POST_FILLCELL_TCL = $(KVA_ROOT)/flow/scripts/connect_supplies.tcl
export PRE_FINAL_REPORT_TCL = $(KVA_ROOT)/flow/scripts/read_constraints_built.tcl

# The kit has no antenna rules.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_PRE_GRT = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
