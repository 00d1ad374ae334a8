# kva_top power grid

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps for the top's own cells, M6 and M7 across the whole
# core, and a mesh on M8 and M9 with the pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.168 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default cut arrays between M6 and M7 and between M8 and M9 break the
# via spacing rules: space the cuts out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions. Above each partition this grid replaces the core's M6 and M8,
# with straps placed from the partition's own edge.
# The static drop check feeds all of a partition's current into the middle of
# its M5 pins. Two more M6 pairs straddle that line, with an M8 pair right
# above them, so the current rises without running along the thin pins. The
# clock gap in the middle of the pin field keeps these M6 tracks clear of buses.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells kva_part \
    -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 3.6
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 0.832 -offset 49.072 \
    -number_of_straps 2 -starts_with GROUND
add_pdn_stripe -grid partition -layer M8 -width 1.6 -spacing 1.2 -pitch 21.6 -offset 5.08
add_pdn_connect -grid partition -layers {M5 M6}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}
add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch 0.114
