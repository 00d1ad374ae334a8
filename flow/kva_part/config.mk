# kva_part, ORFS configuration

export PLATFORM = asap7
export DESIGN_NAME = kva_part
export DESIGN_NICKNAME = kva_part

# sources
export VERILOG_FILES = $(KVA_PART_RTL)
export SDC_FILE = $(KVA_ROOT)/constraints/kva_part_func.sdc
export KVA_SDC = $(SDC_FILE)

# memories
SRAM_NAMES = fakeram7_64x256 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# corners: slow for setup and hold, fast for hold
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = RVT LVT SLVT

# write_sdc drops the derates, so timing stages read the committed SDC again
export PRE_FLOORPLAN_TCL = $(KVA_ROOT)/flow/scripts/read_constraints.tcl
export PRE_GLOBAL_PLACE_TCL = $(KVA_ROOT)/flow/scripts/read_constraints.tcl
export PRE_RESIZE_TCL = $(KVA_ROOT)/flow/scripts/read_constraints.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(KVA_ROOT)/flow/scripts/read_constraints.tcl

export SKIP_REPORT_METRICS = 1

include $(dir $(DESIGN_CONFIG))synth.mk
include $(dir $(DESIGN_CONFIG))floorplan.mk
include $(dir $(DESIGN_CONFIG))place.mk
