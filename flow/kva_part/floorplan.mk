# kva_part floorplan settings

# die and core from the flow fragment; spine edge east, pins on M4
export DIE_AREA = $(KVA_PART_DIE)
export CORE_AREA = $(KVA_PART_CORE)
export FOOTPRINT_TCL = $(KVA_ROOT)/flow/scripts/part_pins.tcl
export MACRO_PLACEMENT_TCL = $(KVA_ROOT)/flow/scripts/part_macros.tcl
# Rows start 1 um from the SRAMs. A 6 um halo for the pin escapes took
# 1,100 um2 of rows and did not clear the write-data pins either (run
# part-route-4); the hold-buffer chains in front of them were the cause.
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(KVA_ROOT)/flow/scripts/part_pdn.tcl
export POST_FLOORPLAN_TCL = $(KVA_ROOT)/flow/scripts/scan_swap.tcl
export MAX_ROUTING_LAYER = M5
