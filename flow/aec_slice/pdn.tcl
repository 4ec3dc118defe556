# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# M1 rails under every row, M5 and M6 straps over the whole core. The M6 straps
# are the block's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_straps
add_pdn_stripe -grid core -layer M6 {*}$m6_straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMS
# The macros' supply pins are M4 bars across their full width, so the core's
# M5 straps land on them wherever they cross.
define_pdn_grid -name srams -macro -cells $macro_cells -voltage_domains CORE -halo $macro_keepout
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
