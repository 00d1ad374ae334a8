# kva_part floorplan settings

# die and core from the flow fragment; spine edge east, pins on M4
export DIE_AREA = $(KVA_PART_DIE)
export CORE_AREA = $(KVA_PART_CORE)
export FOOTPRINT_TCL = $(KVA_ROOT)/flow/scripts/part_pins.tcl
export MACRO_PLACEMENT_TCL = $(KVA_ROOT)/flow/scripts/part_macros.tcl
# Every M4 track along an SRAM's data pins holds a pin, so the pins need a
# few micrometres of free space to turn onto other layers. Rows start 6 um
# from the pin edges; with 1 um the router never cleared the tile buffer's
# write-data pins (run part-route-2).
export MACRO_ROWS_HALO_X = 6.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(KVA_ROOT)/flow/scripts/part_pdn.tcl
export POST_FLOORPLAN_TCL = $(KVA_ROOT)/flow/scripts/scan_swap.tcl
export MAX_ROUTING_LAYER = M5
