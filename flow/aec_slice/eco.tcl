source flow/common/libraries.tcl
source flow/aec_slice/setup.tcl
source flow/common/layout.tcl
source flow/common/eco.tcl
source flow/common/route.tcl

set stage_dir $build_dir/eco
file mkdir $stage_dir

# DESIGN
# An ECO works on the final database with sign-off's parasitics, so that its
# repairs see the slack that sign-off saw.
load_routed_stage [setting AEC_ECO_DB $build_dir/final/$design.odb]
read_spef [setting AEC_ECO_SPEF build/signoff/$design/parasitics/slow.spef]
set_routing_rules

# EDITS
set places [start_eco]
source [setting AEC_ECO_EDITS eco/$design.tcl]
legalize_around $places
fill_rows

# REROUTE
unroute_touched $places
global_route -end_incremental
route_detailed $stage_dir/drc.rpt

# OUTPUTS
check_placement -verbose
write_layout $stage_dir
