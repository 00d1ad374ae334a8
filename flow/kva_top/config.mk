# kva_top, ORFS configuration

export PLATFORM = asap7
export DESIGN_NAME = kva_top
export DESIGN_NICKNAME = kva_top

# sources; the partition is a block, read from its views
export VERILOG_FILES = $(KVA_TOP_RTL)
export SDC_FILE = $(KVA_ROOT)/constraints/kva_top_func.sdc
export KVA_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(KVA_VIEWS)/kva_part.lef
export ADDITIONAL_LIBS = $(KVA_VIEWS)/kva_part_slow.lib

# corners: slow for setup and hold, fast for hold
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(KVA_VIEWS)/kva_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(KVA_VIEWS)/kva_part_fast.lib
export ASAP7_USE_VT = RVT LVT SLVT

# write_sdc drops the derates, so timing stages read the committed SDC again
export PRE_FLOORPLAN_TCL = $(KVA_ROOT)/flow/scripts/read_constraints.tcl
export PRE_GLOBAL_PLACE_TCL = $(KVA_ROOT)/flow/scripts/read_constraints.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(KVA_ROOT)/flow/scripts/read_constraints.tcl

# scan: top chains 32 to 39 on clk, 40 on reg_clk
export KVA_SCAN_CHAINS = clk {32 33 34 35 36 37 38 39} reg_clk {40}

export SKIP_REPORT_METRICS = 1

include $(dir $(DESIGN_CONFIG))synth.mk
include $(dir $(DESIGN_CONFIG))floorplan.mk
include $(dir $(DESIGN_CONFIG))place.mk
