read_db $::env(RESULTS_DIR)/scan.odb
source flow/dta_slice/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps, which are the partition's supply pins
# strap centres sit 0.096 um past a multiple of 0.192 um, midway between two of
# the top's reserved M7 tracks, so that the top's stacked vias land on free ones.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.112 -offset 0.672
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# macros join the straps on their M4 supply pins
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeregfile_128x64} -halo 1.0
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/pdn.odb
write_def $results/pdn.def
