source flow/common/libraries.tcl
source flow/aec_slice/setup.tcl
source flow/common/layout.tcl
source flow/common/eco.tcl

set stage_dir $build_dir/eco
file mkdir $stage_dir

# DESIGN
# An ECO works on the final database with sign-off's parasitics, so that its
# repairs see the slack that sign-off saw.
set ::clock_tree_built 1
load_stage_scenes [setting AEC_ECO_DB $build_dir/final/$design.odb] $timing_modes $timing_corners
source $platform_dir/setRC.tcl
read_spef [setting AEC_ECO_SPEF build/signoff/$design/parasitics/slow.spef]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# EDITS
set places [instance_places]
remove_fillers
global_route -start_incremental
source [setting AEC_ECO_EDITS eco/$design.tcl]
legalize_around $places

# Decap cells carry M1 shapes, so the fill goes back in before the wires
filler_placement $fill_cells
global_connect

# REROUTE
foreach net [nets_touched_since $places] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -verbose 1

# OUTPUTS
check_placement -verbose
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
