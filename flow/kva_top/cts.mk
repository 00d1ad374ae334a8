# kva_top clock tree settings

# This file is the top's configuration from the clock tree on, so it reads
# the common one first.
include $(dir $(DESIGN_CONFIG))config.mk

# Repair hold to 10 ps, not the placement setting's 20. Every read-beat and
# request input needs hold buffers, and at 20 ps the repair reported 10,630
# of them on 5,315 endpoints.
export HOLD_SLACK_MARGIN = 10

# The first hook draws the H-tree and the roots of the leaf trees, and
# hands the roots to the stage's tree builder in CTS_ARGS. The second
# balances the leaf trees and repairs timing, with the port budgets
# referred to the built tree.
export PRE_CTS_TCL = $(KVA_ROOT)/flow/scripts/top_htree.tcl
export POST_CTS_TCL = $(KVA_ROOT)/flow/scripts/top_leaves.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# H-tree cells, trunk repeater pitch and tap distance from the pin, in um
export KVA_HTREE_BUFFER = BUFx16f_ASAP7_75t_L
export KVA_TAP_BUFFER = BUFx24_ASAP7_75t_L
export KVA_HTREE_SEGMENT = 120
export KVA_TAP_OFFSET = 2.5

# A station register leaves its own partition's tree only for a tap that is
# nearer by more than this, in um.
export KVA_STATION_REACH = 60

# A register farther than this from its leaf buffer, in um, moves to the
# nearest leaf of the south strip.
export KVA_LEAF_REACH = 60

# leaf trees and the delay stages in front of them
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export KVA_STAGE_BUFFER = BUFx4_ASAP7_75t_L
