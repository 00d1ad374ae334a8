# Scan flop swap

# Every DFFHQN becomes the SDFH of the same drive and threshold voltage, with
# its scan enable on the scan_en port. Scan inputs stay open until the chains
# are stitched after global placement. Synchronizer first stages stay plain,
# so that no chain runs through or ends on them.
set block [ord::get_db_block]
set db [ord::get_db]
set exclude_pattern {*sync*stage1*}
if {[info exists ::env(KVA_SCAN_EXCLUDE)]} {
    set exclude_pattern $::env(KVA_SCAN_EXCLUDE)
}

set scan_enable_term [$block findBTerm scan_en]
if {$scan_enable_term eq "NULL"} {
    utl::error FLW 921 "no scan_en port"
}
set scan_enable [$scan_enable_term getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_term connect $scan_enable
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        continue
    }
    set name [$inst getName]
    if {[string match $exclude_pattern $name]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
    if {$scan_master eq "NULL"} {
        utl::error FLW 922 "no scan master for $master_name"
    }

    # remember the connections, then replace the instance under its own name
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan swap: $swapped flops to SDFH, $kept synchronizer stages kept plain"
if {$swapped == 0} {
    utl::error FLW 923 "no flop was swapped"
}
