# c2c_slice power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 along the rows, straps on M5, which are the pins.
# Straps every 5.4 um gave 1.1% of static drop at the register files,
# against the slice's share of 0.5%.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Register files: their M4 supply pins meet the M5 straps that cross them
define_pdn_grid -name macros -macro -cells {fakeregfile_.*} -halo 1.08 -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
