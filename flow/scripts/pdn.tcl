# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps
define_pdn_grid -name stage -voltage_domains CORE -pins M5
add_pdn_stripe -grid stage -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid stage -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid stage -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_boundary
add_pdn_connect -grid stage -layers {M1 M2}
add_pdn_connect -grid stage -layers {M2 M5}

# SRAM connections
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
