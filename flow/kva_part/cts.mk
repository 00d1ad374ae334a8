# kva_part clock tree settings

# Timing is repaired in the hook, once the SDC has been read again with the
# port budgets referred to the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(KVA_ROOT)/flow/scripts/cts_prepare.tcl
export POST_CTS_TCL = $(KVA_ROOT)/flow/scripts/cts_repair.tcl

# one strong LVT buffer for the whole tree
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
