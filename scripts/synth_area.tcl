# Area-only mapping of one level

yosys -import

# level (kva_part or kva_top) and output folder, from the project's root
set level $::env(KVA_LEVEL)
set out $::env(KVA_OUT)
set root [pwd]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# collect the sources of the level
set sources [lsort [glob $root/rtl/common/*.sv]]
if {$level eq "kva_part"} {
    lappend sources {*}[lsort [glob $root/rtl/part/*.sv]]
    set macros [list $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram7_128x64.lib]
} elseif {$level eq "kva_top"} {
    lappend sources {*}[lsort [glob $root/rtl/top/*.sv]]
    set macros [list $::env(KVA_VIEWS)/kva_part_slow.lib]
} else {
    error "KVA_LEVEL must be kva_part or kva_top, not $level"
}

# collect the slow Liberty of every threshold voltage
set libs {}
foreach vt {RVT LVT SLVT} {
    foreach pattern {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                     SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        lappend libs $lib_dir/asap7sc7p5t_[format $pattern $vt]
    }
}
lappend libs {*}$macros
set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL} {
    lappend dont_use_args -dont_use $pattern
}

# read cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses {*}$libs
set boxes {}
foreach macro $macros {
    set text [exec zcat -f $macro]
    foreach {match name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
        lappend boxes --blackboxed-module $name
    }
}

# read the RTL as the flow does
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $level {*}$boxes {*}$sources
setattr -unset init
hierarchy -check -top $level
opt_clean -purge

# keep every module, as the flow's minimum keep size of 0 does
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $level -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Map flops, then the logic for area alone. Sources, Liberty, barred cells
# and hierarchy are the flow's own, so that only ABC's script differs: no
# delay target, buffering or sizing.
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero
set script [open $out/abc_area_only.script w]
puts $script "strash\ndch -f\nmap -a\ntopo"
close $script
abc -script $out/abc_area_only.script {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# report the counts
check -assert -mapped
tee -o $out/${level}_area_stat.txt stat {*}$lib_args
write_verilog -nohex -nodec $out/${level}_area.v
puts "Wrote $out/${level}_area_stat.txt"
