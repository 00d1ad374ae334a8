# kva_top, ORFS configuration from global routing on

include $(dir $(DESIGN_CONFIG))cts.mk
include $(dir $(DESIGN_CONFIG))route.mk
