# Top global placement preparation

source [file join [file dirname [info script]] read_constraints.tcl]

# Keep the placement of the scan stitch (top_stitch.tcl). The stock step moves cells back together before
# it spreads them again: from the middle of the core with
# -force_center_initial_place, and even with -skip_initial_place its strip
# logic started at 97% overflow. The strip then spread so slowly that the
# placer stopped on divergence (GPL-0307, runs top-place-19 to
# top-place-22). Run the step without moving a cell.
if {[info commands ::kva_stock_global_placement] eq ""} {
    rename ::global_placement ::kva_stock_global_placement
    proc ::global_placement {args} {
        set index [lsearch -exact $args -force_center_initial_place]
        if {$index >= 0} {
            set args [lreplace $args $index $index]
        }
        uplevel 1 [list ::kva_stock_global_placement {*}$args -skip_initial_place -skip_nesterov_place]
    }
}
