# kva_part, ORFS configuration from the clock tree on

include $(dir $(DESIGN_CONFIG))config.mk
include $(dir $(DESIGN_CONFIG))cts.mk
include $(dir $(DESIGN_CONFIG))route.mk
