# kva_part power grid

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 with the supply pins, and straps on M3
# midway between the M5 pairs. An M3 strap under an M5 strap of the other
# supply blocks that strap's M2 to M5 via stacks. The top joins the M5 straps
# from its own M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.198 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.168 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM supply pins are M4 bars under the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_128x64} \
    -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
