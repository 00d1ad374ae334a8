# kva_top clock tree settings

# This file is the top's configuration from the clock tree on, so it reads
# the common one first.
include $(dir $(DESIGN_CONFIG))config.mk

# The hook draws the H-tree, builds the leaf trees under it, balances them
# and repairs timing. The stage's own tree builder is then handed the bare
# clk net, which drives only the root buffer, and skips it.
export PRE_CTS_TCL = $(KVA_ROOT)/flow/scripts/top_htree.tcl
export CTS_ARGS = -clk_nets clk
export SKIP_CTS_REPAIR_TIMING = 1

# H-tree cells, trunk repeater pitch and tap distance from the pin, in um
export KVA_HTREE_BUFFER = BUFx16f_ASAP7_75t_L
export KVA_TAP_BUFFER = BUFx24_ASAP7_75t_L
export KVA_HTREE_SEGMENT = 120
export KVA_TAP_OFFSET = 2.5

# A station register leaves its own partition's tree only for a tap that is
# nearer by more than this, in um.
export KVA_STATION_REACH = 60

# leaf trees and the delay stages in front of them
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export KVA_STAGE_BUFFER = BUFx4_ASAP7_75t_L
