# Liberty of both corners

# Slow (SS) for setup and hold, fast (FF) for hold and typical (TT) for the
# views of the block, in every threshold voltage the flow may use, with the
# typical-only SRAM views in each. Sessions load slow and fast unless
# KVA_CORNER names one.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_files {
    slow {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
          SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz}
    fast {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz OA_%s_FF_nldm_211120.lib.gz
          SEQ_%s_FF_nldm_220123.lib SIMPLE_%s_FF_nldm_211120.lib.gz}
    typical {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
          SEQ_%s_TT_nldm_220123.lib SIMPLE_%s_TT_nldm_211120.lib.gz}
}
set corners {slow fast}
if {[info exists ::env(KVA_CORNER)]} {
    set corners [list $::env(KVA_CORNER)]
}
define_corners {*}$corners
foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
        foreach pattern [dict get $corner_files $corner] {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $pattern $vt]
        }
    }
    foreach sram {fakeram7_64x256 fakeram7_128x64} {
        read_liberty -corner $corner $lib_dir/$sram.lib
    }
    if {[info exists ::env(KVA_VIEWS)] && [info exists ::env(KVA_LEVEL)] && $::env(KVA_LEVEL) eq "kva_top"} {
        read_liberty -corner $corner $::env(KVA_VIEWS)/kva_part_$corner.lib
    }
}
