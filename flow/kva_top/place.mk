# kva_top placement settings

# Pad every cell by a site in global placement and in legalization, and
# spread to 0.50, so that the strip logic's region (37.6% filled) stays
# even. At 0.60 with no padding its hottest 10.8 um bins reached 99% and
# 39 pins per um2 (run top-cts-10), where the first routing pass of run
# top-route-3 left most of its markers.
export PLACE_DENSITY = 0.50
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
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
#
# The global placement is the one that the scan stitch is made on
# (top_stitch.tcl), spread to 10% overflow. The stock step's own placement,
# which starts again from cells gathered together, left the strip logic at
# 75% overflow (GPL-0999, run top-place-18) or stopped on divergence
# (GPL-0307, runs top-place-19 to top-place-22), so it moves no cell
# (top_gpl_prepare.tcl). Placement is by wire length, and the repair after
# it takes care of timing. Cells still over a partition are moved off it
# after repair (top_snap.tcl).
export PRE_GLOBAL_PLACE_TCL = $(KVA_ROOT)/flow/scripts/top_gpl_prepare.tcl
export GPL_TIMING_DRIVEN = 0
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
