source flow/common/libraries.tcl
source flow/aec_top/setup.tcl
source flow/common/layout.tcl
source flow/common/eco.tcl

set stage_dir $build_dir/eco
file mkdir $stage_dir

# DESIGN
# An ECO works on the routed database with sign-off's parasitics, so that its
# repairs see the slack that sign-off saw.
load_stage [setting AEC_ECO_DB $build_dir/route/$design.odb] slow
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef [setting AEC_ECO_SPEF build/signoff/$design/parasitics/slow.spef]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# EDITS
set places [instance_places]
remove_fillers
global_route -start_incremental
source [setting AEC_ECO_EDITS eco/$design.tcl]
legalize_around $places

# REROUTE
foreach net [nets_touched_since $places] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route
filler_placement $fill_cells
global_connect

# OUTPUTS
check_placement -verbose
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
