# Timing ECO on the routed partition

# Reads the router's database KVA_ECO_IN, times it on extracted parasitics
# and writes KVA_ECO_OUT. Where setup or hold fails at either corner, the
# failing endpoints are repaired on the global-route estimate, the new cells
# are legalized and the block is routed again. The kit's router starts from
# the guides, so the second route is a full one.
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

# repair on the global-route estimate
remove_fillers
global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -skip_pin_swap
repair_timing -hold -hold_margin 5 -allow_setup_violations
detailed_placement
check_placement -verbose
global_connect

# route the block again and fill it
global_route -allow_congestion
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
