# kva_part placement settings

export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(KVA_ROOT)/flow/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(KVA_ROOT)/flow/scripts/connect_supplies.tcl
export POST_RESIZE_TCL = $(KVA_ROOT)/flow/scripts/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(KVA_ROOT)/flow/scripts/connect_supplies.tcl
export HOLD_SLACK_MARGIN = 20

# Split wide fan-outs into local groups. A 62-load net of the lane select,
# spread over 40 by 30 um, was routed through its pins on M2 and M3 with 3.4
# kohm to its farthest load, so it reached 468 ps of slew and missed setup by
# 71 ps on extracted wires, while the placement and global-route estimates
# gave it 55 ps (run part-route-13). The limit holds from placement repair
# to global-route repair.
export KVA_MAX_FANOUT = 24
