source flow/common/libraries.tcl
source flow/aec_top/setup.tcl
source flow/common/layout.tcl

# A built top with its grid built again from the current settings, for the
# drop check before the top is built on it. The sign-off power check extracts
# the routed nets, so a routed database serves where M7 stays as it is.
set trial_dir [setting AEC_GRID_TRIAL build/grid]
file mkdir $trial_dir
read_db [setting AEC_GRID_BASE $build_dir/final/$design.odb]

# GRID
foreach name [list $power_net $ground_net] {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
source flow/aec_top/pdn.tcl

write_db $trial_dir/$design.odb
write_def $trial_dir/$design.def
