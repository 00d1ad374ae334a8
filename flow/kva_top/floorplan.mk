# kva_top floorplan settings

# die and core from the flow fragment; functional pins south, scan pins west
export DIE_AREA = $(KVA_TOP_DIE)
export CORE_AREA = $(KVA_TOP_CORE)
export FOOTPRINT_TCL = $(KVA_ROOT)/flow/scripts/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(KVA_ROOT)/flow/scripts/top_macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(KVA_ROOT)/flow/scripts/top_pdn.tcl
export POST_FLOORPLAN_TCL = $(KVA_ROOT)/flow/scripts/scan_swap.tcl
export MAX_ROUTING_LAYER = M7
