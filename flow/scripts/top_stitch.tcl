# kva_top placement for scan stitching

# Every pin of the top is fixed before placement, so the flow skips its
# placement without pins, and the scan stitch needs cell positions. Place
# with the pins here: without them, the south stations of the outer
# channels lost their pull to the pins and global placement diverged in
# their regions (GPL-0307, run top-place-7).
global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# stitch the chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]
