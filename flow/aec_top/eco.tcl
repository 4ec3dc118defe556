source flow/common/libraries.tcl
source flow/aec_top/setup.tcl
source flow/common/layout.tcl
source flow/common/eco.tcl
source flow/common/route.tcl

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
set_routing_rules

# EDITS
set places [start_eco]
source [setting AEC_ECO_EDITS eco/$design.tcl]
legalize_around $places

# REROUTE
unroute_touched $places
global_route -end_incremental
detailed_route
filler_placement $fill_cells
global_connect

# OUTPUTS
check_placement -verbose
write_layout $stage_dir
