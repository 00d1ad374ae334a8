# kva_top placement settings

export PLACE_DENSITY = 0.60

# Keep a site free on both sides of every cell at legalization, for pin
# access. The strip's hottest 10.8 um bins were 99% full with 39 pins per
# um2 after the tree (run top-cts-10), where the first routing pass of run
# top-route-3 left most of its markers. Spreading the strip in global
# placement instead (density 0.50, a site of padding, a 12 um station
# band) stopped the placer on divergence or, placed by wire length alone,
# stretched the strip's small units across it (setup -3,094 ps after
# repair, runs top-place-18 to top-place-24).
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(KVA_ROOT)/flow/scripts/top_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(KVA_ROOT)/flow/scripts/connect_supplies.tcl
export PRE_RESIZE_TCL = $(KVA_ROOT)/flow/scripts/top_buses.tcl
export POST_RESIZE_TCL = $(KVA_ROOT)/flow/scripts/top_snap.tcl
export POST_DETAIL_PLACE_TCL = $(KVA_ROOT)/flow/scripts/connect_supplies.tcl
export HOLD_SLACK_MARGIN = 20

# The partitions cover 93% of the core, and at the stock overflow target of
# 10% global placement left 3,383 spine and station cells over them, which
# legalization could not bring back (DPL-0036, run top-place-3). Spread to
# 2%. The repeaters that still land over them are moved to the spine or
# the strip after repair (top_snap.tcl), so legalization only spreads them
# locally (in um).
export GLOBAL_PLACEMENT_ARGS = -overflow 0.02
export DETAIL_PLACEMENT_ARGS = -max_displacement {300 100}

# Legalization then placed every cell, but the region check after the
# improvement pass found 108 south station cells outside their regions
# (DPL-0008, run top-place-4), so the pass is left out.
export ENABLE_DPO = 0

# The routability mode inflated the spine's cells by 114% against the read
# buses, which route on M6 and M7 over the partitions, and placement
# diverged (GPL-0307, run top-place-8).
export GPL_ROUTABILITY_DRIVEN = 0
