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
# The old supply pins go with the old straps, or the new straps that would
# cross a pin of the other rail are left out
foreach name [list $power_net $ground_net] {
  set net [[ord::get_db_block] findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
source flow/aec_top/pdn.tcl

write_db $trial_dir/$design.odb
write_def $trial_dir/$design.def
