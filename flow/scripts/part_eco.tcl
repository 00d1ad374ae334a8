# Timing ECO on the routed partition

# Reads the router's database KVA_ECO_IN, times it on extracted parasitics
# and writes KVA_ECO_OUT. Where setup or hold fails at either corner, the
# failing endpoints are repaired, the new cells are legalized and the nets
# that they touch are routed again.
source [file join [file dirname [info script]] kva_libs.tcl]
read_db $::env(KVA_ECO_IN)
source [file join [file dirname [info script]] grt_prepare.tcl]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_thread_count $::env(KVA_THREADS)

# time the routed block on extracted parasitics
proc kva_extracted_slack {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set spef [file join $::env(KVA_ECO_DIR) eco_extracted.spef]
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set worst {}
    foreach corner {slow fast} {
        foreach side {max min} {
            set slack [worst_slack -$side -corner $corner]
            puts [format "part_eco: %s %s worst slack %.1f ps" $corner $side $slack]
            lappend worst $slack
        }
    }
    return [tcl::mathfunc::min {*}$worst]
}

set before [kva_extracted_slack]
if {$before >= 0} {
    puts "part_eco: no negative slack on the routed block, no change"
    write_db $::env(KVA_ECO_OUT)
    exit
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Repair on the extracted parasitics, in an incremental global route. A full
# route after the repair crashed the router on broken connections around the
# moved cells (run part-route-9), so the unchanged cells stay locked and only
# the nets whose pins changed lose their wires.
set before_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin 5 -skip_pin_swap
repair_timing -hold -hold_margin 5 -allow_setup_violations

# legalize the new and resized cells only
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [$inst getPlacementStatus] eq "PLACED" &&
            [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# take the wires off every net with a new, resized or moved cell on it
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq
            [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched $net 1
        }
    }
}
set cleared 0
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "part_eco: [dict size $touched] nets touched, $cleared wires removed"

# route the touched nets again and fill the block
global_route -end_incremental -allow_congestion
detailed_route -droute_end_iter $::env(KVA_ROUTE_ITERATIONS) -verbose 1 \
    -output_drc [file join $::env(KVA_ECO_DIR) eco_route_drc.rpt]
set fillers {}
foreach vt {R L SL} {
    foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${base}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
write_db $::env(KVA_ECO_OUT)

# time the result
set after [kva_extracted_slack]
puts [format "part_eco: worst slack %.1f ps before, %.1f ps after" $before $after]
