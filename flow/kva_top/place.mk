# kva_top placement settings

export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(KVA_ROOT)/flow/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(KVA_ROOT)/flow/scripts/connect_supplies.tcl
export POST_RESIZE_TCL = $(KVA_ROOT)/flow/scripts/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(KVA_ROOT)/flow/scripts/connect_supplies.tcl
export HOLD_SLACK_MARGIN = 20
