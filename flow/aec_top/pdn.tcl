# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# Rails and M5/M6 straps serve the west column and the spine. M7 crosses the
# whole die and lands on the slices' M6 straps, and the M8/M9 mesh above it
# carries the bumps. M9 gives the level its supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_straps
add_pdn_stripe -grid core -layer M6 {*}$m6_straps
add_pdn_stripe -grid core -layer M7 {*}$m7_straps
add_pdn_stripe -grid core -layer M8 {*}$m8_straps
add_pdn_stripe -grid core -layer M9 {*}$m9_straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SLICES
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen
